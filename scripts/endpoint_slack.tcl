source flow/setup.tcl
load_stage $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SLACK_SPEF)

# the worst endpoints of each path group, or the endpoints that another database's list names
set stream [open $::env(SLACK_OUT) w]
if {[info exists ::env(SLACK_ENDPOINTS)]} {
  set channel [open $::env(SLACK_ENDPOINTS)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line check corner name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "no pin $name in $::env(SLACK_DB)"
    }
    set paths [find_timing_paths -path_delay $check -corner $corner -to $pin]
    if {[llength $paths] == 0} {
      error "no $check path to $name"
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]
    puts $stream [format "%s %s %s %.1f" $check $corner $name [expr {$slack * 1e12}]]
  }
  close $channel
} else {
  foreach {check corner} {max ss min ff} {
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 400 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $stream [format "%s %s %s %.1f" $check $corner [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    }
  }
}
close $stream
