read_db $::env(PD)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(PD)/5_2_route.spef
