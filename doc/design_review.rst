Skien-SRR design review
=======================

The architecture was reviewed before the RTL, by working concrete cases through it. Each finding below was shown with a failing case, and the design was corrected. The tests named are testbench runs (workload, split, latency, random, bist_apb, bist_tap, resets and cases), the two protocol models run by ``make model``, the sign-off checks and the project's own scripts.

The status gives what was run with the RTL and testbench frozen at commit 4c03b01. The sign-off of run 08 passed 16 of 16 bench items, covered 98.3% of lines and 97.3% of branches, and caught 27 of 30 drawn mutants and 19 of 20 in control logic. ``make model`` passed both protocol models (6,595,791 and 1,240,800 states) and ``make model-counterexamples`` found each of its five counterexamples, both at the time of run 08. The models do not read the RTL. ``make xcheck`` passed on the final netlist of run 08 and on the RTL. Timing, layout and IR figures come only from a full ``signoff run`` and the project's checks on the routed database, so those rows rest on run 08.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Hits A to D accepted in cycles 0 to 3 write their contexts at cycle 1, but hit or miss is known only at cycle 2 and the run total at cycle 4. Writing status and count later needs the single write port, so completions carry a wrong status or count, or the command rate halves.
     - high
     - The context record is written once per command from the result of cycle 4. The backend error bit of each context is kept in flops.
     - workload run with every completion field checked, random run mixing hits, misses, range errors and backend errors back to back
     - workload and random runs pass
   * - R2
     - A one-run command whose count is raised only at the sub-read handshake is done in cycle 7 with a count of zero. It retires as ok, and its later completion is dropped as a stray. Back-pressure on ``sub_ready`` stretches the window.
     - medium
     - The count is loaded with the run total when the record is written, and a context is done when its count is zero.
     - random run with ``sub_ready`` held low for long stretches, completions checked against the reference model
     - random runs pass
   * - R3
     - Command A has 40 runs and B to E follow. The pass hold stops the earlier stages after the reads of D and E were issued, and since the macros drive unknown data after a cycle without a read, D's data is lost.
     - high
     - A read is issued only when its data has a register to land in, and the reads behind a hold are replayed once it ends.
     - split run back to back, random run with ``sub_ready`` and ``punt_ready`` back-pressure, pipeline model
     - split and random runs and the pipeline model pass
   * - R4
     - The pass is written into the serializer at the end of cycle 6 and reaches the output register at the end of cycle 7, so ``sub_valid`` rises in cycle 8 with no margin.
     - medium
     - Slot 0 bypasses an empty serializer into the output register, so the first sub-read leaves in cycle 7. The 8 cycles are stated as a hard budget.
     - latency run, ``bench_max_first_subread_cycles`` in the goals check
     - latency run passes with ``bench_max_first_subread_cycles`` at 7. The goals check passes on run 08 (7, at most 8)
   * - R5
     - BIST starts between beats 2 and 3 of a fill of index 17 and overwrites every word, and the remaining beats then set index 17 valid with March data in three words. Or BIST waits for a punted context, which waits for the punt port, while firmware waits for ``fill_ready``.
     - high
     - BIST starts only between fills, and a punted context is done when its punt enters the punt queue. Further cases 1 and 5 refine the start condition.
     - bist_apb run started during a fill with punts pending, message model
     - bist_apb run and the message model pass
   * - R6
     - ``rst_n`` pulses while context 5 has sub-reads at the backend. After the sweep a new command takes context 5, a stale completion decrements its count, and it completes as ok before its data has arrived.
     - high
     - ``rst_n`` abandons every outstanding sub-read, and the backend must be reset with it. The interface and the integration notes state this.
     - resets run with the backend model reset with ``rst_n`` in mid-traffic and the first transfer after release checked
     - both resets runs pass
   * - R7
     - ``rst_n`` falls between edges while ``cmd_valid`` is high. ``cmd_ready`` is still high at the next edge, so the queue engine sees the command taken while the intake register resets. ``fill_ready``, ``subcpl_ready`` and ``apb_pready`` behave alike.
     - high
     - Each reset is synchronized on both edges, and the ready and valid outputs are cleared one cycle before the logic behind them. A first fix that gated each ready with the asynchronous reset was replaced (further case 3).
     - resets run with a reset asserted in each phase of a transfer on every port, four-state simulation after reset
     - both resets runs pass. ``make xcheck`` passes on the run 08 netlist and on the RTL, with all 10 control outputs known after reset
   * - R8
     - Firmware starts BIST of the context memory alone from APB. The TAP's start of all ten is ignored, and the TAP reads done and ten pass bits, nine of them for macros never tested.
     - medium
     - Both sides read the mask that actually ran and a sticky start-ignored flag. A TAP start wins in the same cycle.
     - bist_apb and bist_tap runs, with starts from both sides in one cycle and a start during a run
     - bist_apb and bist_tap runs pass
   * - R9
     - A bench figure bound by its first printing holds only the first BIST run to the limit of 20,000 cycles.
     - medium
     - The limits bind ``bench_max_bist_cycles``, and every bench figure by its maximum or minimum over all runs.
     - goals check over the bist_apb and bist_tap runs
     - bench runs give ``bench_max_bist_cycles`` 6,939. The goals check passes on run 08 (6,939, at most 19,999)
   * - R10
     - With VDD and VSS alternating on one 50 um array, each rail's bumps are 70.7 um apart and each bump feeds twice the area. The estimated drop with the logic exceeds 3%.
     - high
     - Each rail has its own 50 um grid, VSS offset by 25 um in x and y. Each bump is fed over its pad footprint on the M9 straps, and the M8 and M9 mesh continues over the keep-out.
     - ``ir`` check on the workload, the project's IR script for BIST and scan shift, all at 1.25 times the load
     - passes on run 08. ``ir`` gives 1.27% at the workload and 1.71% in BIST (``make ir-bist``) against the specification's 2.4% at the load itself. The own script gives 1.59%, 2.13% and 0.24% for the workload, BIST and scan shift at 1.25 times
   * - R11
     - The registers of the design come to about 9,800 flops, about 3,570 um2 as scan flops, 55% of the 6,500 um2 first assumed. With hold buffers and growth, 8,200 to 9,500 um2 gives 59 to 63% utilization on 228 x 152 um.
     - medium
     - The estimate is 9,000 um2, which gives about 242 x 162 um. The outline is fixed from the measured area at the first full pass.
     - utilization of the first placed run, held by the project's floorplan script in CI, and the own utilization check on the routed design
     - passes on run 08, 53.8% of the core less the keep-out after routing on a die of 241.38 x 160.92 um (38,843 um2, within the outline goal of 38,882 um2)

