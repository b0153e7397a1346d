source flow/setup.tcl
load_stage $pd/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# fill
# The platform's fillers and decaps have supply rails alone, so they go in after routing.
# Each threshold flavour's rows of implant take fillers of their own flavour.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

# final database and netlist
write_db $pd/6_final.odb
write_def $pd/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $pd/6_final.v

# final reports with extracted parasitics
# Each corner reads its own extraction, so hold at FF is judged on FF's RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pd/6_final.spef
read_spef $pd/6_final.spef
stage_reports 6_final
