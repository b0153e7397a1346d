source flow/setup.tcl
load_stage $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SLACK_SPEF)

set stream [open $::env(SLACK_OUT) w]
foreach {check corner} {max ss min ff} {
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $stream [format "%s %s %s %.1f" $check $corner [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  }
}
close $stream
