# Leakage recovery of the grade on the final database and its extraction. Release 1.2's recovery
# (flow/r12_power.tcl) picks the cells and reads their setup slack. Here a swap is also taken back for
# hold at FF, and for any slew or capacitance limit at SS or FF on the nets of its pins, because a
# weaker driver raises the slew at its loads and its input capacitance loads its own drivers. The
# flavours share outline, pins and wires, so the extraction read here stays valid for the database
# written.
source flow/setup.tcl
source flow/r12_hold.tcl
source flow/r12_power.tcl
source flow/eco_slack.tcl
source flow/g950_limits.tcl
load_stage $::env(LEAKAGE_IN)
set ::clock_tree_built 1
read_extraction $::env(LEAKAGE_SPEF)
budget_ports

set setup_floor $::env(LEAKAGE_SETUP_FLOOR)
set hold_floor $::env(LEAKAGE_HOLD_FLOOR)
set corners {ss ff}

# LEAKAGE_CHECK_SLEW=0 leaves slew out of the take-back and of the closing comparison, which the
# stage's test uses as its bad input.
set limits {max_slew slew max_capacitance capacitance}
if {[info exists ::env(LEAKAGE_CHECK_SLEW)] && !$::env(LEAKAGE_CHECK_SLEW)} {
  set limits {max_capacitance capacitance}
}

proc rvt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  format "%d of %d (%.2f%%)" [dict get $counts R] $total [expr {100.0 * [dict get $counts R] / $total}]
}

# leakage at SS in mW, in all and of the standard cells, with report_power's text
proc leakage_at_ss {} {
  set text [report_text {report_power -corner ss -digits 4}]
  set rows [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      dict set rows $group [expr {1e3 * $watts}]
    }
  }
  if {[dict size $rows] != 5} {
    error "leakage recovery: report_power has [dict size $rows] of its 5 rows"
  }
  list [dict get $rows Total] [expr {[dict get $rows Total] - [dict get $rows Macro]}] $text
}

