# usage: tclsh tests/views/model.tcl VIEWS_DIR WORK REPORT CORNERS TOLERANCE_PS

lassign $argv views work report corners tolerance
set here [file dirname [info script]]
set started [clock seconds]
set details [list "views $views"]

proc finish {status line} {
  global report started details
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream "timing models against the flat netlist"
  foreach item $details {
    puts $stream $item
  }
  puts $stream "run time [expr {[clock seconds] - $started}] s"
  puts $stream $line
  close $stream
  puts $line
  exit $status
}

proc fail {reason} {
  global details
  lappend details "failed: $reason"
  finish 1 "views-model FAIL: $reason"
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_file {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

if {![string is double -strict $tolerance]} {
  fail "no tolerance in ps given"
}
set files [list $views/skien_srr.v $views/skien_srr.spef $views/skien_srr.lef $views/skien_srr_func.sdc \
  $here/sta_flat.tcl $here/sta_model.tcl $here/ports.tcl]
foreach corner $corners {
  lappend files $views/skien_srr_$corner.lib
}
foreach file $files {
  if {![file readable $file]} {
    fail "$file missing"
  }
}
foreach tool {sta openroad} {
  if {[catch {exec which $tool}]} {
    fail "$tool not installed"
  }
}
file mkdir $work

# port constraints
# Both sides take func's delays against the clock edge at the port, since the model has no register
# to refer to. write_timing_model leaves the derates out of the arcs, so the sessions that judge the
# model run without them. A second pair with the derates shows what the chip top reads against what
# flat timing gives.
set constraints [dict create flat_plain {} flat_derated {} model_plain {} model_derated {}]
foreach line [split [string map [list "\\\n" ""] [read_file $views/skien_srr_func.sdc]] \n] {
  regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line "" line
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  set derate [regexp {^\s*set_timing_derate\s} $line]
  set inside [regexp {^\s*current_design\s|get_lib_cells|get_cells|get_pins} $line]
  foreach session {flat_plain flat_derated model_plain model_derated} {
    if {$derate && [string match *plain $session]} continue
    if {$inside && [string match model* $session]} continue
    dict lappend constraints $session $line
  }
}
if {![llength [lsearch -all -regexp [dict get $constraints model_plain] {^set_input_delay\s}]]} {
  fail "no input delay in $views/skien_srr_func.sdc"
}
dict for {session lines} $constraints {
  write_file $work/$session.sdc [join $lines \n]\n
}

# a top with the block alone, every port wired through
set ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} \
    [read_file $views/skien_srr.v]] {
  lappend ports $direction [string trim $range] $name
}
if {[llength $ports] == 0} {
  fail "no port declarations in $views/skien_srr.v"
}
set wrapper "module skien_srr_top ([join [lmap {direction range name} $ports {set name}] {, }]);\n"
foreach {direction range name} $ports {
  append wrapper "  $direction $range $name;\n"
}
append wrapper "  skien_srr block ([join [lmap {direction range name} $ports {format ".%s(%s)" $name $name}] {, }]);\n"
append wrapper "endmodule\n"
write_file $work/wrapper.v $wrapper

# sessions
proc run_session {corner session} {
  global views work here
  set kind [lindex [split $session _] 0]
  set log $work/${session}_$corner.log
  set result $work/${session}_$corner.txt
  file delete $result
  set environment [list VIEWS_CORNER=$corner VIEWS_MODE=func VIEWS_SDC=$work/$session.sdc VIEWS_PORTS=$result]
  if {$kind eq "flat"} {
    lappend environment VIEWS_NETLIST=$views/skien_srr.v VIEWS_SPEF=$views/skien_srr.spef
    set command [list sta -no_splash -exit -threads 2 $here/sta_flat.tcl]
  } else {
    lappend environment VIEWS_LEF=$views/skien_srr.lef VIEWS_MODEL=$views/skien_srr_$corner.lib VIEWS_WRAPPER=$work/wrapper.v
    set command [list openroad -exit -no_splash -threads 2 $here/sta_model.tcl]
  }
  if {[catch {exec env {*}$environment timeout 1800 {*}$command > $log 2>@1}] || ![file exists $result]} {
    fail "the $session session at $corner ended without port slacks (log $log)"
  }
  if {$kind eq "model" && [regexp -line {^\[(WARNING|ERROR) [A-Z]+-\d+\].*} [read_file $log] message]} {
    fail "the $session session at $corner: $message (log $log)"
  }
  set slacks [dict create]
  foreach line [split [string trim [read_file $result]] \n] {
    dict set slacks [lindex $line 0] [lrange $line 1 3]
  }
  return $slacks
}

# model slack less netlist slack for each timed port, by direction and check
proc compare {corner model flat kinds} {
  global misses
  set differences [dict create]
  dict for {name values} $model {
    if {![dict exists $flat $name]} {
      fail "port $name of the $corner model is no port of the netlist"
    }
    lassign $values direction setup hold
    foreach kind {setup hold} value [list $setup $hold] expected [lrange [dict get $flat $name] 1 2] {
      if {"$direction $kind" ni $kinds} continue
      if {$value eq "-" && $expected eq "-"} continue
      if {$value eq "-" || $expected eq "-"} {
        lappend misses "$corner $name $kind: model $value, netlist $expected"
        continue
      }
      dict lappend differences "$direction $kind" [expr {$value - $expected}]
    }
  }
  if {[dict size $model] != [dict size $flat]} {
    fail "the $corner model has [dict size $model] ports and the netlist [dict size $flat]"
  }
  return $differences
}

# The model holds one clock-to-output delay, the latest, so its output hold is not judged.
set judged {{input setup} {input hold} {output setup}}
set all [concat $judged {{output hold}}]
set misses {}
set figures {}
lappend details "" [format "%-6s %-14s %6s %20s %20s  %s" corner check ports "model less netlist" "with derates" result]
foreach corner $corners {
  set plain [compare $corner [run_session $corner model_plain] [run_session $corner flat_plain] $all]
  set derated [compare $corner [run_session $corner model_derated] [run_session $corner flat_derated] $all]
  foreach kind $all {
    if {![dict exists $plain $kind]} {
      fail "no port of the $corner model has $kind timing"
    }
    set values [dict get $plain $kind]
    set range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set derated_values [dict get $derated $kind]
    set derated_range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$derated_values] [tcl::mathfunc::max {*}$derated_values]]
    set result "not judged"
    if {$kind in $judged} {
      set off [lmap value $values {expr {abs($value) > $tolerance ? $value : [continue]}}]
      set result [expr {[llength $off] ? "fail ([llength $off])" : "pass"}]
      if {[llength $off]} {
        lappend misses "$corner $kind: [llength $off] ports off by more than $tolerance ps"
      }
    }
    lappend details [format "%-6s %-14s %6d %20s %20s  %s" $corner $kind [llength $values] $range $derated_range $result]
  }
}
lappend details "" "slacks in ps at every port that a path reaches, clock sources and set_max_delay ends aside"
lappend details "judged without derates, within $tolerance ps, since the model's arcs hold none"
lappend details "with derates: the block's SDC derates in both sessions, as the chip top and flat timing read them"
if {[llength $misses]} {
  lappend details "" "misses:" {*}[lrange $misses 0 19]
  finish 1 "views-model FAIL: [llength $misses] misses of the [join $corners {, }] models against the netlist ($report)"
}
finish 0 "views-model PASS: the [join $corners {, }] models give the netlist's port slacks within $tolerance ps ($report)"
