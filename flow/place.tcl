source flow/setup.tcl
load_stage $pd/2_scan.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ports
buffer_ports

# tie cells
# Synthesis leaves one tie cell of each value for the whole block (125 TAP set pins on one TIEHIx1
# in run 05c, 0.80 ns of slew). Each tied pin gets its own tie cell, which the placer puts beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# global placement
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical repair and legalization
# The free scan_en net reaches every scan flop, so repair_design buffers it here ahead of timing.
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

write_db $pd/3_place.odb
stage_reports 3_place

# congestion
# A global route after the database is written gives the overflow that placement leaves for routing.
global_route -allow_congestion -verbose -congestion_report_file $pd/reports/3_place_congestion.rpt
report_design_area >> $pd/reports/3_place.txt
