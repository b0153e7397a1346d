# Skien-SRR

Skien-SRR is the snapshot-chain read resolver of a block-storage DPU. It takes 128-bit read commands for virtual disks built as chains of up to eight snapshot layers, looks up each command's 256 KiB window in an on-chip table, picks for every 4 KiB sector the newest layer that holds it, and sends each run of equal owner to the storage backend as a sub-read with its physical address. Read completions leave in command order, and misses are punted to firmware, which refills the table. The block is one flat level in ASAP7 at 850 MHz, with ten SRAM macros, full scan, BIST and an IEEE 1149.1 TAP.

![routed layout of release 1.3](runs/skien_srr_r13_routed.png)

Release 1.3, the 950 MHz grade of revision 1.1, is the newest signed-off release. The picture is its routed layout (run 13, 241.38 x 160.92 um): the macro row along the north edge, the keep-out at the north-east corner and the context memory below it. Its targets, measured on run 13's final database:

| Target | Goal | Run 13 | From |
|---|---|---|---|
| setup at SS, every mode | at least +10 ps | +12.1 ps at `u_splitter.buffer_entry[745]/D` | `signoff` slack |
| hold at FF, every mode | at least +12 ps | +12.5 ps at `u_intake.capture_extent[105]/SI` | `signoff` slack |
| power at the workload | at most 54.0 mW, each macro at 2.79 mW | 50.75 mW (estimate, typical-only SRAM views) | `signoff` power |
| mean `clk` insertion delay against release 1.2's | within 10 ps | 354.9, 262.0 and 209.2 ps at SS, TT and FF (+3.0, +1.8, +1.5 ps) | `signoff` clocks, `make check-latency` |
| port registers' clock against the mean | within 52.6 ps | 27.4 ps at SS | `signoff` clocks |
| clock slew at registers, TT | 60 ps | 58.3 ps | `signoff` clocks |
| slew at SS | 320 ps | 319.9 ps at `_50072_/B`, no pin over | `signoff` electrical |
| static IR drop, workload | 2.4% at the load | 1.42% | `signoff` ir |
| DRC, LVS, routing | clean | pass, 0 router markers | `signoff` |
| utilization, SLVT share | 53 to 55%, at most 28% | 54.42% of the core less the keep-out (53.65% by sign-off), 3.78% | own checks |
| hold buffers | at most 4,757 | 3,855 (estimate 2,800 to 3,300) | `make check-hold-buffers` |
| scan chains | 16 within 2%, lockups at every crossing | 521 to 522 flops, 117 lockups, shift simulation passes | own checks |
| IR drop at 1.25 times | 3% | 11.20 mV (workload), 11.30 mV (BIST at 950 MHz) | own checks |
| BIST on the final netlist | all ten macros through the TAP and APB | pass | `make views-bist` |
| hand-off views | views checks pass, interface as release 1.2's with the listed differences | 4 of 4, interface equal in all 5 sections | `make views-check`, `make interface-check` |

## Status

| Release | Commit | Database | State |
|---|---|---|---|
| 1.3 | 851d707 | run 13, flow of commit 82f997b | signed off, built by `make signoff` and `make signoff-1.3` |
| 1.2 | a149021 | run 11, flow of commit e1f89aa | signed off, built by `make signoff-1.2` |
| 1.1 | d4a2fc3 | run 09, a functional ECO on run 08's database | signed off, built by `make signoff-1.1` |
| 1.0 | 5672b22 | run 08 | signed off, built by `make signoff-1.1` |

A release is signed off only when `signoff run` with `--release` on its configuration gives SIGNOFF PASS and every own check of the release passes on the same database. The own checks are the project's scripts for the targets that the command does not measure. A miss stands in `signoff/pending` with its figure until it is closed. Releases 1.0 to 1.3 have none.

Release 1.3 is revision 1.1 implemented again for a `clk` period of 1.052 ns (950.6 MHz), pin-compatible with release 1.2: the same outline, pins, layers, keep-out, macro positions, power grid and bump map, and the same RTL. `make signoff-1.3` gave SIGNOFF PASS with `--release` (29 checks passed) on run 13's database, and every own check passed. A clean checkout built it again from an empty build folder, with databases byte for byte equal to run 13's, and `make signoff` there gave SIGNOFF PASS with `--release` and the same figures, every own check passing. Its flow is the grade's synthesis at 1.052 ns, an SLVT-first setup repair at placement, release 1.2's tree and route stages, an ECO of threshold swaps, six capture-clock buffers and release 1.2's repair, the route of every net from that repaired database, hold and slew mended by threshold swaps that change no wire, and a leakage recovery that holds slew. Its run record is [runs/r13_speed_grade.rst](runs/r13_speed_grade.rst); the integration notes give its constraints, latency, power and IR beside release 1.2's.

Release 1.2 is revision 1.1 implemented again from placement on, for hold margin at FF (+13.6 ps at FF, +12.1 ps at SS, 44.54 mW at 850 MHz). Release 1.1 adds bit 3 of `IRQ_STATUS` and `IRQ_ENABLE` for backend-error completions and changes `ID` and `IDCODE`. Releases 1.0, 1.1 and 1.2 still build at the head (`make digests-check`: 38 stages, every stage of the three releases, and 3 tools the same). Each release's changes, figures and clean-checkout runs are in [doc/releases.rst](doc/releases.rst).

## Known gaps

