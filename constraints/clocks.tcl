# core, apb and tap clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name jtag_tck -period 40000 [get_ports jtag_tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory models are characterized at the typical corner alone, so they carry twice the derate
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
