source flow/setup.tcl
load_stage $pd/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# parasitics
# Routed nets are timed on the extraction that flow/extract.tcl wrote in a session of its own,
# because extraction rewrites every wire without the router's patches. Nets that repair changes
# are estimated on their global routes, which come from the guides kept in the database.
estimate_parasitics -global_routing
read_spef $pd/5_2_route.spef

proc worst_slacks {} {
  set slacks {}
  foreach {check kind corner} {setup_ss max ss hold_ff min ff hold_ss min ss} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      error "no timed path for $check"
    }
    dict set slacks $check [format %.1f [get_property $path slack]]
  }
  return $slacks
}

# footprint, master, location and orientation of each cell
# The threshold flavours of a cell share its outline and pins, so a swap keeps the footprint.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
    dict set state [$inst getName] [list $footprint $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list {} [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set slack_before [worst_slacks]
puts "routed: $slack_before"
set cells_before [cell_state]
set pins_before [net_pins]

# repair at SS and FF
# Slew and capacitance come first: on the extracted routing of run 06, 30 pins were a few ps over
# the 320 ps limit that global routing had met.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# legalize new and resized cells
# Every cell that kept its footprint is locked meanwhile, so that only new and resized cells move.
set cells_repaired [cell_state]
set held {}
dict for {name state} $cells_repaired {
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex $state 0]} {
    set inst [$block findInst $name]
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {1000 200}
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement
global_connect

# changed cells
set cells_after [cell_state]
set added {}
set resized {}
set swapped {}
set removed {}
set replaced [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    dict set replaced $name 1
    continue
  }
  lassign [dict get $cells_before $name] footprint master x y orient
  if {[lindex $state 0] ne $footprint} {
    lappend resized $name
    dict set replaced $name 1
  } elseif {[lrange $state 2 end] ne [list $x $y $orient]} {
    error "legalization moved $name, which was locked"
  } elseif {[lindex $state 1] ne $master} {
    lappend swapped $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# neighbours of new and resized cells
# The router found no access point on a pin beside a new cell whose net had kept its wires
# (DRT-1231 on u_intake.capture_extent[463]/SE in run 06b, after 30 minutes), so the nets of every
# cell within 1 um of a new or resized cell are rerouted too, clock nets aside.
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach name [dict keys $replaced] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      dict set neighbours [$inst getName] 1
      break
    }
  }
}

# nets to reroute
# A net loses its wires when its pins changed, one of its cells is new or resized, or, for a
# signal net, one of its cells stands beside such a cell.
set rerouted {}
dict for {name terms} [net_pins] {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms}]
  set signal [expr {[[$block findNet $name] getSigType] eq "SIGNAL"}]
  foreach term $terms {
    if {$changed} break
    set changed [expr {[dict exists $replaced [lindex $term 0]] || ($signal && [dict exists $neighbours [lindex $term 0]])}]
  }
  if {$changed} {
    lappend rerouted $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental

set report [open $pd/reports/5_3_eco_changes.txt w]
puts $report "added [llength $added], resized [llength $resized], threshold swaps [llength $swapped],\
  removed [llength $removed], nets rerouted [llength $rerouted]"
foreach {label names} [list added $added resized $resized swapped $swapped removed $removed rerouted $rerouted] {
  foreach name $names {
    puts $report "$label $name"
  }
}
close $report
puts [exec head -1 $pd/reports/5_3_eco_changes.txt]

# detailed route of the changed nets
# Nets that keep their wires are the router's initial routing, which its first three passes leave
# alone; later passes may still reroute neighbours of a new cell to clear a marker.
# Such a pass can stop on a pin of a net that kept its wires, with no access point for it
# (DRT-1231 on u_resolver.owner_extent[277]/SE in run 07, whose cell stands beside no new cell).
# The router names the pin only in its messages, so the stage keeps a copy of them, drops the wires of every
# signal net of that cell and of the cells within 1 um of it, and routes again, at most three
# times. A pin named twice, or a stop that names no pin, ends the stage.
proc drop_wires_around {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "the router named a pin of $inst_name, which is not in the database"
  }
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set nets [dict create]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set near [$other getBBox]
    if {[$near xMin] >= $x1 || [$near xMax] <= $x0 || [$near yMin] >= $y1 || [$near yMax] <= $y0} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

set no_access {}
if {[llength $rerouted] > 0} {
  for {set attempt 1} {1} {incr attempt} {
    set category [$block findMarkerCategory DRC]
    if {$category ne "NULL"} {
      odb::dbMarkerCategory_destroy $category
    }
    utl::teeStringBegin
    set stopped [catch {
      detailed_route \
        -output_drc $pd/reports/5_3_eco_drc.rpt \
        -output_maze $pd/logs/5_3_eco_maze.log \
        -drc_report_iter_step 10 \
        -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$stopped} break
    if {![string match *DRT-1231* $message] || $attempt >= 3} {
      error "eco routing stopped on attempt $attempt: $message"
    }
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
    set fresh {}
    foreach line $pins {
      regexp {Pin (\S+) does not have access point} $line -> pin
      if {$pin ni $no_access} {
        lappend fresh $pin
      }
    }
    if {![llength $fresh]} {
      error "eco routing stopped with DRT-1231 and its messages name no new pin without an access point"
    }
    foreach pin $fresh {
      lappend no_access $pin
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set nets [drop_wires_around $inst_name]
      lappend rerouted {*}$nets
      puts "attempt $attempt: no access point on $pin; wires of [llength $nets] nets of its cell and its neighbours dropped"
    }
  }
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "the router recorded no markers"
  }
  set markers [$category getMarkerCount]
  if {$markers > 0 || ![design_is_routed]} {
    write_db $pd/5_3_eco_rejected.odb
    error "eco routing left $markers markers or unrouted nets, written to 5_3_eco_rejected.odb"
  }
  if {[llength $no_access]} {
    set report [open $pd/reports/5_3_eco_changes.txt a]
    foreach pin $no_access {
      puts $report "no_access $pin"
    }
    close $report
  }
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
