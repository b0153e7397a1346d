source [file join [file dirname [info script]] libraries.tcl]

# OpenSTA passes no rising edge through the platform's clock gate while its ENA or SE is held at 1,
# which leaves every gated register untimed in shift. The views read copies of the SEQ sets without
# the gate's arc conditions, which mk/views.mk writes to VIEWS_LIBERTY.
# The flow's own list is read, with read_liberty wrapped so that each SEQ set comes from that folder;
# the list stays in one place and the flow's stages keep their inputs.
proc read_view_libraries {corners} {
  set folder $::env(VIEWS_LIBERTY)
  if {![file isdirectory $folder]} {
    error "missing folder $folder"
  }
  rename read_liberty platform_read_liberty
  proc read_liberty {args} {
    set path [lindex $args end]
    if {[string match *_SEQ_* [file tail $path]]} {
      set path [file join $::env(VIEWS_LIBERTY) [file tail $path]]
      if {![file isfile $path]} {
        error "missing $path"
      }
    }
    platform_read_liberty {*}[lrange $args 0 end-1] $path
  }
  try {
    read_libraries $corners
  } finally {
    rename read_liberty {}
    rename platform_read_liberty read_liberty
  }
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

# worst slacks and setup tns in ps, over every corner loaded
proc slack_summary {} {
  format "setup %.3f hold %.3f tns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}
