# Limits of the grade's routed database, read by its threshold-swap stages (flow/g950_hold_swap.tcl,
# flow/g950_leakage.tcl). all_violations reads the globals limits ({check reason ...}) and corners.

# text of a report
# with_output_to_variable evaluates its command in a scope of its own and swallows its errors, so a
# report that names a local variable would read as empty.
proc report_text {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# pins over a limit
# report_check_types gives each pin over its limit at one corner, on one net or on the whole block
# without -net; a line that is not read stops the stage.
proc limit_violations {check corner {net ""}} {
  set options [list -$check -violators -corner $corner -max_count 1000000 -no_line_splits]
  if {$net ne ""} {
    lappend options -net $net
  }
  set text [report_text {report_check_types {*}$options}]
  set pins {}
  foreach line [split $text \n] {
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin limit value]} {
      error "unread line of report_check_types: $line"
    }
    lappend pins [list $pin $value $limit]
  }
  return $pins
}

proc all_violations {} {
  global limits corners
  set found [dict create]
  foreach {check reason} $limits {
    foreach corner $corners {
      foreach violation [limit_violations $check $corner] {
        lassign $violation pin value limit
        dict set found "$reason $corner $pin" $value
      }
    }
  }
  return $found
}
