set clk_period 1176
source [file join [file dirname [info script]] clocks.tcl]

# scan_en and scan_mode stay free here, so that placement and repair time the shift and bypass paths too
source [file join [file dirname [info script]] ports.tcl]

set apb_with_core 0
source [file join [file dirname [info script]] crossings.tcl]