The ceiling of 100,000 cells was kept at twice the estimate, although the size check allows 1.5 times it, because synthesis settings alone move the count by half. The size is steered to about 50,000 placed cells by ``SLOTS``.

Further cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A BIST start accepted in the middle of a fill waits for the sequencer to be between fills, while ``fill_ready`` is held low. The fill never finishes and the block hangs.
     - high
     - The fill already begun takes its remaining beats, and new headers are refused until BIST ends.
     - bist_apb run started between fill beats, message model
     - bist_apb run and the message model pass. With ``BIST_WAITS_FOR_FILL`` false the model finds an entry left valid with March data
   * - 2
     - Firmware that handles one punt at a time waits for ``cmd_ready`` before it takes the next punt, while the queue engine keeps sending misses. The fifth miss finds the punt queue full, the pipeline holds, ``cmd_ready`` falls and neither side moves.
     - high
     - No change to the block. The interface requires firmware to take every punt without waiting for any command or fill to be accepted.
     - message model with that firmware rule, random run with ``punt_ready`` back-pressure
     - random runs and the message model pass. With ``PUNTS_TAKEN_FREELY`` false the model deadlocks, with BIST starts and without
   * - 3
     - ``rst_n`` falls 100 ps before an edge. An asynchronous gate on ``cmd_ready`` changes it inside the queue engine's setup window, and the assertion reaches the block's own synchronous logic at an arbitrary point in the cycle.
     - high
     - Both edges of ``rst_n`` and ``apb_presetn`` are synchronized, the ready and valid outputs are cleared one cycle before the logic, and no output is gated asynchronously. The minimum reset lengths were lengthened to cover the synchronizers.
     - resets run at the minimum lengths, alone and together, from random states and in each cycle of a crossing, crossings check
     - both resets runs pass. The crossings check passes on run 08
   * - 4
     - A two-flop synchronizer on ``jtag_trst_n`` keeps the TAP in reset for two ``jtag_tck`` edges after the release, so the first two ``jtag_tms`` values of a test sequence are ignored.
     - medium
     - ``jtag_trst_n`` clears the TAP directly, and ``jtag_tms`` must be high while it rises.
     - bist_tap run driving ``jtag_tms`` from the first edge after a reset of minimum length
     - bist_tap run passes
   * - 5
     - A command accepted in the cycle of a BIST start is still in the skid buffer or intake register while no context is in use, so BIST takes the memories and the command reads March data.
     - high
     - A start waits until no context is in use and the command and fill input registers, the pipeline and the skid buffers are empty.
     - bist_apb and bist_tap runs started in the cycle after a command handshake, message model
     - bist_apb and bist_tap runs and the message model pass

