foreach name {STUDY_DB STUDY_SPEF STUDY_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL  hold buffer classes: $name is not set"
    exit 1
  }
}
foreach file [list $::env(STUDY_DB) $::env(STUDY_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL  hold buffer classes: $file does not exist"
    exit 1
  }
}

source flow/setup.tcl
load_stage $::env(STUDY_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(STUDY_SPEF)
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  puts "FAIL  hold buffer classes: the session's time unit is not 1 ps"
  exit 1
}

# hold buffers
# repair_timing names its hold buffers hold<n>, as scripts/cell_counts.tcl counts them
set buffers [lsort -dictionary [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]]
if {[llength $buffers] == 0} {
  puts "FAIL  hold buffer classes: no hold buffers in $::env(STUDY_DB)"
  exit 1
}
set masters [dict create]
foreach buffer $buffers {
  dict incr masters [get_property [get_cells $buffer] ref_name]
}

# endpoint classes
# SI and the D pin of a lockup latch are scan inputs, and D of any other flop or latch a D pin. SE of
# a flop or clock gate, the clock gate enables and asynchronous set and reset are counted apart, and a
# pin of another kind stops the script.
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {$cell in $::macro_masters} {
    return macro
  }
  if {[regexp {^(DHL|DLL)} $cell] && [string match scan_lockup* [get_full_name [get_cells -of_objects $pin]]]} {
    return scan
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    switch $name {
      SI { return scan }
      SE { return enable }
      D { return data }
      SETN - RESETN { return reset }
    }
  }
  if {[regexp {^ICG} $cell]} {
    switch $name {
      SE { return enable }
      ENA { return gate }
    }
  }
  error "endpoint [get_full_name $pin] ($cell/$name) has no class"
}
set class_names {
  scan "scan input (SI)"
  data "D pin"
  macro "macro pin"
  port "output port"
  enable "scan enable (SE)"
  gate "clock gate enable"
  reset "set or reset"
  mixed "mixed"
}

# endpoints reached through buffers and inverters alone
proc direct_endpoints {pin} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $load] ref_name]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      lappend found {*}[direct_endpoints $output]
    } else {
      lappend found [get_full_name $load]
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $port direction] eq "output"} {
      lappend found [get_full_name $port]
    }
  }
  return $found
}

# each buffer's cone, its class and the endpoint of its worst hold path at FF
set table [open $::env(STUDY_DIR)/hold_buffers.tsv w]
puts $table [join {buffer class endpoints classes through_logic driven_by_hold worst_start worst_endpoint worst_class \
  worst_hold_ff} \t]
