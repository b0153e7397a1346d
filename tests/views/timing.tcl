# usage: tclsh tests/views/timing.tcl VIEWS_DIR SIGNOFF_REPORT DATABASE WORK REPORT MODES CORNERS TOLERANCE_PS

lassign $argv views signoff_report database work report modes corners tolerance
set here [file dirname [info script]]
set started [clock seconds]
set details [list "views $views" "sign-off report $signoff_report" "database $database"]

proc finish {status line} {
  global report started details
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream "timing of the views against sign-off"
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
  finish 1 "views-timing FAIL: $reason"
}

if {![string is double -strict $tolerance]} {
  fail "no tolerance in ps given"
}
set files [list $views/skien_srr.v $views/skien_srr.spef $signoff_report $database $here/sta_flat.tcl]
foreach mode $modes {
  lappend files $views/skien_srr_$mode.sdc
}
foreach file $files {
  if {![file readable $file]} {
    fail "$file missing"
  }
}
if {[catch {exec which sta sha256sum}] || [catch {package require json}]} {
  fail "sta, sha256sum or Tcl's json package not installed"
}

# sign-off figures of the same database
set stream [open $signoff_report]
if {[catch {json::json2dict [read $stream]} signoff]} {
  close $stream
  fail "$signoff_report does not read as JSON"
}
close $stream
if {![dict exists $signoff inputs] || ![dict exists $signoff figures]} {
  fail "$signoff_report has no inputs or figures"
}
set digest [lindex [exec sha256sum $database] 0]
set same 0
dict for {path input_digest} [dict get $signoff inputs] {
  if {[string match *.odb $path] && $input_digest eq $digest} {
    set same 1
  }
}
if {!$same} {
  fail "$signoff_report was made from another database than $database"
}
set figures [dict get $signoff figures]

# one session per mode and corner
file mkdir $work
lappend details "" [format "%-8s %-6s %10s %10s %10s %10s  %s" mode corner "setup" "sign-off" "hold" "sign-off" result] \
  [format "%-8s %-6s %10s %10s %10s %10s" "" "" "ps" "ps" "ps" "ps"]
set failed 0
set sessions 0
foreach mode $modes {
  foreach corner $corners {
    set log $work/${mode}_$corner.log
    set status [catch {exec env VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_NETLIST=$views/skien_srr.v \
      VIEWS_SPEF=$views/skien_srr.spef VIEWS_SDC=$views/skien_srr_$mode.sdc \
      timeout 1200 sta -no_splash -exit -threads 2 $here/sta_flat.tcl > $log 2>@1}]
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {$status || ![regexp -line "^slack $mode $corner setup (\\S+) hold (\\S+) tns (\\S+)$" $text -> setup hold tns]} {
      fail "the $mode session at $corner ended without slacks (log $log)"
    }
    set key [string toupper $corner]
    if {![dict exists $figures setup_slack_${mode}_${key}_ns] || ![dict exists $figures hold_slack_${mode}_${key}_ns]} {
      fail "$signoff_report has no setup and hold figures for $mode at $key"
    }
    set signoff_setup [expr {1000.0 * [dict get $figures setup_slack_${mode}_${key}_ns]}]
    set signoff_hold [expr {1000.0 * [dict get $figures hold_slack_${mode}_${key}_ns]}]
    set ok [expr {abs($setup - $signoff_setup) <= $tolerance && abs($hold - $signoff_hold) <= $tolerance}]
    if {!$ok} {
      incr failed
    }
    incr sessions
    lappend details [format "%-8s %-6s %10.3f %10.3f %10.3f %10.3f  %s" $mode $corner $setup $signoff_setup \
      $hold $signoff_hold [expr {$ok ? "pass" : "fail"}]]
  }
}
lappend details "" "each session reads the cell libraries of its corner (the SEQ sets without the clock gate's arc conditions), the netlist, the SPEF and the mode's SDC, and nothing else"
lappend details "a slack passes within $tolerance ps of sign-off's"

if {$failed} {
  finish 1 "views-timing FAIL: $failed of $sessions sessions off sign-off's slacks by more than $tolerance ps ($report)"
}
finish 0 "views-timing PASS: $sessions sessions of [llength $modes] modes and [llength $corners] corners within $tolerance ps of sign-off's setup and hold ($report)"