Changes after the review
------------------------

The read steering of the intake changed after the first placed runs, and the change was worked through the pipeline model in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 6
     - The splitter's hold steered the macro address in the same cycle. It starts by the east pins and ends on the address pins of all nine table macros along the row, and the placed design missed the period by 225 ps on that path (run 01).
     - high
     - The address is steered by last cycle's hold, and the read stage keeps data only when the steering matched the hold that applied. A misdirected read is issued again in the next cycle, which costs one bubble at each edge of the hold.
     - pipeline model with the match switched off (a command then takes data read for another), split and random runs, run 03 timing
     - split and random runs and the pipeline model pass, and with ``STEERING_CHECKED`` false the model captures data read for another command. Timing passes on run 08 (+10.2 ps setup slack at SS)
   * - 7
     - At power-up, ``rst_n`` at its minimum of 8 ``clk`` cycles ends about 15 ns after time zero, while the APB side's request flop is cleared only when the synchronized ``apb_presetn`` takes effect, up to three ``apb_pclk`` cycles later. The ``clk`` side then serves whatever request and index the APB side powered up with, which can start BIST or write a register. The four-state simulation shows ``cmd_ready`` and ``fill_ready`` unknown from the end of the tag sweep on.
     - high
     - Power-up rule in the interface: ``rst_n`` stays asserted for at least 48 ``clk`` cycles after ``apb_presetn`` is first asserted. The four-state simulation needs 38. An RTL guard was not taken, because the ``clk`` side cannot tell a power-up request from one that waits across a later ``rst_n`` alone.
     - four-state simulation (``make xcheck``) at the power-up sequence, and seen failing at 8 cycles
     - ``make xcheck`` passes at 48 cycles and fails at 8, where ``cmd_ready`` and ``fill_ready`` are unknown from 316.6 ns on the netlist and the RTL
   * - 8
     - A BIST start from the TAP is served again by every ``rst_n`` while ``jtag_tck`` is stopped. The ``clk`` side of the start crossing cleared its acknowledge in reset, and the ``jtag_tck`` side's request stays high until the acknowledge has crossed back, so after the reset the held request raised ``tap_start`` again with the held mask: ``cmd_ready`` low after the sweep and a second run of every masked macro (revision 1.1 and every release built from it).
     - high
     - Revision 1.2: in reset the acknowledge keeps ``acknowledge & request_clk``, as the register file's APB access crossing does, so a start that was served is never served again. The interface's ``rst_n`` row states the outcome.
     - bench ``+test=resets +part=tap``: a finished start with ``jtag_tck`` stopped, then ``rst_n`` alone twice; ``rst_n`` at 0 to 11 quarter ``jtag_tck`` cycles after a start's request
     - passes on revision 1.2, fails on revision 1.1 (``cmd_ready`` low 265 cycles after ``rst_n``, ``BIST_STATUS`` 0x0020_0000)
   * - 9
     - The TAP's power-up state can hold a BIST start. Only ``jtag_trst_n`` cleared the start flops, so five TMS-high ``jtag_tck`` cycles left such a start in place, and the ``clk`` side served it once its own reset ended: a run that nobody requested, during which an APB start is ignored.
     - high
     - Revision 1.2: the edge that enters Test-Logic-Reset clears the queued start and the request. A power-up order in the interface, the integration notes and the test program: the TAP is reset before ``rst_n`` is released, at power-up and on leaving scan test. A TAP that is never reset cannot be made safe by its RTL alone, because its power-up state can issue a request after ``rst_n`` has ended.
     - bench ``+test=resets +part=tap``: 16 power-ups from random TAP activity with a start requested while ``rst_n`` and ``apb_presetn`` are asserted, the TAP reset by ``jtag_trst_n`` or five TMS-high cycles before the release, ``jtag_tck`` running or stopped
     - passes on revision 1.2; failed on a first form of the mend that cleared the flops only at an edge taken in Test-Logic-Reset (five TMS ones, ``jtag_tck`` stopped)


Review of revision 1.1
----------------------