set counts [dict create]
set class_endpoints [dict create]
set mixes [dict create]
set worst_classes [dict create]
set logic_count [dict create]
set groups [dict create]
set group_ports [dict create]
set port_starts [dict create]
set group_endpoints [dict create]
set macro_cone [dict create]
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        dict set macro_cone "[get_full_name $cell] [regsub {\[.*} [get_property $pin lib_pin_name] ""]" 0
      }
    }
  }
}
set macro_reach 0
set macro_worst [dict create]
set chain_heads 0
set chain_lengths [dict create]
foreach buffer $buffers {
  set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
  set input [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]

  set endpoints [dict create]
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    dict set endpoints [get_full_name $pin] [endpoint_class $pin]
  }
  if {[dict size $endpoints] == 0} {
    puts "FAIL  hold buffer classes: $buffer reaches no timing endpoint"
    exit 1
  }
  set classes [lsort -unique [dict values $endpoints]]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict incr counts $class
  if {$class eq "mixed"} {
    dict incr mixes [join $classes +]
  }
  dict for {endpoint kind} $endpoints {
    dict set class_endpoints $class $kind $endpoint 1
  }

  set through_logic 0
  foreach pin [direct_endpoints $output] {
    if {![dict exists $endpoints $pin]} {
      set through_logic 1
    }
  }
  if {$through_logic} {
    dict incr logic_count $class
  }

  # chains of hold buffers in series
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set driven_by_hold [expr {$driver ne "" && [string match hold* [get_full_name [get_cells -of_objects $driver]]]}]
  if {!$driven_by_hold} {
    incr chain_heads
    set length 1
    set next $output
    while 1 {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $next] -filter "direction == input"]
      set held [lsearch -all -inline [lmap load $loads {get_full_name [get_cells -of_objects $load]}] hold*]
      if {[llength $held] != 1} break
      incr length
      set next [get_pins -of_objects [get_cells [lindex $held 0]] -filter "direction == output"]
    }
    dict incr chain_lengths $length
  }

  set paths [find_timing_paths -path_delay min -corner ff -through $output]
  if {[llength $paths] == 0} {
    puts "FAIL  hold buffer classes: no hold path at FF through $buffer"
    exit 1
  }
  set worst [lindex $paths 0]
  set worst_endpoint [get_full_name [$worst pin]]
  set worst_class [endpoint_class [$worst pin]]
  set start [[[$worst path] start_path] pin]
  set worst_start [get_full_name $start]
  set from_port [get_property $start is_port]
  if {$from_port} {
    dict incr port_starts [regsub {\[.*} $worst_start ""]
  }
  dict incr worst_classes "$class $worst_class"

  # register groups of the D pins, and macro pin groups
  if {$worst_class eq "data"} {
    set group [regsub {(\[[0-9]+\])*$} [regsub {\$.*$} [file dirname $worst_endpoint] ""] ""]
    dict incr groups $group
    dict incr group_ports $group $from_port
  }
  dict for {endpoint kind} $endpoints {
    if {$kind eq "data"} {
      set group [regsub {(\[[0-9]+\])*$} [regsub {\$.*$} [file dirname $endpoint] ""] ""]
      dict set group_endpoints $group $endpoint 1
    }
  }
  set macro_groups [dict create]
  dict for {endpoint kind} $endpoints {
    if {$kind eq "macro"} {
      dict set macro_groups "[file dirname $endpoint] [regsub {\[.*} [file tail $endpoint] ""]" 1
    }
  }
  foreach key [dict keys $macro_groups] {
    dict incr macro_cone $key
  }
  if {[dict size $macro_groups] > 0} {
    incr macro_reach
  }
  if {$worst_class eq "macro"} {
    dict incr macro_worst "[file dirname $worst_endpoint] [regsub {\[.*} [file tail $worst_endpoint] ""]"
  }

  puts $table [join [list $buffer $class [dict size $endpoints] [join $classes +] $through_logic $driven_by_hold \
    $worst_start $worst_endpoint $worst_class [format %.1f [expr {[$worst slack] * 1e12}]]] \t]
}
close $table

# summary
set report [open $::env(STUDY_DIR)/hold_buffers.txt w]
puts $report "hold buffers of $::env(STUDY_DB) with $::env(STUDY_SPEF) and $::env(FLOW_SDC), hold at FF"
puts $report "[llength $buffers] hold buffers ([join [lmap {cell count} $masters {list $cell $count}] {, }])"
puts $report "$chain_heads chains of hold buffers in series, by length: [join [lmap length [lsort -integer [dict keys $chain_lengths]] {list $length: [dict get $chain_lengths $length]}] {, }]"
puts $report ""
puts $report "A buffer's class is that of every timing endpoint in its fanout cone (through any logic), or mixed."
puts $report [format "%-22s %8s %10s %14s" class buffers endpoints "through logic"]
foreach {class label} $class_names {
  set reached [dict create]
  if {[dict exists $class_endpoints $class]} {
    dict for {kind pins} [dict get $class_endpoints $class] {
      set reached [dict merge $reached $pins]
    }
  }
  puts $report [format "%-22s %8d %10d %14d" $label [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}] \
    [dict size $reached] \
    [expr {[dict exists $logic_count $class] ? [dict get $logic_count $class] : 0}]]
}
puts $report [format "%-22s %8d" total [llength $buffers]]
puts $report ""
puts $report "mixed buffers by the classes in their cones"
foreach {mix count} [lsort -stride 2 -index 1 -integer -decreasing $mixes] {
  puts $report [format "  %-30s %6d" $mix $count]
}
puts $report "mixed buffers by the class of their worst hold path at FF"
foreach key [lsort [dict keys $worst_classes]] {
  lassign $key class worst
  if {$class eq "mixed"} {
    puts $report [format "  %-30s %6d" [dict get $class_names $worst] [dict get $worst_classes $key]]
  }
}
puts $report ""

