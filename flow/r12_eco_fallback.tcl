set start [clock milliseconds]
source flow/setup.tcl
load_stage $::env(ECO_ROUTE_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set report_stem [file rootname $::env(ECO_ROUTE_REPORT)]

# changed nets
set changed {}
set channel [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$::env(ECO_ROUTE_NETS): no net named '$name'"
  }
  lappend changed $net
}
close $channel

# guides of the changed nets
# The route below starts from the guides in the database alone, so each pin of a changed net must lie
# in one of its guides. A stale guide means that the repair did not route that net globally.
set stale {}
foreach net $changed {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set covered 0
    foreach box $boxes {
      if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend stale [$iterm getName]
    }
  }
}
if {[llength $stale] > 0} {
  error "[llength $stale] pins of changed nets lie outside their net's guides: [lrange $stale 0 9]"
}

# every wire dropped
set dropped 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  if {[llength [$net getGuides]] == 0 && [$net getBTermCount] + [llength [$net getITerms]] > 1 \
    && ![$net isConnectedByAbutment]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}
puts "wires of $dropped nets dropped"

# detailed route
detailed_route \
  -output_drc ${report_stem}_drc.rpt \
  -output_maze ${report_stem}_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file ${report_stem}_antennas.rpt
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the router recorded no marker category"
}
set markers [$category getMarkerCount]
set design_routed [design_is_routed]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# report
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
set report [open $::env(ECO_ROUTE_REPORT) w]
puts $report "input              $::env(ECO_ROUTE_IN)"
puts $report "wires dropped      $dropped"
puts $report "nets routed        $routed"
puts $report "router markers     $markers"
puts $report "design routed      [expr {$design_routed ? "yes" : "no"}]"
puts $report [format "peak memory        %.1f GB" [expr {$peak_kb / 1048576.0}]]
puts $report [format "time total         %7.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
puts [exec cat $::env(ECO_ROUTE_REPORT)]

if {$markers > 0 || !$design_routed} {
  set rejected [file rootname $::env(ECO_ROUTE_OUT)]_rejected.odb
  write_db $rejected
  error "eco route of every net left $markers markers[expr {$design_routed ? "" : " and unrouted nets"}],\
    written to $rejected"
}

write_db $::env(ECO_ROUTE_OUT)
