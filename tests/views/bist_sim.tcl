# usage: tclsh tests/views/bist_sim.tcl NETLIST DESIGN_JSON WORK REPORT

lassign $argv netlist design work report
set here [file dirname [info script]]
set root [file normalize [file join $here .. ..]]
set started [clock seconds]
set tests {bist_apb apb bist_tap tap}
set all_macros 3ff
set details [list "netlist $netlist"]

proc finish {status line} {
  global report started details
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream "BIST through APB and the TAP on the netlist"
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
  finish 1 "views-bist FAIL: $reason"
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

foreach tool {verilator yosys jq} {
  if {[catch {exec which $tool}]} {
    fail "$tool not installed"
  }
}
set models [lsort [glob -nocomplain $root/model/*.v]]
if {[llength $models] != 3} {
  fail "expected the three macro models in model/, found [llength $models]"
}
set clock_gate $root/tests/unit/ICGx1_ASAP7_75t_R.sv
foreach file [list $netlist $design $clock_gate $here/bist_monitor.sv $root/flow/libraries.tcl] {
  if {![file readable $file]} {
    fail "$file missing"
  }
}
if {[catch {
  set bench_top [exec jq -r .bench.top $design]
  set bench_files [exec jq -r {.bench.files[]} $design]
  set sources [exec jq -r {.files[]} $design]
  set period_ns [exec jq -r {.clocks[0].period_ns} $design]
} message]} {
  fail "$design: $message"
}

# packages that the bench imports; the netlist stands for the rest of the RTL
set packages [lmap file $sources {
  if {![regexp -line {^\s*package\s+\w+\s*;} [read_file $file]]} continue
  set file
}]

# cell models
# The cells' functions come from the same Liberty sets that timing reads, at TT, through flow/libraries.tcl.
# Yosys leaves out the clock gate, whose statetable it cannot read, and the unit testbenches' model
# of it stands in.
set cell_libraries {}
proc define_corners {args} {}
proc suppress_msg {args} {}
proc read_liberty {corner_option corner path} {
  global cell_libraries macro_masters
  if {[file rootname [file tail $path]] ni $macro_masters} {
    lappend cell_libraries $path
  }
}
source $root/flow/libraries.tcl
read_libraries tt
file mkdir $work
set script [join [lmap library $cell_libraries {format "read_liberty -ignore_miss_func %s" $library}] \n]
append script "\nwrite_verilog -noattr $work/cells.v\n"
set stream [open $work/cells.ys w]
puts $stream $script
close $stream
if {[catch {exec yosys -q -l $work/cells.log -s $work/cells.ys} message]} {
  fail "yosys cell models: [lindex [split $message \n] 0] (log $work/cells.log)"
}

# build
set build [list verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module $bench_top --prefix Vbench -Mdir $work/obj \
  {*}$packages {*}$models $clock_gate $work/cells.v $netlist {*}$bench_files $here/bist_monitor.sv]
if {[catch {exec {*}$build > $work/build.log 2>@1}]} {
  fail "verilator build failed (log $work/build.log)"
}

# runs
# Each run starts from random register and memory contents, as sign-off's gate simulations do.
lappend details "simulator [exec verilator --version]" "" \
  [format "%-9s %-6s %10s %12s %14s %8s  %s" run result "bist runs" "all ten" "failing bits" cycles monitor]
set failed 0
foreach {test side} $tests {
  set log $work/$test.log
  set status [catch {exec timeout 900 $work/obj/Vbench +test=$test +period_ns=$period_ns \
    +verilator+rand+reset+2 +verilator+seed+1 > $log 2>@1}]
  set lines [split [string trim [read_file $log]] \n]
  set bench_lines [lsearch -all -inline -not -regexp $lines {^(- |monitor )}]
  set passed [expr {!$status && [lindex $bench_lines end] eq "BENCH PASS" && [lsearch -regexp $lines {BENCH FAIL}] < 0}]

  set runs 0
  set complete 0
  set wrong {}
  foreach line [lsearch -all -inline -regexp $lines "^monitor $side done "] {
    if {![regexp {mask (\w+) pass (\w+) ignored \d from_tap (\d)} $line -> mask pass from_tap]} {
      fail "$test: unreadable monitor line: $line"
    }
    incr runs
    if {$mask ne $pass} {
      lappend wrong [format %03x [expr {0x$mask & ~0x$pass}]]
    }
    if {$mask eq $all_macros && $pass eq $all_macros && $from_tap == ($side eq "tap")} {
      incr complete
    }
  }
  set cycles [expr {[regexp -line {^FIGURE bist_cycles (\d+)} [join $lines \n] -> value] ? $value : "-"}]
  set reads [expr {[regexp -line {^monitor apb status reads (\d+) tap bist captures (\d+)} [join $lines \n] -> apb tap] ? \
    "$apb reads, $tap captures" : "no summary"}]
  set ok [expr {$passed && $complete > 0 && ![llength $wrong]}]
  if {!$ok} {
    incr failed
  }
  lappend details [format "%-9s %-6s %10d %12d %14s %8s  %s" $test [expr {$ok ? "pass" : "fail"}] $runs $complete \
    [expr {[llength $wrong] ? [join [lsort -unique $wrong] ,] : $passed ? "none" : "-"}] $cycles $reads]
  if {!$passed} {
    lappend details "  $test: the bench did not end in BENCH PASS: [lindex $bench_lines end] (log $log)"
  }
}
lappend details "" "bist runs: finished runs read through the run's own side (BIST_STATUS over APB, the BIST data register through the TAP)"
lappend details "all ten: runs of mask $all_macros that read pass $all_macros and were started from that side"
lappend details "failing bits: macros in a run's mask whose pass bit read 0, - where the bench stopped first"

if {$failed} {
  finish 1 "views-bist FAIL: $failed of [expr {[llength $tests] / 2}] runs did not see all ten macros pass ($report)"
}
finish 0 "views-bist PASS: all ten macros pass BIST started and read through APB and through the TAP ($report)"
