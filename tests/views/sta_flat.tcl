source flow/views_setup.tcl
set corner $::env(VIEWS_CORNER)
read_view_libraries $corner

read_verilog [require_file $::env(VIEWS_NETLIST)]
link_design skien_srr
read_spef [require_file $::env(VIEWS_SPEF)]
read_sdc [require_file $::env(VIEWS_SDC)]

puts "slack $::env(VIEWS_MODE) $corner [slack_summary]"

if {[info exists ::env(VIEWS_PORTS)]} {
  source [file join [file dirname [info script]] ports.tcl]
  write_port_slacks $::env(VIEWS_PORTS)
}
