# core and apb
if {!$apb_with_core} {
  # The register file crosses to the core through two-flop synchronizers and a request and acknowledge
  # handshake whose data are held stable. Each crossing is bounded to one core period, so that held data
  # settle before the synchronized request is seen, and hold is not checked between unrelated edges.
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $clk_period
  set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $clk_period
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
}

# core and tap
# The tap starts bist and reads its results through the same synchronizers and handshake, bounded to
# one core period for the same reason, with hold not checked between unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

# asynchronous resets
# rst_n and apb_presetn enter two-flop synchronizers on both edges, and jtag_trst_n clears the tap directly
# while jtag_tms is high. None is clocked at its port, so each is bounded to one period of its own clock
# and hold is not checked. In test mode the tester holds them steady through capture.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 10000
set_false_path -hold -from [get_ports apb_presetn]
set_max_delay -ignore_clock_latency -from [get_ports jtag_trst_n] 40000
set_false_path -hold -from [get_ports jtag_trst_n]
