# Hold and slew of the grade's routed database by threshold swap (stage r13-eco).
# The route of every net after the ECO repair moves hold by more than the repair's margins cover:
# on run 13 the net from scan_in_buffer_12 to u_bitmap_0.applied_address[4]/SI came out with 31 ps
# of wire delay at FF where the first route had 63 ps, and the path's hold went from 39.7 ps to
# 4.1 ps. A hold buffer there would need a held-net route, which met the multiplexer block of
# u_splitter on every attempt. The flavours of a cell share outline, pins and wires, so this stage
# changes no wire: each endpoint under the hold margin at FF or SS gets one cell of its path one
# flavour slower (SLVT to LVT, LVT to RVT) in each round, the one with the most setup slack through
# it, flops included; each pin over the slew or capacitance limit at SS or FF gets its driver one
# flavour faster. A swap is taken back if the worst setup path through the cell falls under the
# setup floor, if a driver made faster has a hold path under the margin through it, or if a pin on
# the cell's nets comes newly or further over a limit. What is left under the margin goes to the
# last hold repair (release 1.2's r12-hold-eco), which adds cells.
source flow/setup.tcl
source flow/r12_hold.tcl
source flow/r12_power.tcl
source flow/eco_slack.tcl
source flow/g950_limits.tcl
load_stage $::env(HOLD_SWAP_IN)
set ::clock_tree_built 1
read_extraction $::env(HOLD_SWAP_SPEF)
budget_ports

set margin $::env(HOLD_SWAP_MARGIN)
set setup_floor $::env(HOLD_SWAP_SETUP)
set corners {ss ff}
set limits {max_slew slew max_capacitance capacitance}
set db [ord::get_db]
set slower {SL L L R R R}
set faster {R L L SL SL SL}

# a swappable standard cell: a flavoured core cell off the clock network, no clock gate
proc flavour_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavour]} {
    return ""
  }
  if {[string match ICG* $base] || [string match TAPCELL* $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [list $base $flavour]
}

proc twin {inst direction} {
  global db
  set kind [flavour_of $inst]
  if {$kind eq ""} {
    return NULL
  }
  lassign $kind base flavour
  set step [dict get [set ::$direction] $flavour]
  if {$step eq $flavour} {
    return NULL
  }
  return [$db findMaster ${base}_ASAP7_75t_$step]
}

# worst hold slack through a cell at FF and SS
proc cell_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# endpoints under the margin at FF and SS, each with the cells of its worst path
proc hold_paths {} {
  global margin
  set found [dict create]
  foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[dict exists $found $endpoint]} continue
      set insts {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ni $insts} {
          lappend insts $inst
        }
      }
      dict set found $endpoint [list [get_property $path slack] $insts]
    }
  }
  return $found
}

proc net_violation {inst} {
  global limits corners violations_before
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach {check reason} $limits {
      foreach corner $corners {
        foreach violation [limit_violations $check $corner [get_nets [$net getName]]] {
          lassign $violation pin value limit
          set key "$reason $corner $pin"
          if {![dict exists $violations_before $key] || $value > [dict get $violations_before $key]} {
            return "$reason $pin $value against $limit at $corner"
          }
        }
      }
    }
  }
  return ""
}

set stem [file rootname [file tail $::env(HOLD_SWAP_OUT)]]
set before [worst_slacks]
set violations_before [all_violations]
set original [dict create]
set barred [dict create]
set taken_back {}
set rows {}

# hold: slower cells, one a path a round
for {set round 1} {$round <= 10} {incr round} {
  set paths [hold_paths]
  if {[dict size $paths] == 0} break
  set swapped {}
  set prior [dict create]
  dict for {endpoint entry} $paths {
    lassign $entry slack insts
    set best ""
    set best_slack -1e9
    foreach inst $insts {
      if {[dict exists $barred $inst] || $inst in $swapped} continue
      set master [twin $inst slower]
      if {$master eq "NULL"} continue
      set through [cell_setup_slack $inst]
      if {$through > $best_slack} {
        set best $inst
        set best_slack $through
      }
    }
    if {$best eq ""} continue
    if {![dict exists $original $best]} {
      dict set original $best [[$best getMaster] getName]
    }
    dict set prior $best [[$best getMaster] getName]
    $best swapMaster [twin $best slower]
    lappend swapped $best
  }
  if {[llength $swapped] == 0} break
  set back 0
  foreach inst $swapped {
    set through [cell_setup_slack $inst]
    set reason ""
    if {$through < $setup_floor} {
      set reason [format "setup %.1f ps through the cell" $through]
    } else {
      set reason [net_violation $inst]
    }
    if {$reason eq ""} continue
    set now [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [dict get $prior $inst]]
    dict set barred $inst $reason
    lappend taken_back [list [$inst getName] $now hold $reason]
    incr back
  }
  lappend rows [list hold $round [dict size $paths] [llength $swapped] $back]
  puts "hold swaps: round $round, [dict size $paths] endpoints under $margin ps, [llength $swapped] swapped, $back taken back"
}