# swaps to take back
# Returns {instance {reason detail}} for every swapped cell that a check refuses. Setup is read
# through the cell itself, and on every setup path at SS and hold path at FF under its floor that
# has the cell on one of its data nets, since the cell's input capacitance is a load of those nets.
# A slower cell only adds hold slack on its own paths.
proc refused_swaps {swapped} {
  global setup_floor hold_floor limits corners
  set refused [dict create]

  dict for {inst master} $swapped {
    set slack [cell_setup_slack $inst]
    if {$slack < $setup_floor} {
      dict set refused $inst [list setup [format "%.1f ps through the cell" $slack]]
    }
  }

  foreach {delay corner floor reason} [list max ss $setup_floor setup min ff $hold_floor hold] {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $floor \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack >= $floor} continue
      set endpoint [get_full_name [get_property $path endpoint]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[dict exists $swapped $load] && ![dict exists $refused $load]} {
            dict set refused $load [list $reason [format "%.1f ps at %s" $slack $endpoint]]
          }
        }
      }
    }
  }

  # nets of the cells' pins, each checked once
  set nets [dict create]
  dict for {inst master} $swapped {
    if {[dict exists $refused $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict lappend nets [$net getName] $inst
    }
  }
  dict for {name insts} $nets {
    set net [get_nets $name]
    set found {}
    foreach {check reason} $limits {
      foreach corner $corners {
        set pins [limit_violations $check $corner $net]
        if {$pins ne ""} {
          lassign [lindex $pins 0] pin value limit
          set found [list $reason "$pin $value against $limit at $corner"]
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} continue
    foreach inst $insts {
      if {![dict exists $refused $inst]} {
        dict set refused $inst $found
      }
    }
  }

  # slew carried past the cells' own nets
  # A slower driver also slows the output of each cell that it drives, so a pin newly or further over
  # a limit refuses the swapped cells up to four drivers back from it (the grade's first final
  # database had 15 such pins at SS). Ports are left to the closing comparison.
  global violations_before
  dict for {key value} [all_violations] {
    if {[dict exists $violations_before $key] && $value <= [dict get $violations_before $key]} continue
    lassign $key reason corner name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set found [list $reason "$name $value at $corner, drivers back"]
    set frontier [list [sta::sta_to_db_pin $pin]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach iterm $frontier {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $swapped $inst] && ![dict exists $refused $inst]} {
          dict set refused $inst $found
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
      set frontier $next
    }
  }
  return $refused
}

# before
set stem [file rootname [file tail $::env(LEAKAGE_OUT)]]
set report [open $pd/reports/${stem}_leakage.txt w]
puts $report "input $::env(LEAKAGE_IN) with $::env(LEAKAGE_SPEF)"
puts $report "thresholds $::env(LEAKAGE_THRESHOLDS) ps; floors: setup $setup_floor ps at SS, hold $hold_floor ps at FF"
puts $report "limits read at [join $corners { and }]: [join [dict values $limits] { and }]\n"
set slacks_before [worst_slacks]
set share_before [rvt_share]
set leakage_before [leakage_at_ss]
set violations_before [all_violations]

# swaps by threshold
# A swap taken back is not tried again at a lower threshold. Tried again, as release 1.2 does, the
# swaps taken back for setup broke their paths again and took more back with them (438 kept against
# 454 on the held-net route study's database).
set candidates [leakage_candidates]
set swapped [dict create]
set barred [dict create]
set taken_back {}
set rows {}
foreach threshold $::env(LEAKAGE_THRESHOLDS) {
  set batch {}
  foreach candidate $candidates {
    lassign $candidate inst master twin
    if {[dict exists $swapped $inst] || [dict exists $barred $inst]} continue
    if {[cell_setup_slack $inst] >= $threshold} {
      lappend batch $candidate
    }
  }
  foreach candidate $batch {
    lassign $candidate inst master twin
    $inst swapMaster $twin
    dict set swapped $inst $master
  }

  set back [dict create setup 0 hold 0 slew 0 capacitance 0]
  for {set round 1} {1} {incr round} {
    set refused [refused_swaps $swapped]
    if {[dict size $refused] == 0} break
    if {$round == 20} {
      error "leakage recovery: [dict size $refused] swaps still refused after 20 rounds at $threshold ps"
    }
    dict for {inst why} $refused {
      $inst swapMaster [dict get $swapped $inst]
      dict unset swapped $inst
      lassign $why reason detail
      lappend taken_back [list [$inst getName] [[$inst getMaster] getName] $threshold $reason $detail]
      dict set barred $inst $reason
      dict incr back $reason
    }
    puts "leakage recovery: $threshold ps, round $round, [dict size $refused] taken back"
  }
  set kept 0
  foreach candidate $batch {
    incr kept [dict exists $swapped [lindex $candidate 0]]
  }
  lappend rows [list $threshold [llength $batch] $kept {*}[dict values $back] [dict size $swapped]]
}

# timing read afresh
# After the swaps report_worst_slack kept a figure that no path had (-5181 ps on the held-net route
# study, where every path read +12.5 ps), so the extraction is read again before the figures after.
read_extraction $::env(LEAKAGE_SPEF)
budget_ports

# closing comparison
# Every pin over a limit must have been over it in the input, and no further. A slew that grows two
# nets away from a swap is not read by the checks above, so it stops the stage here.
set violations_after [all_violations]
set grown {}
dict for {key value} $violations_after {
  if {![dict exists $violations_before $key] || $value > [dict get $violations_before $key]} {
    lappend grown "$key $value"
  }
}

# report
set slacks_after [worst_slacks]
set share_after [rvt_share]
set leakage_after [leakage_at_ss]
puts $report [format "%-10s %10s %6s %6s %6s %6s %12s %12s" threshold candidates kept setup hold slew capacitance "kept in all"]
foreach row $rows {
  puts $report [format "%-10s %10d %6d %6d %6d %6d %12d %12d" "[lindex $row 0] ps" {*}[lrange $row 1 end]]
}
puts $report "candidates: cells with an RVT twin off the clock network, at the threshold or above, not swapped or taken back before"
puts $report "setup, hold, slew and capacitance: swaps taken back at that threshold, of any threshold's cells"
puts $report ""
puts $report [format "%-28s %-28s %s" "" before after]
puts $report [format "%-28s %-28s %s" "RVT cells" $share_before $share_after]
puts $report [format "%-28s %-28.4f %.4f" "leakage at SS, mW" [lindex $leakage_before 0] [lindex $leakage_after 0]]
puts $report [format "%-28s %-28.4f %.4f" "  of it standard cells" [lindex $leakage_before 1] [lindex $leakage_after 1]]
foreach check {setup_ss hold_ff hold_ss} {
  puts $report [format "%-28s %-28s %s" "worst $check, ps" [dict get $slacks_before $check] [dict get $slacks_after $check]]
}
puts $report [format "%-28s %-28d %d" "pins over a limit" [dict size $violations_before] [dict size $violations_after]]
puts $report "\npins over a limit after (limit, corner, pin, value)"
dict for {key value} $violations_after {
  puts $report "  $key $value"
}
puts $report "\nswaps taken back for slew or capacitance (cell, flavour kept, threshold, limit, pin, value)"
foreach record $taken_back {
  if {[lindex $record 3] in {slew capacitance}} {
    puts $report "  [join $record { }]"
  }
}
puts $report "\nreport_power at SS before\n[lindex $leakage_before 2]"
puts $report "report_power at SS after\n[lindex $leakage_after 2]"
close $report

set listing [open $pd/reports/${stem}_leakage_taken_back.txt w]
foreach record $taken_back {
  puts $listing [join $record { }]
}
close $listing
puts [exec cat $pd/reports/${stem}_leakage.txt]

if {[llength $grown]} {
  error "leakage recovery: [llength $grown] pins newly or further over a limit: [lrange $grown 0 9]"
}

# database, layout and netlist
write_db $::env(LEAKAGE_OUT)
write_def [file rootname $::env(LEAKAGE_OUT)].def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} [file rootname $::env(LEAKAGE_OUT)].v
stage_reports $stem
