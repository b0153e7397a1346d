# Skien-SRR

Skien-SRR is the snapshot-chain read resolver of a block-storage DPU. It takes 128-bit read commands for virtual disks built as chains of up to eight snapshot layers, looks up each command's 256 KiB window in an on-chip table, picks for every 4 KiB sector the newest layer that holds it, and sends each run of equal owner to the storage backend as a sub-read with its physical address. Read completions leave in command order, and misses are punted to firmware, which refills the table. The block is one flat level in ASAP7 at 850 MHz, with ten SRAM macros, full scan, BIST and an IEEE 1149.1 TAP.

![routed layout of release 1.5](runs/skien_srr_r15_routed.png)

Release 1.5 is revision 1.2 at the 950 MHz grade (`clk` period 1.052 ns), pin-compatible with release 1.3, and the newest signed-off release. Revision 1.2 mends the BIST start crossing of the TAP: a start that was served is never served again after `rst_n`, and the edge that enters Test-Logic-Reset clears a start that the `clk` side has not taken, so the power-up order that the interface now gives (the TAP reset before `rst_n` is released) leaves no start behind. Release 1.5 is implemented by release 1.3's flow from synthesis on (run 15, [runs/r15_tap_start.rst](runs/r15_tap_start.rst)). The picture is its routed layout (241.38 x 160.92 um): the macro row along the north edge, the keep-out at the north-east corner and the context memory below it.

| Target | Goal or limit | Release 1.5, run 15 |
|---|---|---|
| setup at SS, every mode | at least +10 ps | +13.1 ps |
| hold at FF, every mode | at least +12 ps | +13.2 ps |
| power at the workload | at most 54.0 mW | 50.82 mW (estimate, typical-only SRAM views) |
| clock slew at TT | at most 60 ps | 46.7 ps |
| IR drop at the workload | 2.4% (3% at 1.25 times) | 1.42% |
| command and sub-read rate | at least 0.98 | 1.000 with completions within 54 cycles |
| DRC, LVS, routing | clean | 0 violations, LVS clean |
| TAP start against `rst_n` and the TAP's power-up | a start runs at most once, and never without a start | `+test=resets +part=tap` passes (fails on revision 1.1) |
| own checks | as `make signoff-1.5` | all pass: utilization 54.39%, SLVT 3.85%, 16 chains, IR 11.30 mV of 18.90 at 1.25 times, latency within 4.3 ps of release 1.2's, 4,261 hold buffers (limit 4,757), scan shift, four-state reset, gate-level BIST |

Figures are `make signoff-1.5` on run 15's final database (SIGNOFF PASS with `--release`, 29 passed, and every own check passed). Releases 1.1 to 1.3 carry revision 1.1, whose TAP start fault revision 1.2 mends.

## Status

| Release | Commit | Database | State |
|---|---|---|---|
| 1.5 | 9b4734a | run 15, release 1.3's flow with `mk/r15.mk` | signed off, built by `make signoff` and `make signoff-1.5` |
| 1.4 | not released | run 14, stopped at the ECO's held-net route | set aside; its flow stays in the tree (`make r14-gds`), outside `make signoff` and CI |
| 1.3 | 851d707 | run 13, flow of commit 82f997b | signed off, built by `make signoff-1.3` |
| 1.2 | a149021 | run 11, flow of commit e1f89aa | signed off, built by `make signoff-1.2` |
| 1.1 | d4a2fc3 | run 09, a functional ECO on run 08's database | signed off, built by `make signoff-1.1` |
| 1.0 | 5672b22 | run 08 | signed off, built by `make signoff-1.1` |

A release is signed off only when `signoff run` with `--release` on its configuration gives SIGNOFF PASS and every own check of the release passes on the same database. The own checks are the project's scripts for the targets that the command does not measure. A miss stands in `signoff/pending` with its figure until it is closed. Releases 1.0, 1.1, 1.2, 1.3 and 1.5 have none, and release 1.4 has no sign-off run.

Release 1.3 is revision 1.1 at the grade (setup +12.1 ps, hold +12.5 ps, 50.75 mW), and a clean checkout rebuilt it byte for byte. Release 1.2 is revision 1.1 implemented again for hold margin at 850 MHz (+13.6 ps at FF). Release 1.1 adds bit 3 of `IRQ_STATUS` and `IRQ_ENABLE` for backend-error completions. Releases 1.0 to 1.4 still build at the head: `make digests-check` finds every stage's inputs and settings equal to `flow/stage_digests.txt` (78 stages and 4 tools); release 1.5 runs release 1.3's rules, and each of its stages keeps its own digest beside its output. Each release's changes, figures and clean-checkout runs are in [doc/releases.rst](doc/releases.rst).

## Known gaps

