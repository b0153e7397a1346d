foreach name {STUDY_DB STUDY_SPEF STUDY_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL  macro input slack: $name is not set"
    exit 1
  }
}
foreach file [list $::env(STUDY_DB) $::env(STUDY_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL  macro input slack: $file does not exist"
    exit 1
  }
}

source flow/setup.tcl
load_stage $::env(STUDY_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(STUDY_SPEF)
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  puts "FAIL  macro input slack: the session's time unit is not 1 ps"
  exit 1
}

# macro inputs other than clocks
set pins {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
}
set pins [lsort -dictionary $pins]
if {[llength $pins] == 0} {
  puts "FAIL  macro input slack: no macro input pins in $::env(STUDY_DB)"
  exit 1
}

# source registers
# bist is the wrappers' registered BIST broadcast, fill the intake's write port (fill and sweep),
# and functional every other register
proc source_class {name} {
  if {[regexp {\.applied_} $name]} {
    return bist
  }
  if {[regexp {^u_intake\.(port_|memory_wdata|fill_|sweep_)} $name]} {
    return fill
  }
  return functional
}

proc start_register {path} {
  file dirname [get_full_name [[[$path path] start_path] pin]]
}

set hold_buffers [get_cells -quiet hold*]
if {[llength $hold_buffers] == 0} {
  puts "FAIL  macro input slack: no hold buffers in $::env(STUDY_DB)"
  exit 1
}

# slack, startpoints and hold buffers of each pin
set rows {}
foreach name $pins {
  set pin [get_pins $name]
  set macro [file dirname $name]
  set group [regsub {\[.*} [file tail $name] ""]
  set master [get_property [get_cells $macro] ref_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  if {[regexp {^TIE} $driver_cell]} {
    lappend rows [dict create macro $macro master $master pin $name group $group tied $driver_cell]
    continue
  }

  # a search frees the paths of the one before, so each is read at once
  set paths [find_timing_paths -path_delay max -corner ss -to $pin]
  if {[llength $paths] == 0} {
    puts "FAIL  macro input slack: $name has no setup path at SS"
    exit 1
  }
  set setup [expr {[[lindex $paths 0] slack] * 1e12}]
  set setup_start [start_register [lindex $paths 0]]
  set paths [find_timing_paths -path_delay min -corner ff -to $pin]
  if {[llength $paths] == 0} {
    puts "FAIL  macro input slack: $name has no hold path at FF"
    exit 1
  }
  set hold [expr {[[lindex $paths 0] slack] * 1e12}]
  set hold_start [start_register [lindex $paths 0]]

  # hold buffers between the last gate and the pin, and in the whole fanin cone
  set on_net 0
  set at $pin
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $at] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} break
    if {[string match hold* [get_full_name $cell]]} {
      incr on_net
    }
    set at [get_pins -of_objects $cell -filter "direction == input"]
  }
  set gate [get_full_name $cell]
  set cone [lsearch -all -inline [lmap member [get_fanin -to $pin -flat -only_cells] {get_full_name $member}] hold*]

  lappend rows [dict create macro $macro master $master pin $name group $group tied "" \
    setup $setup setup_start $setup_start hold $hold hold_start $hold_start \
    gate $gate on_net $on_net cone $cone]
}

# hold at FF without the hold buffers
# Every hold buffer's cell delay is set to zero at FF, so each pin shows the hold that its buffers
# make up; the wires, loads and slews stay those of the routed database. The sources of the paths
# then under the hold goal are the ones that a repair ahead of the multiplexer has to delay.
set goal 12.0
set path_limit 200
foreach buffer $hold_buffers {
  sta::set_assigned_delay -cell -min -corner ff -from [get_pins -of_objects $buffer -filter "direction == input"] \
    -to [get_pins -of_objects $buffer -filter "direction == output"] 0.0
}
set sources [dict create]
set timed {}
foreach row $rows {
  if {[dict get $row tied] ne ""} {
    lappend timed $row
    continue
  }
  set pin [get_pins [dict get $row pin]]
  set worst [lindex [find_timing_paths -path_delay min -corner ff -to $pin] 0]
  dict set row bare [expr {[$worst slack] * 1e12}]
  dict set row bare_start [start_register $worst]
  set short [find_timing_paths -path_delay min -corner ff -to $pin -group_path_count $path_limit \
    -endpoint_path_count $path_limit -unique_paths_to_endpoint -slack_max $goal]
  if {[llength $short] >= $path_limit} {
    puts "FAIL  macro input slack: [dict get $row pin] has $path_limit or more paths under $goal ps without hold buffers"
    exit 1
  }
  set starts {}
  foreach path $short {
    set start [[[$path path] start_path] pin]
    set net [get_full_name [get_nets -of_objects $start]]
    set slack [expr {[$path slack] * 1e12}]
    lappend starts $net
    dict set sources $net register [file dirname [get_full_name $start]]
    dict set sources $net pins [dict get $row pin] 1
    if {![dict exists $sources $net worst] || $slack < [dict get $sources $net worst]} {
      dict set sources $net worst $slack
    }
  }
  dict set row short [lsort -unique $starts]
  lappend timed $row
}
set rows $timed

