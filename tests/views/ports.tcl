# worst setup and hold slack in ps of the paths from each input and to each output, or - for none
# Clock sources are left out, and so are paths that end on a set_max_delay, whose -ignore_clock_latency
# a timing model cannot carry.
proc write_port_slacks {path} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }

  set stream [open $path w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_sources} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set worst "-"
      foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_path_delay]} continue
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "-" ? "-" : [format %.3f $worst]}]
    }
    puts $stream [join [list $name $direction {*}$slacks]]
  }
  close $stream
}
