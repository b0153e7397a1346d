# registers whose next state differs in 1.1, as the synthesized netlist names them
# new registers hang on the clock leaf of the sibling named after them

# IRQ_STATUS bit 3 and its crossing from clk
u_regfile.event_request[3]$_SDFF_PP0_ new u_regfile.event_request[2]$_SDFF_PP0_
u_regfile.event_pending[3]$_SDFF_PP0_ new u_regfile.event_pending[2]$_SDFF_PP0_
u_regfile.u_event_sync.stage_first[3]$_DFF_P_ new u_regfile.u_event_sync.stage_first[2]$_DFF_P_
u_regfile.u_event_sync.data_out[3]$_DFF_P_ new u_regfile.u_event_sync.data_out[2]$_DFF_P_
u_regfile.event_acknowledge[3]$_DFF_P_ new u_regfile.event_acknowledge[2]$_DFF_P_
u_regfile.u_event_acknowledge_sync.stage_first[3]$_DFF_P_ new u_regfile.u_event_acknowledge_sync.stage_first[2]$_DFF_P_
u_regfile.u_event_acknowledge_sync.data_out[3]$_DFF_P_ new u_regfile.u_event_acknowledge_sync.data_out[2]$_DFF_P_
u_regfile.irq_status[3]$_SDFF_PP0_ new u_regfile.irq_status[2]$_SDFF_PP0_
u_regfile.irq_enable[3]$_SDFFE_PP0P_ new u_regfile.irq_enable[2]$_SDFFE_PP0P_

# interrupt output and reads of IRQ_STATUS, IRQ_ENABLE and ID
u_regfile.apb_irq$_SDFF_PP0_ changed
u_regfile.apb_prdata[0]$_SDFF_PP0_ changed
u_regfile.apb_prdata[3]$_SDFF_PP0_ changed

# IDCODE version field
u_tap.data_shift[28]$_DFFE_PN0P_ changed
u_tap.data_shift[29]$_DFFE_PN0P_ changed