- Hold at FF has 6.4 ps of margin in releases 1.0 and 1.1, 13.6 ps in release 1.2, 12.5 ps in release 1.3 and 13.2 ps in release 1.5. A block's hold in flat chip timing has read 4 to 6 ps worse than alone on this kit ('signoff help closing'), so a chip top must time the block flat and keep this margin in view ([integration notes](doc/integration.rst)).
- Release 1.5's hold buffers (4,261) are below release 1.1's 4,757 but above release 1.3's 3,855 and the estimate of 3,050, and `make views-check` on its views fails one of four parts: the SS model's output setup at `cmd_ready` reads 3.2 ps above the flat netlist, against a tolerance of 3 ps, so the chip top should time that port flat.
- Release 1.3 stands close to three limits: hold at FF 0.5 ps over its goal, clock slew at TT 58.3 ps against 60 ps, and slew at SS 319.9 ps against 320 ps.
- The held-net route does not converge in the multiplexer block of `u_splitter` in releases 1.1 to 1.3, so releases 1.2, 1.3 and 1.5 route every net again in their ECO (one to two hours of each build). Release 1.5's left one marker at the keep-out's south edge, which a held-net route of that one net cleared.
- The locked bench of revision 1.1, which releases 1.1 to 1.3 sign off with, fails `+test=resets` for seeds 3, 9, 10, 12, 14 and 18 of 1 to 20: it does not credit a sub-read completion taken as `rst_n` falls, though the design takes it as the interface allows. Revision 1.2's bench patch mends this and applies the clock phases that each seed draws, which the locked bench never applied.
- The grade's carry chain from `u_resolver.owner_boundary` to `u_splitter.record_runs` and `r5_remaining` (30 SLVT cells) cannot meet 1.052 ns with its cells and wire alone; its capture registers are clocked one buffer late (by the ECO in releases 1.3 and 1.5, by the tree in release 1.4).
- The timing models leave the 5% derates out of their arcs, so the chip top should time the block's port paths flat ([integration notes](doc/integration.rst)).
- Four drawn mutants survive, the same four on revisions 1.0 to 1.2, and none of them shows at the ports as the interface specifies them ([doc/releases.rst](doc/releases.rst), release 1.0).
- The macro Liberty views are typical-only and are read for both corners, so every figure at the macro pins, and the macro power (2.5 mW each by the requirements), are estimates.

## Running

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, `jq`, and `rumur` for the protocol models. `build/` holds every output and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: `make digests-check`, the function checks of `signoff run` on the 1.2 sources (6 threads) beside release 1.5's flow through its SLVT-first repair (8 threads), `signoff run --early` on that database and the floorplan and scan checker; 5 passed in about 16 minutes from a fresh clone of 0c8b928 with an empty HOME (`bash .ci/run`) |
| `make signoff` | the newest signed-off release, today `make signoff-1.5` |
| `make signoff-1.5`, `-1.4`, `-1.3`, `-1.2`, `-1.1` | each release to GDS, its sign-off with `--release` and its own checks (`-1.1` builds 1.0 and 1.1; `-1.4` has not passed) |
| `make r15-gds`, `make rev12-src`, `make rate-study` | release 1.5's stages (`mk/r15.mk`, release 1.3's rules on revision 1.2), revision 1.2's sources in `build/rev12/src`, and the command rate against the backend's completion delay |
| `make r14-gds`, `make r14-probe`, `make mux-block-figures` | release 1.4's stages (`mk/r14.mk`), its routability probe, and the multiplexer block's figures |
| `make views`, `make views-check` | release 1.5's hand-off views in `build/views/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode, chain file) and their four checks; `views14`, `views13`, `views12`, `views11` and `views10` for the others |
| `make digests-check`, `make digests` | every stage's input digests and settings against `flow/stage_digests.txt` (78 stages, 4 tools), and the file written anew |
| `make scan-sim`, `make xcheck`, `make checks` | own checks on a final netlist and database |
| `make interface-check`, `make interface13-check` | release 1.5's LEF and SDCs against release 1.3's recorded interface, and release 1.3's against release 1.2's |
| `make model` | both Murphi models (outside CI) |
| `tests/unit/run.sh`, `run_core.sh`, `run_splitter.sh` | unit testbenches |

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
| `eco/` | revision 1.1: the patches of the RTL, the testbench and the unit tests, its design description and the list of changed registers; `eco/rev12/` revision 1.2's patches of the RTL and the testbench on top of them, and its design description |
| `model/` | simulation models of the three macro types, Murphi protocol models |
| `tests/unit/`, `tests/scan/`, `tests/study/` | unit testbenches, the scan shift and four-state reset simulations of the final netlist, and the bench of the command-rate study |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, for the flow and for the timing views |
| `flow/`, `mk/` | synthesis settings and the Tcl stages (floorplan, pins, power grid, scan swap, placement, scan stitching, clock tree, repair, routing, ECO, fill, views), and the make rules of each release |
| `scripts/` | the project's own checks, the floorplan and scan checker, the picture scripts |
| `signoff/` | sign-off configurations, the specification's locked limits, the bump feed points, the pending list |
