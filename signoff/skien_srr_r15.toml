include = ["signoff/skien_srr_950.limits.toml", "signoff/skien_srr.bumps.toml"]
design = "eco/rev12/design.json"
# release 1.5: revision 1.2 at 950 MHz by release 1.3's flow, on release 1.0's floorplan, pins, power grid
# and bump map; about 61,000 placed cells and ten macros, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/r15/place/1_synth.v"
odb = "build/r15/pd/7_final.odb"
gds = "build/r15/pd/7_final.gds"

# Hold at FF keeps release 1.2's +12 ps for flat chip timing, and setup keeps +10 ps. Power may reach
# 54.0 mW, release 1.2's 44.54 mW scaled to 950 MHz (49.8 mW) and the room for faster flavours and sizes.
[[goal]]
figure = "hold_slack_ns"
min = 0.012

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 54.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/g950/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g950/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/g950/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/g950/bist.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func", "bist"]
reason = "each enters its own domain's srr_reset_sync, a two-flop synchronizer that takes both edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers to their ports, and the tester holds the resets steady through shift and capture"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "clears the tap flops directly; jtag_tms is high while it rises, so the controller stays in Test-Logic-Reset whichever edge sees the release"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*.stage_first*"]
reason = "every single bit that crosses (handshake requests and acknowledges, interrupt events, bist status) enters an srr_sync, whose first stage is stage_first"

[[crossing]]
scheme = "qualified"
from = ["*mask_hold*", "*request_index*", "*request_write*", "*request_data*", "*read_data*"]
reason = "handshake data, held stable from before the request until the acknowledge, and sampled only when the synchronized request or acknowledge arrives"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the scan ports stand unconnected in the RTL"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a DLLx1 lockup latch sits wherever a chain passes between clk and apb_pclk or between skew groups"

[power]
mode = "func"
# The bench runs clk at the design file's 1.176 ns unless it is told otherwise, and the power check
# holds the workload to the mode's period. The first +period_ns on the command line is the one read.
workload = "test=workload +period_ns=1.052"

# Each macro counts at the greater of its Liberty power and the specification's 2.5 mW at full rate
# at 850 MHz, which is 2.79 mW at 950 MHz. Liberty gives a single-port macro 2.69 pJ on its clock pin
# each cycle, 0.129 mW of leakage and 0.023 to 0.044 mW on its outputs, 2.44 to 2.46 mW in release
# 1.2's workload at 1.176 ns (run 11). All but the leakage follow the bench's clock, so at 1.052 ns
# the lowest, the tag memory, gives 2.557 + 0.129 + 0.025 = 2.71 mW (as on run 11's database with the
# grade's SDCs), and 0.09 mW more brings every single-port macro to 2.80 mW. The two-port context
# memory has two clock pins and gives 5.24 mW.
macro_mw.fakeram_256x128 = 0.09
macro_mw.fakeram7_256x32 = 0.09

[[allow]]
what = "constant_output"
names = [
  "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]", "punt_data[113]",
  "punt_data[114]", "punt_data[115]", "punt_data[116]", "punt_data[117]", "punt_data[118]", "punt_data[119]", "punt_data[120]", "punt_data[121]",
  "punt_data[122]", "punt_data[123]", "punt_data[124]", "punt_data[125]", "punt_data[126]", "punt_data[127]", "sub_data[123]", "sub_data[124]",
  "sub_data[125]", "sub_data[126]", "sub_data[127]",
]
reason = "reserved fields of the completion, punt and sub-read words, driven as zero as the interface states"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]",
  "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]",
  "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]",
  "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]", "subcpl_data[6]", "subcpl_data[7]", "subcpl_data[8]", "subcpl_data[9]",
  "subcpl_data[10]", "subcpl_data[11]", "subcpl_data[13]", "subcpl_data[14]", "subcpl_data[15]", "subcpl_data[16]", "subcpl_data[17]", "subcpl_data[18]",
  "subcpl_data[19]", "subcpl_data[20]", "subcpl_data[21]", "subcpl_data[22]", "subcpl_data[23]", "subcpl_data[24]", "subcpl_data[25]", "subcpl_data[26]",
  "subcpl_data[27]", "subcpl_data[28]", "subcpl_data[29]", "subcpl_data[30]", "subcpl_data[31]",
]
reason = "reserved fields of the command and sub-read completion words and the unused APB write bits, ignored as the interface states"
