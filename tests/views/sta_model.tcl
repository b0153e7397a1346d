source flow/views_setup.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# the block as the chip top places it, from its abstract and its timing model alone
read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
read_lef [require_file $::env(VIEWS_LEF)]
read_liberty [require_file $::env(VIEWS_MODEL)]
read_verilog [require_file $::env(VIEWS_WRAPPER)]
link_design skien_srr_top
read_sdc [require_file $::env(VIEWS_SDC)]

source [file join [file dirname [info script]] ports.tcl]
write_port_slacks $::env(VIEWS_PORTS)
puts "model ports written"
