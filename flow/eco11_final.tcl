source flow/setup.tcl
load_stage $pd/7_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# fill the gaps that the new cells left, with the fillers of the 1.0 final stage
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $pd/7_final.odb
write_def $pd/7_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $pd/7_final.v

# reports on the extracted routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pd/7_final.spef
read_spef $pd/7_final.spef
stage_reports 7_final