The plan of the functional ECO for revision 1.1 (``IRQ_STATUS`` bit 3 for backend-error completions, ``ID`` 0x5352_0101 and ``IDCODE`` version 2) was reviewed in the same way, against the requirements and the released interface and configuration. Each finding was shown with a failing case, and the plan was corrected. The statuses are those of run 09.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Run 06's ECO dropped the wires of 39 nets and kept the rest, yet the router's first passes changed 198 nets, 73 of them clock nets and 110 more than 25 um from any change, and took as long as a full route. Moved clock trunks shift hold on paths that the ECO never touched, where release 1.0 has 6.4 ps at FF.
     - high
     - Untouched wires are held for real. In the route session every held net is made special, with its shapes copied as special wires and its own wire set aside, only the changed nets are routed, and the held wires are put back and compared with a digest taken before. Held nets that a router marker names, or that cross a new cell's metal, join the changed nets, for at most three attempts. The run record shows that the worst paths of release 1.0 keep their slack. The fall-back to release 1.0's route of every net was not needed and is not scripted.
     - ``nets_rerouted`` in the frozen check, slack of release 1.0's worst paths before and after in the run record
     - closed, run 09: 198 nets routed in the third attempt with 56,764 held, 0 held nets changed, ``nets_rerouted`` 195; release 1.0's worst 20 setup and hold endpoints within 0.4 ps
   * - E2
     - The first stage of a new synchronizer, stitched beside a flop of a gated branch, becomes a one-flop segment followed by a lockup latch, so its output drives the latch as well as its second stage. Chains of 512 and 513 flops allow at most 522 on one chain.
     - medium
     - Each first stage sits directly ahead of its own second stage inside a segment of its own skew group, and the new flops are spread so that no chain passes the 2% limit.
     - floorplan and scan check, shift simulation from the 1.1 chain file, ``crossings`` in sign-off
     - closed, run 09: the nine flops enter chains 3, 4 and 15 between flops of their own skew group, chains 512 to 518 (1.16%), ``crossings`` passes, ``make scan-sim`` passes on all 16 chains from the 1.1 chain file. ``make check-floorplan`` on the 1.1 database (run 09's ``7_final.odb``): 16 passed, chains traced 16 of 16, 512 to 518 flops (1.2% apart), 0 of 8,212 scan flops on no chain
   * - E3
     - The new event registers placed beside the counters hang on a counter's gated clock, so bit 3 is set late or never. Equivalence fails only after routing.
     - medium
     - Each new register hangs on a leaf net of its RTL register's own skew group (ungated ``clk`` or ``apb_pclk``), within 10 um of the leaf driver or with a buffer of its own, as the clock tree stage of release 1.0 does.
     - ``equiv``, ``rtl`` and ``clocks`` in sign-off on the ECO database
     - closed, run 09: every new register on an ungated leaf of ``clk`` or ``apb_pclk`` (the cone stage fails otherwise), 0.6 to 2.3 um from the leaf driver; ``equiv``, ``rtl`` and ``clocks`` pass
   * - E4
     - A backend-error completion transferred at the edge at which ``rst_n`` clears ``cpl_valid`` loads its event, which the core reset then clears. An event that arrives during ``apb_presetn`` is acknowledged and lost. A set and a clear of bit 3 meet in an internal ``apb_pclk`` cycle that a testbench cannot aim at.
     - medium
     - The interface states the rules of bit 3 in port terms. They give the ``apb_pclk`` edge by which the bit is set after the transfer, the windows before and during each reset in which an event may be lost, and the clear of the events that arrived before a write of 1, with one ``apb_pclk`` cycle before the access phase in which either outcome is allowed. The testbench sweeps the completion across each window.
     - rules 1 to 8 of the backend error interrupt in the interface, regfile unit testbench on the 1.1 sources (set edge, ``apb_irq`` edge and the clear window), new testbench cases with the reference model following the windows
     - closed: regfile and TAP unit testbenches pass on the 1.1 sources and fail on 1.0's; the ``irq`` run and the reference model of bit 3 pass on the 1.1 sources (12 of 12 runs) and fail on 1.0's
   * - E5
     - The requirements' ``make signoff`` rebuilds every level with its ECOs. A target of its own for 1.1, and CI without coverage and mutants on the patched RTL, let a surviving mutant (``IRQ_ENABLE[3]`` stuck) land with CI green.
     - medium
     - ``make signoff`` builds and signs off 1.0 and 1.1, each with the project's own checks. CI runs lock, design, bench, coverage and mutants on the 1.1 configuration, because the frozen ``rtl/`` and ``tb/`` cannot change 1.0's results, and it keeps the flow through placement of 1.0.
     - CI, the record of ``make signoff`` from a clean checkout
     - closed: CI runs the function checks on the 1.1 configuration, and mutants pass there (27 of 30, 19 of 20); ``IRQ_ENABLE[3]`` stuck fails the regfile unit testbench and the ``irq`` run. ``make signoff THREADS=8`` from a clean checkout of commit b2d51b0 passed both releases in 4 h 2 min: SIGNOFF PASS for 1.0 (28 passed) and 1.1 (29 passed; ``lock`` not applicable without the shared lock), each with its own checks passing, setup +10.2 ps and hold +6.4 ps at FF for both (run 09 record, "Clean checkout")

Review of release 1.2
---------------------

The plan of release 1.2, revision 1.1 implemented again on the same floorplan for hold margin at FF, was reviewed against the requirements and release 1.1's records and scripts. Each finding was shown with a failing case, and the plan was corrected. The statuses are those of run 11 (``runs/r11_hold_respin.rst``), the database of release 1.2, and of run 10 where it stands alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - Run 09 added 90 cells and needed all three attempts of the held-net route (4, 1, then 0 markers), as did the clean-checkout run, from held M1 and M2 wires over new cells that the 36 nm check missed. A repair with more margin adds more cells, so the stage fails at the end of a three-hour build.
     - high
     - The check compared held shapes with a new cell's metal on the same layer only, and the three cells named had metal on M1 alone, so held M2 wires over their pins were never listed; held clock nets were neither listed nor released. Release 1.2 lists every held net, clock nets included, with an M1 to M3 shape over a new or resized cell padded by a site along the row (``flow/r12_held_nets.tcl``), lets attempts go on while each names new held nets up to 3 and one more per 50 cells (at most 8), and falls back to a repair at 5.5 ps more hold margin and the route of every net from its guides.
     - the attempt table of the run 10 record, a build with the fall-back forced, the held-net route study (``make held-route-study``)
     - open: the held-net route did not converge in either run. Run 10: after a repair of 371 cells the first attempt left 8 markers and the second, with the named held nets released, stalled at 70; the forced fall-back routed 57,255 nets with 0 markers in 3,468 s, its repair added 1,274 hold buffers and its route lost 2.7 ps of setup. Run 11: after a repair of 188 cells the first attempt left 2 markers, and the second, routing from the first one's result the 534 nets in and within 3 um of its markers, left 5; the stage fell back on its own (54,846 nets, 0 markers, 2,955 s, 392 hold buffers over global routing, 26.7 ps of setup lost and recovered by the final stage's threshold swaps), and a last hold stage routed 13 nets with every other wire held and 0 markers. Both runs' markers lie on select nets (10 to 16 pins) of a multiplexer block at x 50 to 88 um, y 35 to 60 um. The held-net route study on run 11's routed database (``runs/r12_held_route_study.rst``) found both of run 11's first-attempt markers on nets that were routed again only because the ECO's ``repair_timing`` swapped a threshold and took their wires off (115 of 404 nets listed); with the swaps applied by ``swapMaster`` ahead of the repair, 262 nets were listed and the first attempt was clean (0 markers, 1,175 s at 6 threads), and that database read -25.2 ps of setup at SS and +9.6 ps of hold at FF against run 11's -14.0 and +11.5 ps. Taken through release 1.2's last stages, it met the goals at sign-off (setup +12.0 ps, hold +13.0 ps, 44.54 mW) but failed the slew limit on 3 pins, the worst behind a driver that the final leakage recovery had taken to RVT, so no release uses the change. Run 10's markers were not on swapped cells' nets
   * - H2
     - The port delays count from the register nearest the mean arrival, which the hand-off SDC names by pin, so every mode's file changes with a new tree. The mean insertion delay also moves with the tree (run 06: 392.6 to 378.4 ps at SS), and a chip balanced to 1.1's latency loses hold at the boundary.
     - high
     - The same modes and budgets are promised, not the same file. The SDCs and the LEF are compared with release 1.1's with the reference pins masked, and the tree centres its branches on release 1.0's latency at the tree stage. The integration notes give the mean insertion delay of both releases at each corner.
     - the interface comparison against release 1.1, ``make views-check`` on the 1.2 views, the latency table of the integration notes
     - closed, run 11: the mean insertion delay is within 3.8 ps of 1.1's at every corner (integration notes); ``make interface-check`` finds the LEF and all four modes' SDCs equal to 1.1's with the reference pins masked and two merged BIST pattern registers read under 1.1's names (``tests/cases/r12_interface_renames.txt``, which gives the reason); ``make views-check`` passed all four parts on run 11's views
   * - H3
     - A clean build of unchanged commits already differs in 1.1's routed database files, the GDS dates and the ``src`` paths of the synthesized netlist, and showing that 1.0 and 1.1 still rebuild the same takes their whole four-hour build beside 1.2's.
     - medium
     - Release 1.2's changed stages are scripts of their own with a build folder of their own, and no input of a 1.0 or 1.1 stage changes. CI compares the committed input digests of every 1.0 and 1.1 stage, with the tool versions, in seconds (``make digests-check``).
     - CI's digest check, seen to fail on a changed ``flow/cts.tcl`` and on a missing input
     - closed: 38 stages (every stage of releases 1.0, 1.1 and 1.2) and 3 tools the same at the head; a comment added to ``flow/cts.tcl`` failed the check, and so did a comment added to ``flow/r12_tree.tcl`` and a tree latency of 391 ps once the check covered release 1.2
   * - H4
     - 1,288 of 4,752 hold buffers were taken to sit on macro inputs, and a goal of 3,500 would ask the rest to fall by 36% while the worst FF endpoints are functional D pins that restitching cannot reach.
     - medium
     - Release 1.1's hold buffers were classed by the endpoints that they serve before the run: 1,533 scan inputs, 2,702 D pins, 23 macro pins and 497 mixed, with no buffer on a macro net (1,288 is the count of macro input pins). The goal is the firm bound of 4,757, and the run record states the estimate from the classification and the tree trials.
     - the classification and estimate in the run 10 record, ``make check-hold-buffers`` on the final database
     - closed, run 11: 2,729 hold buffers against 4,757 (estimate 3,000, written after global routing); run 10 had 5,202, 1,274 of them from its fall-back's repair
   * - H5
     - A hold buffer on a macro's shared address net costs about 2 ps of SS setup for each ps of FF hold, and ``u_bitmap_3.u_macro/addr_in[3]`` has +12.8 ps of setup.
     - medium
     - Setup and hold of all 1,288 macro inputs were listed on 1.1's database: every input that needs hold delay has 300 ps of setup or more, and ``addr_in[3]`` has +298 ps of hold. Hold repair leaves the macro nets alone, so that delay goes on the fill and BIST sources, and ``u_bitmap_3``'s clock gets one buffer more for its setup.
     - the macro input table of the run 10 record, sign-off timing, ``make check-clocks``
     - closed, run 10: the least macro input setup at SS is +15.2 ps (``u_extent_2`` ``wd_in[126]``) and hold at FF +21.6 ps (``u_extent_1`` ``wd_in[3]``) in sign-off's ``func`` timing, and the macro clock pins are within 50 ps at SS and FF

