# Skien-SRR

Skien-SRR is the snapshot-chain read resolver of a block-storage DPU. It takes 128-bit read commands for virtual disks built as chains of up to eight snapshot layers, looks up each command's 256 KiB window in an on-chip table, picks for every 4 KiB sector the newest layer that holds it, and sends each run of equal owner to the storage backend as a sub-read with its physical address. Read completions leave in command order, and misses are punted to firmware, which refills the table. The block is one flat level in ASAP7 at 850 MHz, with ten SRAM macros, full scan, BIST and an IEEE 1149.1 TAP.

![placed layout](runs/skien_srr_placed.png)

The picture is the placed and stitched design of run 03 (243 x 162 um): the macro row along the north edge, the keep-out at the north-east corner and the context memory below it.

## Status

The RTL, the testbench, the protocol models, the constraints for the four modes and the flow through global placement and scan stitching are in place. The design is not signed off: clock tree, routing, GDS and the full `signoff` run have not been done yet, so no SIGNOFF PASS exists. The figures below name the run that gave them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, placed, ideal clocks | 1.176 ns | WNS +15.8 ps, TNS 0 | run 03, commit 7be592f |
| hold at FF, placed, ideal clocks | no violation | +5.0 ps | run 03 |
| command rate, sustained workload | at least 0.98 | 1.000 | bench `+test=workload` |
| sub-read rate, sustained workload | at least 0.98 | 1.000 | bench `+test=workload` |
| sub-read rate, 17 to 64 runs a command | at least 0.98 | 1.000 | bench `+test=split` |
| first sub-read after its command | at most 8 cycles | 7 cycles | bench `+test=latency` |
| BIST of all ten macros | under 20,000 cycles | 5,451 (APB), 6,939 (TAP) | bench `+test=bist_apb`, `+test=bist_tap` |
| placed cells | about 50,000 | 49,175 (53,131 instances less 3,956 taps) | run 03 |
| utilization of the core less the keep-out | 54% | 51.0% after placement, before tree and repair | run 03 |
| SLVT share of cells | at most 28% | 8.1% after synthesis | run 01 |
| scan chains | 16, lengths within 2% | 16 chains of 512 to 513 flops (0.19%), 5 lockup latches | run 03 |
| RTL line and branch coverage | at least 90% | passes | `signoff --only coverage` on 7be592f |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | `signoff --only mutants` on 6c1ae7a |
| static IR drop | 3% per rail at 1.25 times the load | not run | |
| every mode at SS and FF, routed | closed | not run | |

Figures of macro paths rest on the typical-only SRAM views and are estimates. The records are in `runs/`.

## Known gaps

- Three drawn mutants survive the bench. Context 41's allocation bit left set at retire changes no output, because a retired context's count is zero and its next allocation sets the bit again. An inverted clock on one counter's clock gate shifts the count by half a cycle, which an APB snapshot cannot see. A checkerboard background stuck on for the context memory passes on a fault-free model. A fourth, a BIST enable stuck at 1 on bitmap 3, survives among the control mutants.
- The sign-off limits hold static IR drop to 3% at the workload's own power, while the requirement sets 3% at 1.25 times the worse load. The project's own IR check at 1.25 times is not written yet.
- No gate-level, scan shift or four-state simulation has run yet, and the chains have been traced only structurally.
- The macro Liberty views are typical-only and are read for both corners, so FF hold at the macro pins is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, top `skien_srr` |
| `model/` | simulation models of the three macro types, Murphi protocol models |
| `tb/` | top-level testbench and reference model |
| `tests/unit/` | unit testbenches of the RTL units |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist` and for the flow |
| `flow/` | synthesis settings and the Tcl stages: floorplan, pins, power grid, scan swap, placement, scan stitching |
| `scripts/` | the floorplan and scan checker, the picture script |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table and records |

## Running

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `jq`, and `rumur` for the protocol models. `build/` holds every output and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through placement and stitching, `signoff run --early` on the stitched database, and the floorplan and scan checker |
| `make synth`, `make place`, `make stitch` | the flow stages, each redone only when its inputs' content changes |
| `make model` | both Murphi models (outside CI) |
| `tests/unit/run.sh`, `tests/unit/run_core.sh`, `tests/unit/run_splitter.sh` | unit testbenches |
| `make picture` | the small layout picture in `runs/` (needs Python with Pillow) |

`make signoff`, the hand-off views (`make views`) and the routed stages are not written yet.
