# Trial 3 of the grade's placement, a study (runs/r13_speed_grade.rst, make r13-trial3): the grade's
# flow SDC with the six capture registers at the end of the carry chain from
# u_resolver.owner_boundary[3] clocked 22 ps late. The ECO's capture-clock buffers
# (flow/g950_skew.tcl) later delay exactly these registers, and on run 13's routed database they
# raised the chain's worst setup at SS from -3.1 to +19.4 ps. Clocks are ideal at placement, where a
# pin's latency holds, so the placement repair reads the chain as the routed design will have it.
# No stage of a release reads this file.
source [file join [file dirname [file normalize [info script]]] flow.sdc]

# the six capture registers that the ECO delays, 22 ps: the lift of the worst of them
set capture_pins [get_pins [list \
  {u_splitter.record_runs[4]$_DFFE_PP_/CLK} {u_splitter.record_runs[5]$_DFFE_PP_/CLK} \
  {u_splitter.record_runs[6]$_DFFE_PP_/CLK} {u_splitter.r5_remaining[4]$_DFFE_PP_/CLK} \
  {u_splitter.r5_remaining[5]$_DFFE_PP_/CLK} {u_splitter.r5_remaining[6]$_DFFE_PP_/CLK}]]
if {[llength $capture_pins] != 6} {
  error "trial3.sdc: [llength $capture_pins] of the six capture clock pins found"
}
set_clock_latency 22 $capture_pins
