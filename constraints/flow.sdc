# the flow reads a copy of this file from its results folder, so the shared parts may lie under the project's root
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.tcl]]} {
  set constraints constraints
}

set clk_period 1176
source [file join $constraints clocks.tcl]

# scan_en and scan_mode stay free here, so that placement and repair time the shift and bypass paths too
source [file join $constraints ports.tcl]

set apb_with_core 0
source [file join $constraints crossings.tcl]