Review of release 1.3
---------------------

The plan of release 1.3, revision 1.1 implemented again for a core clock of 950 MHz (``clk`` period 1.052 ns) and pin-compatible with release 1.2, was reviewed against the requirements and release 1.2's records, constraints and scripts. Each finding was shown with a failing case, and the plan was corrected. The statuses are those of run 13's final database (``runs/r13_speed_grade.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The absolute 640 ps east budget leaves the block 377 ps at 1.052 ns where it had 501 ps, so ``sub_ready`` to ``u_splitter.output_word`` (+169 ps at TT in run 10) would miss by 68 to 113 ps at SS. The plan named no port path among its hard paths.
     - high
     - Every west and east port path is timed at SS on release 1.2's database with the grade's SDC before the trial, and each one under +10 ps gets its means named: the input buffer and enable fan-out sized and placed at the edge, SLVT on the cone, the capture registers' clock later inside the 52.6 ps port-register window.
     - the port-path table before the trial (``make port-paths``, ``runs/r13_port_paths.txt``) and sign-off's port paths on the grade's final database
     - closed, run 13: before the trial, four input paths were under +10 ps at 1,052 ps on release 1.2's database (``sub_ready`` -86.0, ``cmd_valid`` -76.2, ``cpl_ready`` -65.1, ``fill_valid`` -15.3 ps) and each has its means in the record; on the grade's final database sign-off reads +12.1 ps of setup at SS at every endpoint, port paths included, and ``sub_ready`` to ``u_splitter.output_word[89]`` is the worst path at TT and FF (+115.6 and +155.4 ps)
   * - G2
     - In run 11 the fall-back route left -14.0 ps at SS and the final stage's swaps made it +12.1 ps; the study's route left -25.2 ps. With the critical cones in SLVT from placement, the same stages would end near -14 to -25 ps with no faster flavour left, and a gate of 5% of the period accepts -52.6 ps at placement.
     - high
     - The trial is judged at placement at +10 ps or better at SS with SLVT on at most 20% of cells, and the ECO and fall-back setup margins are set from the measured route losses (37 ps and 27 ps, each with the 10 ps goal).
     - the trial record and the table of setup and SLVT share by stage in the run 13 record
     - closed, run 13, with one deviation: trial 1 met the gate on the placement estimate (+15.8 ps, SLVT 3.61%) and lost it at the tree and global route (-22.2 ps); trial 2, on global-route parasitics with a swap margin for the tree's skew, reached +6.1 ps with SLVT on 4.46% and -12.7 ps after global routing, its one path short being the 30-cell carry chain behind ``u_resolver.owner_boundary[3]``, and the run went on from it after two trials, not the three that the plan asks for; trial 3, made afterwards as a study with the six capture registers that the ECO delays clocked 22 ps late at placement, met the gate (+12.0 ps, SLVT 4.42%); the ECO's threshold swaps (615 cells, 47 ps margin) and one clock buffer ahead of each of the chain's six capture registers took the routed database to +19.4 ps, the route of every net from that database kept +25.4 ps, and sign-off reads +12.1 ps at SS after the leakage stage with SLVT on 3.78% of cells
   * - G3
     - The plan budgeted one macro address pin; ``u_extent_2`` ``wd_in[126]`` (+15.2 ps in run 10) becomes -108.8 ps at 1.052 ns, and ``u_bitmap_3`` ``wd_in[88]`` comes from a BIST register of ``u_context`` that synthesis merged across the macro row.
     - medium
     - The macro-input table is read at 1.052 ns on release 1.2's database before the trial, with the means for every pin under +134 ps at 850 MHz, and the grade's synthesis keeps each wrapper's BIST registers apart (``flow/g950_synth_keep.tcl``).
     - the macro-input table before the trial (``runs/r13_macro_inputs.txt``) and sign-off timing on the grade's final database
     - closed, run 13: before the trial, 330 macro pins were under +10 ps at 1,052 ps on release 1.2's database, 307 of them fed by the two merged ``u_context`` BIST registers; the grade's synthesis keeps 100 BIST register groups apart (135 flops more); on the grade's final database no setup path at SS, macro inputs included, is under +12.1 ps in sign-off's timing, and the macro clock pins are within 50 ps of the port register mean at SS and FF (``make checks``)
   * - G4
     - Release 1.2's final stage calls the leakage recovery of ``flow/r12_power.tcl``, which reads no slew limit; in the held-net route study it took ``_55656_`` (OR5x1) from SLVT to RVT and sign-off failed ``electrical`` on 3 pins (357 ps against 320 ps).
     - medium
     - The grade runs release 1.2's tree and final stages with their recovery off (no thresholds), and a recovery that holds slew and capacitance as well as setup and hold is a stage of its own after the final stage (``flow/g950_leakage.tcl``), followed by extraction and the GDS.
     - ``make leakage-slew-test`` on the study's database, and sign-off ``electrical`` on the grade
     - closed, run 13: ``make leakage-slew-test`` on the study's database swaps ``_55656_`` at 150 ps and takes it back for slew (``_55657_/B`` 357.2 ps against 320 ps), and fails with the slew take-back off; on the grade's final database the leakage stage kept 13,111 swaps and took 215 back for slew, and sign-off ``electrical`` passes (worst slew 319.9 ps at SS against 320 ps)
   * - G5
     - The scan budget is ceil(0.45 x period), 530 to 474 ps, the four ``clk`` crossings and ``rst_n`` are bounded by the period (1,176 to 1,052 ps), and a new synthesis renames merged registers that the shift SDC names. A check that masks only the reference pins fails, and the integration notes' 530 ps is wrong for the grade.
     - medium
     - Every changed value is stated in the integration notes, and the grade's interface check reads the expected differences from ``tests/cases/g950_interface_expected.txt``, each with its reason, and fails on any other.
     - ``make interface-check`` of the grade's views against release 1.2's, seen to fail on an unlisted difference
     - closed, run 13: ``make interface-check`` on the grade's final views (``make views-only`` on run 13's final database) finds the LEF equal and each mode's SDC equal to release 1.2's but for the listed differences (period, scan budgets, five bounds, reference pins, 135 renames); it failed on a reference with a period of 1,000 ps and on a list missing the ``rst_n`` entry