# pin table
set table [open $::env(STUDY_DIR)/macro_inputs.tsv w]
puts $table [join {macro master pin group setup_ss setup_start hold_ff hold_start hold_buffers_on_net \
  hold_buffers_in_cone gate hold_ff_without_hold_buffers start_without_hold_buffers short_sources} \t]
foreach row $rows {
  if {[dict get $row tied] ne ""} {
    puts $table [join [list [dict get $row macro] [dict get $row master] [dict get $row pin] [dict get $row group] \
      "tied ([dict get $row tied])" - - - - - - - - -] \t]
    continue
  }
  puts $table [join [list [dict get $row macro] [dict get $row master] [dict get $row pin] [dict get $row group] \
    [format %.1f [dict get $row setup]] [dict get $row setup_start] \
    [format %.1f [dict get $row hold]] [dict get $row hold_start] \
    [dict get $row on_net] [llength [dict get $row cone]] [dict get $row gate] \
    [format %.1f [dict get $row bare]] [dict get $row bare_start] [llength [dict get $row short]]] \t]
}
close $table

# summary by macro and pin group
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set report [open $::env(STUDY_DIR)/macro_inputs.txt w]
puts $report "macro inputs of $::env(STUDY_DB) with $::env(STUDY_SPEF) and $::env(FLOW_SDC): setup at SS, hold at FF"
puts $report "The macros have a typical Liberty view alone (derated in the constraints), so every figure here is an estimate."
set tied 0
set on_net 0
set cone_pins 0
set cone_buffers [dict create]
foreach row $rows {
  if {[dict get $row tied] ne ""} {
    incr tied
    continue
  }
  if {[dict get $row on_net] > 0} {
    incr on_net
  }
  if {[llength [dict get $row cone]] > 0} {
    incr cone_pins
  }
  foreach buffer [dict get $row cone] {
    dict set cone_buffers $buffer 1
  }
}
puts $report "[llength $pins] input pins on [llength [lsort -unique [lmap row $rows {dict get $row macro}]]] macros, $tied tied to a constant"
puts $report "$on_net pins with a hold buffer between their last gate and the pin, $cone_pins with one anywhere in their fanin cone"
puts $report "[dict size $cone_buffers] distinct hold buffers in the fanin cones of macro inputs"
puts $report ""

puts $report "slack in ps by macro and pin group; buf counts the pins with a hold buffer on their net or in their fanin cone,"
puts $report "and the last column the pins whose worst hold path starts at a bist, fill or functional register"
puts $report [format "%-36s %-21s %-19s %-25s" "" "setup at SS" "hold at FF" "hold at FF, no hold buffers"]
puts $report [format "%-20s %-9s %5s %7s %7s %5s %7s %7s %5s %7s %7s %5s %5s  %s" \
  macro pins count "min" median "<20" "min" median buf "min" median "<0" "<12" "bist/fill/functional"]
set keys {}
foreach row $rows {
  if {[dict get $row tied] eq ""} {
    lappend keys [list [dict get $row macro] [dict get $row group]]
  }
}
foreach key [lsort -unique $keys] {
  lassign $key macro group
  set setups {}
  set holds {}
  set bares {}
  set buffered 0
  set starts [dict create bist 0 fill 0 functional 0]
  foreach row $rows {
    if {[dict get $row tied] ne "" || [dict get $row macro] ne $macro || [dict get $row group] ne $group} continue
    lappend setups [dict get $row setup]
    lappend holds [dict get $row hold]
    lappend bares [dict get $row bare]
    if {[dict get $row on_net] > 0 || [llength [dict get $row cone]] > 0} {
      incr buffered
    }
    dict incr starts [source_class [dict get $row hold_start]]
  }
  set tight [llength [lmap value $setups {expr {$value < 20.0 ? $value : [continue]}}]]
  set negative [llength [lmap value $bares {expr {$value < 0.0 ? $value : [continue]}}]]
  set under [llength [lmap value $bares {expr {$value < $goal ? $value : [continue]}}]]
  puts $report [format "%-20s %-9s %5d %7.1f %7.1f %5d %7.1f %7.1f %5d %7.1f %7.1f %5d %5d  %s" \
    $macro $group [llength $setups] [tcl::mathfunc::min {*}$setups] [median $setups] $tight \
    [tcl::mathfunc::min {*}$holds] [median $holds] $buffered [tcl::mathfunc::min {*}$bares] [median $bares] \
    $negative $under [join [dict values $starts] /]]
}
puts $report ""

