source flow/setup.tcl
source flow/r12_hold.tcl
load_stage $pd/4_2_stitch.odb

# constraints after the tree
# Clocks propagate, and the port budgets count from the tree's mean arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $pd/reports/4_cts_skew.txt
report_clock_skew -hold -digits 1 >> $pd/reports/4_cts_skew.txt
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1 > $pd/reports/4_cts_before_repair.txt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 >> $pd/reports/4_cts_before_repair.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing repair at SS and FF
repair_design
repair_timing -setup -setup_margin 10 -verbose

# hold repair by endpoint
repair_hold_by_endpoint $::env(HOLD_MARGIN) $::env(HOLD_MARGIN_SCAN)
report_worst_slack -min -digits 1
detailed_placement
check_placement
estimate_parasitics -placement

write_db $pd/4_cts.odb
stage_reports 4_cts
