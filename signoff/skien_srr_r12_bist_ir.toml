include = ["signoff/skien_srr.limits.toml", "signoff/skien_srr.bumps.toml"]
name = "skien_srr_r12-bist_ir"
design = "eco/design.json"
patience = 3

# the routed level to judge: signoff run ... -D pd=build/pd05c for an older run's database
[vars]
pd = "build/r12/pd"

[files]
synth = "build/r12/pd/1_synth.v"
odb = "$pd/6_final.odb"
gds = "$pd/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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
# (5,376 cycles). The bench prints no time for it, so make ir-bist-window measures it on the RTL
# and must still print these bounds after a change to the bench or the engine.
workload = "test=bist_apb"
from_ns = 4174
to_ns = 10496

# Each macro counts at the greater of its Liberty power and the specification's 2.5 mW at full rate.
# Liberty gives each single-port macro 2.44 to 2.48 mW and the two-port context memory 4.71 mW in the
# march (run 05c), so the single-port macros get the difference on top of their Liberty power.
macro_mw.fakeram_256x128 = 0.06
macro_mw.fakeram7_256x32 = 0.06