Review of release 1.4
---------------------

The plan of release 1.4, release 1.3 implemented again from placement on as a base for metal-only ECOs, with spare cells and a multiplexer block that the held-net route can route, was reviewed against the requirements, release 1.3's record and the held-net route study. Each finding was shown with a failing case, and the plan was corrected. The statuses are those of run 14 (``runs/r14_eco_base.rst``), which stops at the ECO's held-net route, so the rows that need a final database stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Spare cells created at placement are in the database that release 1.0's stitch reads. The stitch traces the clock pin of every ``SDFH`` and ``SDFL`` flop to a port and finds none behind a TIELOx1 (64 flops), and release 1.2's tree walks each register's clock net back through a driver's ``A`` pin, which a tie cell lacks. Changing either script fails the digest check of releases 1.0 and 1.2.
     - high
     - The cluster sites are reserved by placement blockages from placement on, and the spare cells are created after the tree and the restitch, with only the new cells legalized (``flow/r14_spares.tcl``).
     - the build of release 1.4 through the tree and restitch with the sites reserved, the chain check and the tree's register count with the spares in the final database
     - partly closed: run 14 built the tree and the restitch with the sites reserved and created the 832 spares after them, and on its ECO-repaired database ``make check-spares`` (12 of 12) and ``make check-chains`` (16 chains, 0.19% apart, 108 lockups) passed with the spares present. The tree's register count on a final database is open.
   * - S2
     - The rows below the macro row and in the channels hold about 21,500 um2. After the halos, channel blockages, keep-out, context memory and multiplexer block, a grid of 30 x 20 um gives 27 to 40 legal sites for 64 clusters.
     - medium
     - A grid of about 24 x 16 um with each site stepped clear of the tap cells, and a spare list written from the placed database and committed with its generator (``doc/skien_srr_spares.txt``).
     - the spare list and its count against 64 clusters and 832 cells, a placement picture with the clusters marked in run 14's record
     - closed by run 14: 64 sites on a grid of 23.8 x 15.6 um (46 points refused), 832 cells as listed in ``doc/skien_srr_spares.txt``, picture ``runs/r14_spares.png``. The cells of the channels between the macros lie up to 47.5 um from a cluster, against the plan's 20 um.
   * - S3
     - Release 1.2's tree gave 58.3 ps of clock slew at TT in release 1.3 (59.9 ps on the held-net routed database) against the 55 ps planned, and the swap and leakage stages read only the Liberty limit of 320 ps and left 319.9 ps against the 300 ps planned.
     - medium
     - A flow-only transition limit of 300 ps (``constraints/g950/r14_flow.sdc``), read by the repairs and by the hold-swap and leakage stages, with the hand-off SDCs unchanged. A leaf setting of the tree is measured at the tree stage, and the leakage stage keeps a setup floor of 15 ps.
     - the own checks of the worst slew at SS (300 ps) and the clock slew at the registers at TT (55 ps) on the final database, the tree stage's report
     - partly closed: the tree stage read 29.7 ps of clock slew at TT on the placement estimate (run 13: 47.9 ps), and the 300 ps bound is in the flow SDC. The own slew checks on a final database are open.
   * - S4
     - Resizing 20 cells in the multiplexer block changes masters and moves their neighbours, so the ``[frozen]`` check with ``keep = ["base_layers"]`` fails on every run. The spares stand outside the block, so the real metal-only case is new nets that reach 12 to 20 um into the block with its nets held, which the probe did not exercise. Five masters of the planned mix were xp cells, which every stage bars.
     - high
     - The probe reconnects 20 multiplexer-cell inputs inside the block to spare outputs of the nearest clusters and connects spare gates of every master elsewhere, routed with every other net held and the base layers kept. The mix uses x1 cells.
     - the probe's held-net route (first attempt, no marker) and the ``[frozen]`` base_layers check of its own configuration
     - open: ``make r14-probe`` needs run 14's final database. On release 1.3's routed database as a stand-in, its held-net route left 6 markers in the multiplexer block, and its ``[frozen]`` check passed and failed as expected.
   * - S5
     - Five of revision 1.1's nine new registers are ``apb_pclk`` flops, and most registers below the macro row hang on clock gates (``u_splitter.u_buffer_gate`` clocks the 1,268 ``buffer_entry`` flops in run 13). The nearest ``clk`` leaf driver can be 10 to 20 um away, and run 06b read 109 ps of clock slew at TT on a register 48 um from its driver.
     - medium
     - A used spare flop takes the leaf of its RTL sibling's clock and gate, through the cluster's BUFx4 beyond 10 um, and is stitched by metal between two flops of that skew group's chain segment.
     - the integration notes' rule for spare flops, exercised by the next metal-only ECO
     - open: the rule stands in the integration notes (Release 1.4, Spare cells), and no ECO has used a spare flop