puts $report "hold at FF without hold buffers, pins with a hold buffer in their fanin cone"
set bins {-1e9 -20.0 -10.0 0.0 6.0 12.0 20.0 1e9}
set labels {"under -20" "-20 to -10" "-10 to 0" "0 to 6" "6 to 12" "12 to 20" "20 and more"}
set counts [lrepeat [llength $labels] 0]
foreach row $rows {
  if {[dict get $row tied] ne "" || [llength [dict get $row cone]] == 0} continue
  for {set bin 0} {$bin < [llength $labels]} {incr bin} {
    if {[dict get $row bare] < [lindex $bins [expr {$bin + 1}]]} {
      lset counts $bin [expr {[lindex $counts $bin] + 1}]
      break
    }
  }
}
foreach label $labels count $counts {
  puts $report [format "  %-12s %5d" $label $count]
}
puts $report ""

puts $report "registers that start the worst hold path at FF, by macro pin group"
set starters [dict create]
foreach row $rows {
  if {[dict get $row tied] ne ""} continue
  set stem [regsub {(\[[0-9]+\])?\$.*$} [dict get $row hold_start] ""]
  dict incr starters "[dict get $row master] [dict get $row group] $stem"
}
foreach key [lsort [dict keys $starters]] {
  lassign $key master group stem
  puts $report [format "  %-18s %-9s %-44s %5d %s" $master $group $stem [dict get $starters $key] [source_class $stem]]
}
puts $report ""

puts $report "source nets that start a path under $goal ps at FF without hold buffers"
set by_class [dict create]
dict for {net source} $sources {
  dict lappend by_class [source_class [dict get $source register]] $net
}
foreach class {bist fill functional} {
  set nets [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {}}]
  set served [dict create]
  foreach net $nets {
    set served [dict merge $served [dict get $sources $net pins]]
  }
  puts $report [format "  %-11s %4d source nets, %4d macro pins served" $class [llength $nets] [dict size $served]]
}
puts $report "  (pins under $goal ps that the source reaches, the least hold at FF without hold buffers from it,"
puts $report "  and the least setup at SS from it to any macro input)"
set timed_pins [get_pins [lmap row $rows {expr {[dict get $row tied] eq "" ? [dict get $row pin] : [continue]}}]]
set listed {}
dict for {net source} $sources {
  set register [dict get $source register]
  set setup [find_timing_paths -path_delay max -corner ss -from [get_cells $register] -to $timed_pins]
  if {[llength $setup] == 0} {
    puts "FAIL  macro input slack: no setup path at SS from $register to a macro input"
    exit 1
  }
  lappend listed [list [source_class $register] $register [dict size [dict get $source pins]] [dict get $source worst] \
    [expr {[[lindex $setup 0] slack] * 1e12}]]
}
foreach source [lsort -index 0 [lsort -dictionary -index 1 $listed]] {
  puts $report [format "  %-11s %-48s %4d pins  hold %6.1f ps  setup %6.1f ps" {*}$source]
}
puts $report ""

puts $report "the 25 pins with the least setup at SS"
foreach row [lrange [lsort -real -index 1 [lmap row $rows {expr {[dict get $row tied] eq "" ? [list $row [dict get $row setup]] : [continue]}}]] 0 24] {
  set row [lindex $row 0]
  puts $report [format "  %-34s %7.1f  from %s" [dict get $row pin] [dict get $row setup] [dict get $row setup_start]]
}
puts $report ""
puts $report "the 25 pins with the least hold at FF"
foreach row [lrange [lsort -real -index 1 [lmap row $rows {expr {[dict get $row tied] eq "" ? [list $row [dict get $row hold]] : [continue]}}]] 0 24] {
  set row [lindex $row 0]
  puts $report [format "  %-34s %7.1f  from %-40s without hold buffers %7.1f" [dict get $row pin] [dict get $row hold] \
    [dict get $row hold_start] [dict get $row bare]]
}
close $report
puts "macro input slack: $::env(STUDY_DIR)/macro_inputs.txt and macro_inputs.tsv"
