include = ["signoff/skien_srr_950.limits.toml", "signoff/skien_srr.bumps.toml"]
name = "skien_srr_r15-bist_ir"
design = "eco/rev12/design.json"
patience = 3

# the routed level to judge: signoff run ... -D pd=build/pd05c for an older run's database
[vars]
pd = "build/r15/pd"

[files]
synth = "build/r15/place/1_synth.v"
odb = "$pd/7_final.odb"
gds = "$pd/7_final.gds"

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

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the scan ports stand unconnected in the RTL"

[power]
mode = "bist"

# The window is the first march of the bist_apb run, on all ten memories from an idle block
# (5,376 cycles). The bench prints no time for it, so make ir-bist-window measures it on the RTL at the
# grade's period and must still print these bounds after a change to the bench or the engine. The
# bench runs clk at the design file's 1.176 ns unless told otherwise, and the first +period_ns is read.
workload = "test=bist_apb +period_ns=1.052"
from_ns = 4021
to_ns = 9677

# Each macro counts at the greater of its Liberty power and the specification's 2.5 mW at full rate
# at 850 MHz, 2.79 mW at 950 MHz. Liberty gave each single-port macro 2.45 to 2.48 mW in the march of
# run 11 at 1.176 ns, all but its 0.129 mW of leakage at the clock's rate, so 2.73 to 2.75 mW at
# 1.052 ns. The single-port macros get the workload's 0.09 mW on top, and count at least 2.81 mW.
macro_mw.fakeram_256x128 = 0.09
macro_mw.fakeram7_256x32 = 0.09
