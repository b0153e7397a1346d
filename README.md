# Skien-SRR

Skien-SRR is the snapshot-chain read resolver of a block-storage DPU. It takes 128-bit read commands for virtual disks built as chains of up to eight snapshot layers, looks up each command's 256 KiB window in an on-chip table, picks for every 4 KiB sector the newest layer that holds it, and sends each run of equal owner to the storage backend as a sub-read with its physical address. Read completions leave in command order, and misses are punted to firmware, which refills the table. The block is one flat level in ASAP7 at 850 MHz, with ten SRAM macros, full scan, BIST and an IEEE 1149.1 TAP.

![routed layout](runs/skien_srr_routed.png)

The picture is the routed design of run 06b (241.38 x 160.92 um): the macro row along the north edge, the keep-out at the north-east corner and the context memory below it.

## Status

The RTL is frozen (see below). The design is not signed off, for one register's clock slew. Run 06b rebuilt the level on the outline that the specification fixes at RTL freeze (241.38 x 160.92 um) and passed every check of `signoff run` but one: `u_resolver.owner_extent[238]` had 109.2 ps of clock slew at TT against 60 ps, and stands in `signoff/pending`. Every own check passed on that database. The figures below are run 06b's unless another run is named (`runs/r06_full_pass.rst`); run 06b's databases were lost with its machine. Run 07 found the cause, a register left on a clock trunk net 48.5 um from its driver, and the tree stage now gives such registers a buffer of their own; run 07 routed clean, but its ECO stage stopped in the router (DRT-1231 on an untouched pin, then 618 markers after a retry in the same session), so no run 07 database has reached sign-off (`runs/r07_trunk_registers.rst`). The design is flat, so the requirements' rules for a hierarchy (flat timing across levels, an IR budget shared between levels) apply with one level. Figures at the macro pins, macro power and IR drop rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, every mode, extracted | no violation | +4.9 ps | run 06b, `signoff` slack |
| hold at SS, TT and FF, every mode | no violation | +7.9 ps (FF), +17.8 ps (TT), +23.2 ps (SS) | run 06b, `signoff` slack |
| port registers' clock against the mean | within 58.8 ps (5%) | 39.5 ps at SS, 32.0 at TT, 27.2 at FF, 0 of 683 over | run 06b, `signoff` clocks |
| clock slew at registers, TT | 60 ps | 109.2 ps at one register in a pin channel, the rest under 52 ps | run 06b, `signoff` clocks, pending |
| macro clock pins against the port registers' mean | within 50 ps | -31.7 to +3.9 ps at SS, -7.9 to +15.2 ps at FF | run 06b, `make check-clocks` |
| slew and capacitance | 320 ps, Liberty limits | 301 ps and 12.6 fF worst, no pin over | run 06b, `signoff` electrical |
| DRC, LVS, routing | clean | pass, 0 router markers | run 06b |
| outline | at most 38,882 um2 at 1.5 : 1 | 241.38 x 160.92 um, 38,843 um2 | run 06b, `signoff` goals |
| static IR drop, workload | 2.4% at the load (3% at 1.25 times) | 1.27% VDD, 0.96% VSS by `signoff`; 10.03 mV (1.59%) at 1.25 times by the own check | run 06b |
| static IR drop, BIST on all ten macros | 2.4% at the load (3% at 1.25 times) | 1.71% VDD, 1.49% VSS by `signoff` in the bist mode; 13.50 mV (2.14%) at 1.25 times by the own check | run 06b, `make ir-bist`, `make check-ir` |
| static IR drop, scan shift | 3% at 1.25 times | 1.52 mV VDD, 1.37 mV VSS at 1.25 times (own check, activity 0.5 assumed on every net) | run 06b, `make check-ir` |
| power at the workload | | 45.6 mW (macros 27.2 mW at 2.5 mW each or Liberty's figure if higher) | run 06b, `signoff` power |
| command rate, sustained workload | at least 0.98 | 1.000 | bench `+test=workload` |
| sub-read rate, sustained workload | at least 0.98 | 1.000 | bench `+test=workload` |
| sub-read rate, 17 to 64 runs a command | at least 0.98 | 1.000 | bench `+test=split` |
| first sub-read after its command | at most 8 cycles | 7 cycles | bench `+test=latency` |
| BIST of all ten macros | under 20,000 cycles | 5,451 (APB), 6,939 (TAP) | bench `+test=bist_apb`, `+test=bist_tap` |
| gate-level BIST through the TAP and APB | both pass | pass on the synthesized and the final netlist, 4 starts each | run 06b, `signoff` gatesim |
| placed cells | about 50,000 | 60,557 with taps, 7,765 um2 of standard cells | run 06b |
| utilization of the core less the keep-out | 54% | 53.8% | run 06b, `make check-utilization` |
| SLVT share of cells | at most 28% | 3.75% | run 06b, `make check-vt` |
| scan chains | 16, lengths within 2%, lockups at every crossing | 16 of 512 to 513 flops (0.19%), 109 crossings with 109 lockups; shift simulation passes | run 06b, own checks |
| control outputs after reset, four-state | never unknown | pass, netlist and RTL | run 06b, `make xcheck` |
| RTL line and branch coverage | at least 90% | 98.3% of lines, 97.3% of branches | run 06b, `signoff` coverage |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | run 06b, `signoff` mutants |
| hold buffers after the tree | | 4,800 (run 05c 5,223) | run 06b |

## Known gaps

- One register clock pin (`u_resolver.owner_extent[238]`) had 109.2 ps of clock slew at TT against 60 ps in run 06b. Two ECO attempts on it stopped in the tools (`insert_buffer`'s legalizer, SIGFPE; the parasitics estimator, EST-0104). The third, at the tree stage, gives every register left on a trunk net more than 10 um from its driver a buffer of its own (three registers); on the tree's estimate the highest register clock slew fell from 86.1 to 64.1 ps at SS (run 07), and no routed run has measured it yet.
- The ECO stage's router can stop on a pin without an access point on a net that kept its wires (DRT-1231, run 07). The stage now drops the wires around the named pin and routes again in the same session, at most three times; in run 07c that retry left 618 markers (clock nets against the supplies among them) and the stage stopped. A retry in a fresh session, or rerouting the clock nets beside new cells, is the next step and was not run.
- The ECO stage's detailed routing sweeps the whole block, so it takes about 40 minutes however few nets change, and it also rewired clock nets far from any change in a trial on run 05c.
- Setup and hold margins are thin: +4.9 ps of setup at SS and +7.9 ps of hold at FF.
- The timing models leave the 5% derates out of their arcs, so the chip top should time the block's port paths flat (integration notes).
- Four drawn mutants survive, and none of them shows at the ports as the interface specifies them. A port trace of all 11 bench runs with each survivor was compared cycle by cycle with the trace without it.
  - 10, clock inverted at `u_regfile.g_counter[1].u_gate`: SUBREAD_COUNT counts each sub-read half a cycle early, so a read can return the next `clk` cycle's count, which the interface's rule for counter reads (a value from any `clk` cycle within the access) allows.
  - 15, `u_scoreboard.retire_select[41]` stuck at 0 for `allocated`: context 41's allocation bit is read only together with its outstanding count, which is zero from its retire until its next record, so the bit left set changes no output.
  - 24, `u_context.applied_checkerboard` stuck at 1: a fault-free context memory also passes March C- with two checkerboard backgrounds, and the other read data reaches only `cpl_data` while `cpl_valid` is low, which the interface leaves free.
  - 96, `u_bitmap_3.applied_enable` stuck at 1: bitmap 3 runs March C- while the mask leaves it out and its pass bit is masked, and BIST leaves every tag word invalid, so no command reads the overwritten words before a fill rewrites them.
- The macro Liberty views are typical-only and are read for both corners, so every figure at the macro pins, and the macro power (2.5 mW each by the requirements), are estimates.

## Release 1.0

Release 1.0 has not been made. Run 06b's databases and the commits that built them were lost with the machine that ran them; the flow files were recovered into commits 3e2bcf0 to 528a3df, and the release is to be built from a rebuild of those files from a clean checkout.

## RTL freeze

The RTL is frozen from commit 4c03b01, whose RTL ran through run 05. The last changes before the freeze were the read steering of the intake, the registered fill write and the BIST broadcast registered in each wrapper (runs 02 and 03), and the power-up order of the resets, which changed the interface and not the RTL. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, top `skien_srr` |
| `model/` | simulation models of the three macro types, Murphi protocol models |
| `tb/` | top-level testbench and reference model |
| `tests/unit/` | unit testbenches of the RTL units |
| `tests/scan/` | scan shift simulation and four-state reset simulation of the final netlist |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, for the flow and for the timing views |
| `flow/` | synthesis settings and the Tcl stages: floorplan, pins, power grid, scan swap, placement, scan stitching, clock tree, repair, routing, ECO, fill, views |
| `scripts/` | the project's own checks, the floorplan and scan checker, the picture scripts |
| `signoff/` | sign-off configuration, the specification's locked limits, the bump feed points, the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes, test program |
| `runs/` | run table, records, pictures and report excerpts |

## Running

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, `jq`, and `rumur` for the protocol models. `build/` holds every output and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` (6 threads) beside the flow through placement and stitching (8 threads), then `signoff run --early` on the stitched database and the floorplan and scan checker; 928 s (15.5 minutes) from an empty build folder at commit 9ebd4c5, 4 passed, apt installs not counted |
| `make signoff` | the level from a clean checkout to GDS, then `signoff run signoff/skien_srr.toml` and the project's own checks (`scan-sim`, `xcheck`, `checks`); it fails if any of them fails |
| `make gds` | the flow stages up to `build/pd/6_final.gds`, each redone only when its inputs' content changes |
| `make views` | the hand-off views in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, one SDC per mode, chain order, test program description) |
| `make scan-sim`, `make xcheck`, `make checks` | the project's own checks on the final netlist and database |
| `make bumps` | the bump feed points in `signoff/skien_srr.bumps.toml`, from the power grid |
| `make model` | both Murphi models (outside CI) |
| `tests/unit/run.sh`, `tests/unit/run_core.sh`, `tests/unit/run_splitter.sh` | unit testbenches |
| `make picture`, `make congestion-picture` | the small pictures in `runs/` (needs Python with Pillow) |