puts $report "endpoints of each kind behind any hold buffer"
foreach {class label} $class_names {
  if {$class eq "mixed"} continue
  set reached [dict create]
  dict for {owner kinds} $class_endpoints {
    if {[dict exists $kinds $class]} {
      set reached [dict merge $reached [dict get $kinds $class]]
    }
  }
  if {[dict size $reached] > 0} {
    puts $report [format "  %-22s %8d" $label [dict size $reached]]
  }
}
puts $report ""

puts $report "D-pin register groups, by the endpoint of each buffer's worst hold path at FF (first 25)"
puts $report [format "  %-44s %8s %10s %12s" group buffers endpoints "from ports"]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $groups]
foreach {group count} [lrange $ranked 0 49] {
  puts $report [format "  %-44s %8d %10d %12d" $group $count [dict size [dict get $group_endpoints $group]] \
    [dict get $group_ports $group]]
}
puts $report [format "  %d groups in all" [dict size $groups]]
puts $report ""

puts $report "$macro_reach hold buffers reach a macro input; by macro pin group, the buffers whose cone reaches"
puts $report "the group and those whose worst hold path at FF ends there (a buffer that reaches several groups counts in each)"
puts $report [format "  %-22s %-10s %8s %8s" macro pins cone worst]
foreach key [lsort -dictionary [dict keys $macro_cone]] {
  lassign $key macro group
  puts $report [format "  %-22s %-10s %8d %8d" $macro $group [dict get $macro_cone $key] \
    [expr {[dict exists $macro_worst $key] ? [dict get $macro_worst $key] : 0}]]
}
puts $report ""

puts $report "buffers whose worst hold path at FF starts at an input port"
foreach {port count} [lsort -stride 2 -index 1 -integer -decreasing $port_starts] {
  puts $report [format "  %-22s %8d" $port $count]
}
close $report

# hold at FF without the hold buffers
# Each hold buffer's cell delay is then set to zero at FF, so that every endpoint shows the hold that
# the buffers make up; the wires, loads and slews stay those of the routed database.
proc short_endpoints {} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 12.0] {
    dict lappend short [endpoint_class [$path pin]] [expr {[$path slack] * 1e12}]
  }
  return $short
}
set held [short_endpoints]
foreach buffer $buffers {
  set cell [get_cells $buffer]
  sta::set_assigned_delay -cell -min -corner ff -from [get_pins -of_objects $cell -filter "direction == input"] \
    -to [get_pins -of_objects $cell -filter "direction == output"] 0.0
}
set bare [short_endpoints]

set report [open $::env(STUDY_DIR)/hold_buffers.txt a]
puts $report ""
puts $report "endpoints under +12 ps of hold at FF, as built and with every hold buffer's cell delay set to zero (estimate)"
puts $report [format "  %-22s %10s %14s %14s %16s %10s" class "as built" "without, < 0" "without, < 12" \
  "sum short of 12" "worst ps"]
foreach {class label} $class_names {
  if {![dict exists $bare $class]} continue
  set slacks [dict get $bare $class]
  set negative 0
  set missing 0.0
  foreach slack $slacks {
    if {$slack < 0.0} {
      incr negative
    }
    set missing [expr {$missing + 12.0 - $slack}]
  }
  puts $report [format "  %-22s %10d %14d %14d %16.0f %10.1f" $label \
    [expr {[dict exists $held $class] ? [llength [dict get $held $class]] : 0}] \
    $negative [llength $slacks] $missing [tcl::mathfunc::min {*}$slacks]]
}
close $report
puts "hold buffer classes: $::env(STUDY_DIR)/hold_buffers.txt and hold_buffers.tsv"
