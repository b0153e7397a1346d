source flow/setup.tcl
source flow/eco_slack.tcl
load_stage $pd/5_3_eco_repair.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# detailed route of the repaired database
# flow/eco.tcl dropped every net's wires and kept the guides, so this is the route of 5_2 on the
# repaired placement, with the same layers and settings, in a session that holds nothing else.
detailed_route \
  -output_drc $pd/reports/5_3_eco_drc.rpt \
  -output_maze $pd/logs/5_3_eco_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $pd/reports/5_3_eco_antennas.rpt
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the router recorded no markers"
}
set markers [$category getMarkerCount]
if {$markers > 0 || ![design_is_routed]} {
  write_db $pd/5_3_eco_rejected.odb
  error "eco routing left $markers markers or unrouted nets, written to 5_3_eco_rejected.odb"
}

# The database is written ahead of extraction, which drops the router's patches.
write_db $pd/5_3_eco.odb

# timing on the extracted routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pd/5_3_eco.spef
read_spef $pd/5_3_eco.spef
set slack_after [worst_slacks]
report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1 > $pd/reports/5_3_eco_setup.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $pd/reports/5_3_eco_hold.txt
report_tns -digits 1 >> $pd/reports/5_3_eco_setup.txt

set channel [open $pd/reports/5_3_eco_routed_slack.txt]
set slack_before [string trim [read $channel]]
close $channel
if {[dict size $slack_before] != [dict size $slack_after]} {
  error "5_3_eco_routed_slack.txt holds no slack for each check: $slack_before"
}
set report [open $pd/reports/5_3_eco.txt w]
puts $report [format "%-10s %8s %8s" slack routed eco]
dict for {check slack} $slack_after {
  puts $report [format "%-10s %8.1f %8.1f" $check [dict get $slack_before $check] $slack]
}
close $report
puts [exec cat $pd/reports/5_3_eco.txt]

# a worst slack below the routed database's rejects the eco
set worse [dict filter $slack_after script {check slack} {expr {$slack < [dict get $slack_before $check]}}]
if {[dict size $worse] > 0} {
  file rename -force $pd/5_3_eco.odb $pd/5_3_eco_rejected.odb
  error "eco made slack worse ($worse, routed $slack_before), written to 5_3_eco_rejected.odb"
}
