set database $::env(ODB)
set output $::env(IR_NETWORK_DIR)
if {![file exists $database]} {
  puts "FAIL  ir-network: $database does not exist"
  exit 1
}
file mkdir $output
read_db $database
source scripts/kit_resistance.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# networks
# write_pg_spice writes the solver's own resistor network, but only after a solve in which every
# instance has a power, so each instance is given none and each rail is solved once from its pins.
foreach inst [$block getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net
  write_pg_spice -net $net $output/$net.sp
}

# instances, for the regions; written last, since make takes this file as the sign of a whole run
set stream [open $output/instances.tsv w]
set die [$block getDieArea]
puts $stream [join [list die - - [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \t]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $stream [join [list [$inst getName] [[$inst getMaster] getName] $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] \t]
}
close $stream

puts "networks of VDD and VSS of $database in $output"
