set clk_period 1176
source [file join [file dirname [info script]] clocks.tcl]

# scan is held off and the bist engine is idle
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]

set apb_with_core 0
source [file join [file dirname [info script]] crossings.tcl]
