# the flow reads a copy of this file from its results folder, so the shared parts may lie under the project's root
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.tcl]]} {
  set constraints constraints
}

set clk_period 1176
source [file join $constraints clocks.tcl]

# At-speed capture with the reset synchronizers bypassed to their ports and the scan multiplexers on
# their functional inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.tcl]

set apb_with_core 0
source [file join $constraints crossings.tcl]
