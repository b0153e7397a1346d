# registers whose next state differs in 1.1, as the synthesized netlist names them
# new registers hang on the clock leaf of the sibling named after them, an ungated flop of their own clock

# the clk side of bit 3 is decoded from cpl_ready at the completion port on the east edge, whose
# 640 ps input budget leaves no time to cross the die, so it sits beside the completion's valid flop
u_regfile.event_request[3]$_SDFF_PP0_ new u_scoreboard.cpl_valid$_SDFF_PP0_
u_regfile.event_pending[3]$_SDFF_PP0_ new u_scoreboard.cpl_valid$_SDFF_PP0_

# the rest of bit 3 and its crossing, beside their siblings of bits 2:0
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