# slew and capacitance: faster drivers, one flavour a round
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  dict for {key value} [all_violations] {
    lassign $key reason corner name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {$inst in $drivers || [dict exists $barred $inst] || [twin $inst faster] eq "NULL"} continue
    lappend drivers $inst
  }
  if {[llength $drivers] == 0} break
  set back 0
  foreach inst $drivers {
    if {![dict exists $original $inst]} {
      dict set original $inst [[$inst getMaster] getName]
    }
    set from [[$inst getMaster] getName]
    $inst swapMaster [twin $inst faster]
    set hold [cell_hold_slack $inst]
    if {$hold < $margin} {
      $inst swapMaster [$db findMaster $from]
      dict set barred $inst [format "hold %.1f ps through the cell" $hold]
      lappend taken_back [list [$inst getName] $from slew [dict get $barred $inst]]
      incr back
    }
  }
  lappend rows [list slew $round [llength $drivers] [llength $drivers] $back]
  puts "slew swaps: round $round, [llength $drivers] drivers faster, $back taken back"
}

# timing read afresh (the leakage stage found a stale worst slack after swaps)
read_extraction $::env(HOLD_SWAP_SPEF)
budget_ports
set after [worst_slacks]
set violations_after [all_violations]
set grown {}
dict for {key value} $violations_after {
  if {![dict exists $violations_before $key] || $value > [dict get $violations_before $key]} {
    lappend grown "$key $value"
  }
}
set left [hold_paths]

# report
set changed [dict create]
dict for {inst master} $original {
  if {[[$inst getMaster] getName] ne $master} {
    dict set changed $inst $master
  }
}
set report [open $pd/reports/${stem}_swaps.txt w]
puts $report "input $::env(HOLD_SWAP_IN) with $::env(HOLD_SWAP_SPEF)"
puts $report "hold margin $margin ps at FF and SS; setup floor $setup_floor ps at SS; limits read at [join $corners { and }]"
puts $report [format "%-6s %6s %10s %8s %11s" kind round "to repair" swapped "taken back"]
foreach row $rows {
  puts $report [format "%-6s %6d %10d %8d %11d" {*}$row]
}
puts $report "cells changed [dict size $changed]"
puts $report "worst before: $before"
puts $report "worst after:  $after"
puts $report "pins over a limit: [dict size $violations_before] before, [dict size $violations_after] after"
dict for {key value} $violations_after {
  puts $report "  over: $key $value"
}
puts $report "endpoints under $margin ps after: [dict size $left]"
dict for {endpoint entry} $left {
  puts $report [format "  %.1f ps %s" [lindex $entry 0] $endpoint]
}
puts $report "cells changed (cell, flavour before, flavour after)"
dict for {inst master} $changed {
  puts $report "  [$inst getName] $master [[$inst getMaster] getName]"
}
puts $report "swaps taken back (cell, flavour tried, kind, reason)"
foreach record $taken_back {
  puts $report "  [join $record { }]"
}
close $report
puts [exec head -40 $pd/reports/${stem}_swaps.txt]

if {[llength $grown]} {
  error "hold swaps: [llength $grown] pins newly or further over a limit: [lrange $grown 0 9]"
}
if {[dict get $after setup_ss] < min($setup_floor, [dict get $before setup_ss])} {
  error "hold swaps: worst setup at SS [dict get $after setup_ss] ps, under the floor and the input's"
}
write_db $::env(HOLD_SWAP_OUT)