- Hold at FF has 6.4 ps of margin in releases 1.0 and 1.1 (run 08: 6.42 ps, run 09: 6.39 ps), 13.6 ps in release 1.2 and 12.5 ps in release 1.3. A block's hold in flat chip timing has read 4 to 6 ps worse than alone on this kit ('signoff help closing'), so a chip top must time the block flat and keep this margin in view ([integration notes](doc/integration.rst)).
- Release 1.3 stands close to three limits: hold at FF 0.5 ps over its goal (the two worst endpoints have no slower flavour left), clock slew at TT 58.3 ps against 60 ps, and slew at SS 319.9 ps against 320 ps on a placement buffer's long net.
- The held-net route does not converge in the multiplexer block of `u_splitter`: release 1.2 falls back to the route of every net (about two hours of each build), and release 1.3 routes every net from its repaired database at once (about an hour) and mends hold after it by threshold swaps ([doc/releases.rst](doc/releases.rst)).
- Run 13 went on to the tree after two placement trials, not the three that the grade's plan asks for when the trial's gate (+10 ps at placement) is missed; trial 2 stood 3.9 ps short of it. A third trial, made afterwards with the ECO's capture-clock delays modelled at placement (`make r13-trial3`), met it (+12.0 ps, SLVT 4.42%).
- Release 1.3's carry chain from `u_resolver.owner_boundary` to `u_splitter.record_runs` and `r5_remaining` (30 SLVT cells) cannot meet 1.052 ns with its cells and wire alone; the ECO delays its six capture registers' clocks by one buffer each.
- The timing models leave the 5% derates out of their arcs, so the chip top should time the block's port paths flat ([integration notes](doc/integration.rst)).
- Four drawn mutants survive, and none of them shows at the ports as the interface specifies them ([doc/releases.rst](doc/releases.rst), release 1.0).
- The macro Liberty views are typical-only and are read for both corners, so every figure at the macro pins, and the macro power (2.5 mW each by the requirements), are estimates.

## Running

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, `jq`, and `rumur` for the protocol models. `build/` holds every output and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: `make digests-check`, then `signoff run --only lock,design,bench,coverage,mutants` on the 1.1 configuration and sources (6 threads) beside release 1.3's flow through placement, stitching and its SLVT-first repair (8 threads), then `signoff run --early` on that database with the grade's configuration and the floorplan and scan checker; 5 passed in 1,065 s (18 minutes) from a fresh clone of f04c44c with an empty build folder and an empty HOME (`bash .ci/run`, apt installs included) |
| `make signoff` | the newest signed-off release, today `make signoff-1.3` |
| `make signoff-1.2` | release 1.2 from a clean checkout to GDS, its sign-off with `--release` and its own checks (4 h 14 min at 8 threads) |
| `make signoff-1.1` | releases 1.0 and 1.1 from a clean checkout, each with its sign-off and own checks (4 h 2 min at 8 threads) |
| `make signoff-1.3` | release 1.3 from a clean checkout, its sign-off with `--release` and its own checks (3 h 44 min at 8 threads from an empty build folder) |
| `make views`, `make views-check` | release 1.3's hand-off views in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC per mode, chain file, test program description) and their four checks (12 and 19 minutes on run 13's database, views at 2 threads) |
| `make views12`, `make views12-check` | release 1.2's hand-off views in `build/views12/` and their checks |
| `make views11`, `make views10` | release 1.1's views in `build/views11/` and 1.0's in `build/views10/`, each with a `-check` target (21 minutes for 1.1's checks) |
| `make digests-check`, `make digests` | the input digests and settings of every 1.0, 1.1 and 1.2 stage against `flow/stage_digests.txt` (38 stages and 3 tools, about 3 s), and the file written anew |
| `make scan-sim`, `make xcheck`, `make checks` | own checks on a final netlist and database |
| `make interface-check` | release 1.3's LEF and SDCs against release 1.2's interface, with the listed differences of `tests/cases/g950_interface_expected.txt` |
| `make model` | both Murphi models (outside CI) |
| `tests/unit/run.sh`, `tests/unit/run_core.sh`, `tests/unit/run_splitter.sh` | unit testbenches |
| `make picture`, `make congestion-picture` | the small pictures in `runs/` (needs Python with Pillow) |

Stage targets and studies of each release are listed in [doc/releases.rst](doc/releases.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the design, its floorplan, clocks and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and ordering rules |
| [doc/integration.rst](doc/integration.rst) | what the chip top provides and receives, and the hand-off views |
| [doc/test_program.rst](doc/test_program.rst) | BIST and scan for production test |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models and their findings |
| [doc/design_review.rst](doc/design_review.rst) | the reviews of the plan and of each release, with their status |
| [doc/releases.rst](doc/releases.rst) | each release's commit, changes, figures and runs |
| [runs/runs.rst](runs/runs.rst) | the table of runs, beside their records, pictures and report excerpts |

The other folders:

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog of the block, one module per file, top `skien_srr`, frozen from commit 4c03b01, and the top-level testbench and reference model |
| `eco/` | revision 1.1: the patches of the RTL, the testbench and the unit tests, its design description and the list of changed registers |
| `model/` | simulation models of the three macro types, Murphi protocol models |
| `tests/unit/`, `tests/scan/` | unit testbenches, and the scan shift and four-state reset simulations of the final netlist |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, for the flow and for the timing views |
| `flow/`, `mk/` | synthesis settings and the Tcl stages (floorplan, pins, power grid, scan swap, placement, scan stitching, clock tree, repair, routing, ECO, fill, views), and the make rules of each release |
| `scripts/` | the project's own checks, the floorplan and scan checker, the picture scripts |
| `signoff/` | sign-off configurations, the specification's locked limits, the bump feed points, the pending list |
