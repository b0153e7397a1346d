# worst slack of setup at SS and of hold at FF and SS, which the ECO stages compare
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
