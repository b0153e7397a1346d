# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl

# west edge, command fill and punt
set core [at_mean_arrival clk]
set west_inputs [get_ports {cmd_valid cmd_data* fill_valid fill_data* punt_ready}]
set west_outputs [get_ports {cmd_ready fill_ready punt_valid punt_data*}]
set_input_delay {*}$core -max 470 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 470 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east edge, sub-reads and completions
set east_inputs [get_ports {sub_ready subcpl_valid subcpl_data* cpl_ready}]
set east_outputs [get_ports {sub_valid sub_data* subcpl_ready cpl_valid cpl_data*}]
set_input_delay {*}$core -max 640 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 640 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# south edge, scan on the core clock
set scan_budget [expr {ceil(0.45 * $clk_period)}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# south edge, apb
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# south edge, tap
set tap [at_mean_arrival jtag_tck]
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set tap_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_input_delay {*}$tap -max 18000 $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -max 18000 $tap_outputs
set_output_delay {*}$tap -min 0 $tap_outputs
