Skien-SRR releases
==================

Every release of Skien-SRR uses one floorplan, pin map, power grid and bump map, those of release 1.0. Release 1.0 is the frozen RTL implemented from synthesis to GDS. Release 1.1 is revision 1.1 of the design, made as a functional ECO on the routed layout of release 1.0. Release 1.2 is revision 1.1 implemented again from placement on, for hold margin at FF. Release 1.3 is the 950 MHz speed grade of revision 1.1, implemented again from synthesis on the same floorplan, pins, power grid and bump map. Release 1.4, a base of the grade for metal-only ECOs, was set aside before it was finished and is not released. Release 1.5 is revision 1.2, which mends the BIST start crossing of the TAP, at the 950 MHz grade, implemented by release 1.3's flow from synthesis on.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Revision
     - Database
     - Sign-off configuration
     - Built by
   * - 1.0
     - 5672b22
     - 1.0
     - run 08, flow of commit bb14c91
     - ``signoff/skien_srr.toml``
     - ``make signoff-1.1``
   * - 1.1
     - d4a2fc3
     - 1.1
     - run 09 (commit dd96407), an ECO on run 08's final database
     - ``signoff/skien_srr_r11.toml``
     - ``make signoff-1.1``
   * - 1.2
     - a149021
     - 1.1
     - run 11, flow of commit e1f89aa
     - ``signoff/skien_srr_r12.toml``
     - ``make signoff-1.2``
   * - 1.3
     - 851d707
     - 1.1
     - run 13, flow of commit 82f997b
     - ``signoff/skien_srr_950.toml``
     - ``make signoff-1.3``
   * - 1.5
     - 9b4734a
     - 1.2
     - run 15, release 1.3's flow with the stages of ``mk/r15.mk``
     - ``signoff/skien_srr_r15.toml``
     - ``make signoff-1.5`` and ``make signoff``

A release is signed off when ``signoff run`` with ``--release`` on its configuration gives SIGNOFF PASS on its database and every own check of the release passes on the same database. Releases 1.0, 1.1, 1.2, 1.3 and 1.5 were signed off this way. A recording run (``--record``) first writes the release's figures to ``runs/signoff.csv``, and the release run compares its own figures with them. Until a release passes, each miss stands in ``signoff/pending`` with its figure. Releases 1.0 and 1.1 still build at the head, because ``make digests-check`` finds the inputs of their 21 stages and 3 tools equal to the committed digests.

The design is flat, so the requirements' rules for a hierarchy (flat timing across levels, an IR budget shared between levels) apply with one level. In every release the figures at the macro pins, the macro power and the IR drop rest on the typical-only SRAM views and are estimates.

Release 1.0
-----------

Release 1.0 is commit 5672b22, the design of run 08 (``runs/r08_eco_reroute.rst``). A local tag ``v1.0`` marks it where one was made, and a fresh clone has none. Run 08 is the flow of commit bb14c91. Its stages through detailed routing are those of run 07, whose input digests equal that commit's, and its ECO stage repaired the routed database and routed it again from its guides. The RTL is that of the freeze below. On the database of run 08, ``signoff run signoff/skien_srr.toml --release`` gives SIGNOFF PASS (29 passed), and every own check passes on it.

.. image:: ../runs/skien_srr_routed.png

The picture is the routed design of run 08 (241.38 x 160.92 um): the macro row along the north edge, the keep-out at the north-east corner and the context memory below it.

``make signoff`` from a clean checkout of bb14c91 gave the same databases byte for byte from global routing to the final stage, SIGNOFF PASS and all five own checks passing, in about three hours at 8 threads. The hand-off views were built from run 08's database by ``make views`` and read back by ``make views-check``, which are now ``make views10`` and ``make views10-check`` and write into ``build/views10/``. The 12 sessions of four modes and three corners came within 0.7 ps of sign-off's slacks, the models' port slacks within 2.1 ps of the netlist's with output hold aside, the shift of all 16 chains from the delivered chain file passed, and BIST through APB and the TAP passed with all ten macros.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - setup at SS, every mode, extracted
     - no violation
     - +10.2 ps
     - run 08, ``signoff`` slack
   * - hold at SS, TT and FF, every mode
     - no violation
     - +6.4 ps (FF), +17.7 ps (TT), +22.7 ps (SS)
     - run 08, ``signoff`` slack
   * - port registers' clock against the mean
     - within 58.8 ps (5%)
     - 37.6 ps at SS, 30.1 at TT, 25.3 at FF, 0 of 683 over
     - run 08, ``signoff`` clocks
   * - clock slew at registers, TT
     - 60 ps
     - 42.4 ps, 0 of 8,465 pins over
     - run 08, ``signoff`` clocks
   * - macro clock pins against the port registers' mean
     - within 50 ps
     - -39.3 to +11.1 ps at SS, -13.9 to +22.4 ps at FF
     - run 08, ``make check-clocks``
   * - slew and capacitance
     - 320 ps, Liberty limits
     - 291 ps and 13.7 fF worst, no pin over
     - run 08, ``signoff`` electrical
   * - DRC, LVS, routing
     - clean
     - pass, 0 router markers
     - run 08
   * - outline
     - at most 38,882 um2 at 1.5 : 1
     - 241.38 x 160.92 um, 38,843 um2
     - run 08, ``signoff`` goals
   * - static IR drop, workload
     - 2.4% at the load (3% at 1.25 times)
     - 1.27% VDD, 0.96% VSS by ``signoff``; 10.03 mV (1.59%) at 1.25 times by the own check
     - run 08
   * - static IR drop, BIST on all ten macros
     - 2.4% at the load (3% at 1.25 times)
     - 1.71% VDD, 1.50% VSS by ``signoff`` in the bist mode; 13.45 mV (2.13%) at 1.25 times by the own check
     - run 08, ``make ir-bist``, ``make check-ir``
   * - static IR drop, scan shift
     - 3% at 1.25 times
     - 1.52 mV VDD, 1.37 mV VSS at 1.25 times (own check, activity 0.5 assumed on every net)
     - run 08, ``make check-ir``
   * - power at the workload
     - none
     - 45.6 mW (macros 27.2 mW at 2.5 mW each or Liberty's figure if higher)
     - run 08, ``signoff`` power
   * - command rate, sustained workload
     - at least 0.98
     - 1.000, with every sub-read completed within 54 cycles of its transfer (the bench's backend takes 16 to 48)
     - bench ``+test=workload``
   * - sub-read rate, sustained workload
     - at least 0.98
     - 1.000
     - bench ``+test=workload``
   * - sub-read rate, 17 to 64 runs a command
     - at least 0.98
     - 1.000
     - bench ``+test=split``
   * - first sub-read after its command
     - at most 8 cycles
     - 7 cycles
     - bench ``+test=latency``
   * - BIST of all ten macros
     - under 20,000 cycles
     - 5,451 (APB), 6,939 (TAP)
     - bench ``+test=bist_apb``, ``+test=bist_tap``
   * - gate-level BIST through the TAP and APB
     - both pass
     - pass on the synthesized and the final netlist, 4 starts each
     - run 08, ``signoff`` gatesim
   * - placed cells
     - about 50,000
     - 56,333 by sign-off (standard cells without taps, fill, decap and macros, 7,745 um2); 45,403 in the synthesized netlist without buffers and ties
     - run 08, ``signoff`` placement
   * - utilization of the core less the keep-out
     - 54%
     - 53.8%
     - run 08, ``make check-utilization``
   * - SLVT share of cells
     - at most 28%
     - 3.77%
     - run 08, ``make check-vt``
   * - scan chains
     - 16, lengths within 2%, lockups at every crossing
     - 16 of 512 to 513 flops (0.19%), 109 crossings with 109 lockups; shift simulation passes
     - run 08, own checks
   * - control outputs after reset, four-state
     - never unknown
     - pass, netlist and RTL
     - run 08, ``make xcheck``
   * - RTL line and branch coverage
     - at least 90%
     - 98.3% of lines, 97.3% of branches
     - run 08, ``signoff`` coverage
   * - mutants caught
     - 26 of 30, 14 of 20 control
     - 27 of 30, 19 of 20 control
     - run 08, ``signoff`` mutants
   * - hold buffers after the tree
     - none
     - 4,599 (run 06b 4,800, run 05c 5,223)
     - run 07, whose tree run 08 took

The cells of run 08's final database, counted by ``scripts/cell_counts.tcl``, add up to sign-off's placed count:

.. list-table::
   :header-rows: 1

   * - Cells of run 08
     - Count
     - Area (um2)
   * - logic cells
     - 37,024
     - 3,582
   * - flops (153 of them off the chains)
     - 8,356
     - 3,040
   * - clock gates
     - 24
     - 6
   * - lockup latches
     - 109
     - 24
   * - clock tree buffers and inverters
     - 1,238
     - 240
   * - clock tree dummy loads
     - 866
     - 105
   * - hold buffers
     - 4,752
     - 346
   * - other buffers (ports, repair, scan input)
     - 3,796
     - 394
   * - tie cells
     - 168
     - 7
   * - placed standard cells (sign-off's figure)
     - 56,333
     - 7,745
   * - taps
     - 3,930
     - 115
   * - fillers
     - 35,956
     - 749
   * - decaps
     - 60,116
     - 12,940
   * - macros
     - 10
     - 11,821

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 4c03b01, whose RTL ran through run 05. The last changes before the freeze were the read steering of the intake, the registered fill write and the BIST broadcast registered in each wrapper (runs 02 and 03), and the power-up order of the resets, which changed the interface and not the RTL. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``. Revisions of the function are patches in ``eco/``, and ``rtl/`` stays as frozen.

Build dates
~~~~~~~~~~~

The flow's ``6_final.gds`` and ``7_final.gds`` carry KLayout's time of streaming in the library and cell records, so they differ between builds in those dates alone. Two clean builds of 1.0 differed in 1,206 bytes, and a KLayout XOR of the two layouts found 0 shapes on all 43 layers. The hand-off ``skien_srr.gds`` has the dates set to zero by ``scripts/gds_timestamps.py`` and is the same bytes on every build. ``write_spef`` stamps its ``*DATE`` line likewise. Two extractions of run 08's database differed in that line alone, and the SPEF view is written with a fixed date.

ECO route
~~~~~~~~~

The ECO stage of release 1.0 routes the whole block again from its guides, which takes about 58 minutes at 8 threads however few nets change (run 08: 130 new cells, 254 changed nets). Routing only the changed nets stopped twice on pins of untouched nets (DRT-1231, runs 06b and 07), and an in-session retry left 618 markers (run 07c).

Surviving mutants
~~~~~~~~~~~~~~~~~

Four drawn mutants survive, and none of them shows at the ports as the interface specifies them. A port trace of all 11 bench runs with each survivor was compared cycle by cycle with the trace without it, on release 1.0's bench. The same four survive on the 1.1 sources, where the clock-gate mutant is drawn as number 11 (clean-checkout run of b2d51b0). The port-trace comparison was not repeated on the 1.1 bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 10
     - clock inverted at ``u_regfile.g_counter[1].u_gate``
     - SUBREAD_COUNT counts each sub-read half a cycle early, so a read can return the next ``clk`` cycle's count, which the interface's rule for counter reads (a value from any ``clk`` cycle within the access) allows.
   * - 15
     - ``u_scoreboard.retire_select[41]`` stuck at 0 for ``allocated``
     - Context 41's allocation bit is read only together with its outstanding count, which is zero from its retire until its next record, so the bit left set changes no output.
   * - 24
     - ``u_context.applied_checkerboard`` stuck at 1
     - A fault-free context memory also passes March C- with two checkerboard backgrounds, and the other read data reaches only ``cpl_data`` while ``cpl_valid`` is low, which the interface leaves free.
   * - 96
     - ``u_bitmap_3.applied_enable`` stuck at 1
     - Bitmap 3 runs March C- while the mask leaves it out and its pass bit is masked. BIST leaves every tag word invalid, so no command reads the overwritten words before a fill rewrites them.

Commands of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make gds``
     - the flow stages up to ``build/pd/6_final.gds``, each redone only when its inputs' content changes
   * - ``make bumps``
     - the bump feed points in ``signoff/skien_srr.bumps.toml``, from the power grid
   * - ``make views10``, ``make views10-check``
     - the hand-off views of release 1.0, from run 08's database, in ``build/views10/``, and their four checks
   * - ``make check-floorplan``
     - the floorplan and scan checker of CI on a final database (``ODB=``, default 1.0's)

Release 1.1
-----------

Release 1.1 is commit d4a2fc3, revision 1.1 of the design. It adds bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` for read completions with status backend error, and sets ``ID`` to 0x5352_0101 and ``IDCODE`` to 0x2535_2001 (version 2). It is a functional ECO on the routed layout of release 1.0, made by run 09 (``runs/r09_functional_eco.rst``). ``rtl/``, ``tb/`` and ``tests/unit/`` stay at 1.0, and the patches in ``eco/`` give the 1.1 sources under ``build/eco11/src``.

``make signoff-1.1`` builds and signs off release 1.0 and then release 1.1 on its database, each with its own checks. On run 09, ``signoff run signoff/skien_srr_r11.toml --release`` gave SIGNOFF PASS (30 passed, ``build/signoff/r11``) after a recording run (``--record``, 29 passed). The 1.1 views were built from run 09's database into ``build/views11/`` by ``make views11``, and ``make views11-check`` passed all four of its parts on them: the 12 timing sessions within 2 ps of sign-off, the models' port slacks within 3 ps, the shift of all 16 chains from the 1.1 chain file, and BIST through APB and the TAP.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Measured
     - Run
   * - setup at SS, every mode
     - at least +10 ps (release 1.0: +10.2 ps)
     - +10.2 ps
     - run 09, ``signoff`` slack
   * - hold at FF, every mode
     - at least +6 ps (release 1.0: +6.4 ps)
     - +6.4 ps (FF), +17.7 ps (TT), +21.8 ps (SS)
     - run 09, ``signoff`` slack
   * - cells added
     - at most 260 (twice the estimate of 130)
     - 90: 47 copied gates, 9 registers, 9 tap buffers, 20 long-wire buffers, 5 hold buffers
     - run 09, ``signoff`` frozen
   * - nets rerouted
     - at most 224 (twice the estimate of 112)
     - 195 by sign-off; 198 routed with 56,764 nets held, 0 of them changed
     - run 09, ``signoff`` frozen, ``reports/7_2_route.txt``
   * - frozen ports, pins, pin order, outline, placement
     - no change
     - 0 changes each; 0 cells removed, moved or resized
     - run 09, ``signoff`` frozen
   * - release 1.0's worst endpoints
     - keep their slack
     - setup: the worst 20 within 0.4 ps, 3 of 366 under 100 ps worse by more than 1 ps (3.7 ps at most); hold: the worst 20 within 0.1 ps
     - run 09, ``make eco11-slack``, ``runs/r09_slack_compare.txt``
   * - equivalence with the 1.1 synthesis and RTL
     - pass
     - pass
     - run 09, ``signoff`` equiv, rtl
   * - port registers' clock against the mean
     - within 58.8 ps
     - 37.6 ps at SS, 30.0 at TT, 25.3 at FF, 0 of 685 over
     - run 09, ``signoff`` clocks
   * - clock slew at registers, TT
     - 60 ps
     - 42.4 ps, 0 of 8,474 pins over
     - run 09, ``signoff`` clocks
   * - DRC, LVS, routing
     - clean
     - pass, 0 router markers
     - run 09
   * - static IR drop, workload
     - 2.4% at the load
     - 1.27% VDD, 0.96% VSS
     - run 09, ``signoff`` ir
   * - power at the workload
     - none
     - 45.6 mW
     - run 09, ``signoff`` power
   * - scan chains
     - lengths within 2%, lockups at every crossing
     - 16 of 512 to 518 flops (1.16%), 109 lockups; shift simulation passes on all 16
     - run 09, ``make scan-sim``
   * - own checks on the 1.1 database
     - all pass
     - utilization 53.8%, SLVT 3.77%, chains equal to the 1.1 chain file, macro clock pins within 50 ps, IR at 1.25 times 10.03 mV (workload), 13.45 mV (BIST), 1.52 mV (shift); four-state reset check passes
     - run 09, ``make signoff-1.1``
   * - bench, coverage, mutants on the 1.1 sources
     - pass, 90%, 26 of 30 and 14 of 20
     - 12 of 12 runs; 98.3% of lines, 97.3% of branches; 27 of 30, 19 of 20 control
     - run 09, ``signoff``

From a clean checkout of commit b2d51b0, ``make signoff THREADS=8``, which then built releases 1.0 and 1.1, gave SIGNOFF PASS for 1.0 (28 passed) and 1.1 (29 passed, ``lock`` not applicable outside this workspace), and the own checks of both passed. Both had setup +10.2 ps at SS and hold +6.4 ps at FF. The held-net route needed three attempts there, as in run 09.

Commands of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff-1.1``
     - release 1.0 from a clean checkout to GDS, ``signoff run signoff/skien_srr.toml --release`` and its own checks (``scan-sim``, ``xcheck``, ``ir-bist-window``, ``ir-bist``, ``checks``), then release 1.1's ECO on 1.0's database, ``signoff run signoff/skien_srr_r11.toml --release`` and the same own checks on it. It fails if any of them fails. It took 4 h 2 min at 8 threads from a clean checkout of b2d51b0, both releases passing.
   * - ``make eco11-gds``
     - the 1.1 stages: patched sources, synthesis, cone stage, held-net route, fill and GDS in ``build/eco11/pd/``
   * - ``make eco11-slack``, ``make eco11-picture``
     - release 1.0's worst endpoints timed on both databases, and the picture of the new cells
   * - ``make views11``, ``make views11-check``
     - the hand-off views of release 1.1, from its ECO database, in ``build/views11/``, and their four checks
   * - ``make check-floorplan ODB=build/eco11/pd/7_final.odb CHECKS_DIR=build/checks11``
     - the floorplan and scan checker of CI on release 1.1's final database

Release 1.2
-----------

Release 1.2 is commit a149021. It is revision 1.1 implemented again from placement on, on release 1.0's floorplan, pins, power grid and bump map, to give the chip hold margin at FF. Its database is that of run 11 (flow of commit e1f89aa, ``runs/r11_hold_respin.rst``), the second attempt after run 10 (``runs/r10_hold_respin.rst``).

.. image:: ../runs/skien_srr_r12_routed.png

The picture is the routed layout of run 11, on the floorplan of release 1.0.

``signoff run signoff/skien_srr_r12.toml --record`` gave SIGNOFF PASS with 28 passed on run 11's database (``build/signoff/r12_record``). ``make signoff-1.2`` runs the same command with ``--release`` and then the own checks of release 1.1 with the hold buffer count (``check-hold-buffers``). On run 11's database it gave SIGNOFF PASS with ``--release`` and 29 passed (``build/signoff/r12``), and every own check passed (``release 1.2: signoff and own checks passed``). The databases were current, so that run made sign-off and the own checks alone, in 37 minutes at 8 threads. The hand-off views passed ``make views-check`` in all four parts, and ``make interface-check`` found them equal to release 1.1's in all five sections.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Measured
     - Run
   * - hold at FF, every mode, extracted
     - at least +12 ps (release 1.1: +6.4 ps)
     - +13.6 ps at ``u_splitter.buffer_entry[764]/SI`` (TT +18.6, SS +26.7)
     - run 11, ``signoff`` slack
   * - setup at SS, every mode
     - at least +10 ps
     - +12.1 ps at ``u_splitter.g_adder[1].entry[76]``
     - run 11, ``signoff`` slack
   * - power at the workload
     - at most 45.58 mW (release 1.1)
     - 44.54 mW
     - run 11, ``signoff`` power
   * - hold buffers
     - at most 4,757 (release 1.1), estimate 3,000
     - 2,729: 2,168 at the tree, 167 at global routing, 392 in the fall-back's repair, 2 in the last hold repair
     - run 11, ``make check-hold-buffers``
   * - port registers' clock against the mean
     - within 58.8 ps
     - 31.6 ps at FF, 29.5 at SS, 0 of 683 over
     - run 11, ``signoff`` clocks
   * - mean ``clk`` insertion delay against release 1.1's
     - within 10 ps
     - 351.9, 260.2 and 207.6 ps at SS, TT and FF (+3.8, +1.9, +0.6 ps)
     - run 11, ``signoff`` clocks
   * - clock slew at registers, TT
     - 60 ps
     - 39.4 ps
     - run 11, ``signoff`` clocks
   * - static IR drop, workload
     - 2.4% at the load
     - 1.27%
     - run 11, ``signoff`` ir
   * - DRC, LVS, routing
     - clean
     - pass, 0 router markers
     - run 11
   * - own checks of release 1.1
     - all pass
     - pass: utilization 53.36%, SLVT 1.44%, 16 chains of 513 to 514 flops with 117 lockups and the chain file, macro clock pins within 50 ps, IR at 1.25 times 10.01 mV (workload) and 14.10 mV (BIST), shift simulation of all 16 chains, four-state check, 2,729 hold buffers
     - run 11, ``make signoff-1.2``
   * - hand-off views
     - ``make views-check`` passes; LEF and SDCs as release 1.1's with the reference pins masked
     - ``make views-check`` 4 of 4 (12 timing sessions within 2 ps of sign-off, models within 3 ps, shift of 16 chains, BIST via APB and TAP); ``make interface-check`` equal in all 5 sections, two merged BIST pattern registers read under 1.1's names (``tests/cases/r12_interface_renames.txt``)
     - run 11, ``make views-check``, ``make interface-check``

First attempt
~~~~~~~~~~~~~

Run 10, the first attempt at release 1.2, missed hold (+3.5 ps), setup (+7.3 ps), power (45.81 mW), one port register (74 ps) and the hold buffer bound (5,202). Its causes were read on its databases and set run 11's changes. The flow picked the register that the port budgets count from before its parasitics were in, so it read +11.7 ps where sign-off read +3.5 ps. The restitch gave chain 13 a new last flop that the tree had not balanced. Cells with setup to spare stayed LVT. The held-net route restarted each attempt from the repair.

Clean checkout
~~~~~~~~~~~~~~

A clone of commit c47257e with the fix of commit 9086e78 built every stage of release 1.2 with ``make signoff THREADS=8`` in 3 h 34 min. Its ECO stage repeated run 11's held-net route, 2 markers, then 5, then the fall-back, clean. It then gave SIGNOFF PASS with ``--release`` (28 passed, ``lock`` not applicable outside this workspace) and ``release 1.2: signoff and own checks passed`` in another 40 minutes, with the figures of run 11: setup +12.1 ps, hold +13.6 ps, 44.54 mW and 2,729 hold buffers. Its final DEF and netlist are the same files as run 11's, and its GDS is the same with the dates zeroed. The databases from ``5_1_grt.odb`` on differ from run 11's in the order of some internal records, with the same DEF and route guides.

That run first stopped after the GDS, because ``make signoff-1.2`` remade release 1.0's bump map stage, which needs ``build/pd``. The target now reads the committed bump map.

Held-net route
~~~~~~~~~~~~~~

Release 1.1's held-net route needed three attempts in run 09 and in its clean-checkout run. Release 1.2's held-net route did not converge in either of its runs, so both fell back to a repair at 5.5 ps more hold margin and the route of every net. In run 11 the fall-back's repair added 392 hold buffers and its route lost 26.7 ps of setup, which the final stage's threshold swaps recovered without a wire changed. The ECO stage takes about two hours at 8 threads. Run 10's fall-back was forced, and run 11's came on its own.

A study on run 11's routed database (``runs/r12_held_route_study.rst``, run 11s) found the markers on select nets of a multiplexer block (x 50 to 88 um, y 35 to 60 um). Both of run 11's first-attempt markers lay on nets that the ECO routed again only because ``repair_timing`` had swapped a cell's threshold and taken its nets' wires off. With the swaps applied by ``swapMaster`` ahead of the repair, the held-net route was clean at its first attempt. Release 1.2's last stages took that database to setup +12.0 ps, hold +13.0 ps and 44.54 mW at sign-off, but sign-off failed the slew limit on 3 pins (357 ps against 320 ps). The worst lies behind a driver that the final stage's leakage recovery, which does not read the slew limit, had taken to RVT. No release uses the change.

Leakage recovery and the slew limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's leakage recoveries by threshold swap (``flow/r12_power.tcl``, in the tree stage and the final stage) judge setup slack and hold, not the slew limit. Run 11 passed sign-off's slew check. The same final stage on the held-net route study's database took a weak driver (``_55656_``, OR5x1) from SLVT to RVT, and sign-off found 357 ps of slew at SS against the 320 ps limit. A respin should give the recovery a slew floor or repair slew after it. Release 1.2 is unchanged.

Commands of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff-1.2``
     - release 1.2 from a clean checkout to GDS (the 1.1 synthesis, 1.0's scripts to the first stitch, then the stages of ``mk/r12.mk``: tree, restitch, tree-stage repair with RVT swaps, global routing, detailed routing, ECO repair and held-net route with its fall-back, last hold repair, final threshold swaps and fill), ``signoff run signoff/skien_srr_r12.toml --release``, and the own checks of 1.1 with ``check-hold-buffers`` on it. It fails if any of them fails. From a clean checkout (commit 9086e78's target, stages of c47257e) it took 4 h 14 min at 8 threads, 2 h of it in the ECO stage, with other runs at 6 threads beside it for most of the time.
   * - ``make r12-gds``
     - the 1.2 stages up to ``build/r12/pd/6_final.gds``. ``R12_ECO_FALLBACK=1`` forces the fall-back of the ECO's route.
   * - ``make views12``, ``make views12-check``
     - release 1.2's hand-off views from its final database in ``build/views12/`` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, one SDC per mode, chain order, test program description), and their four checks
   * - ``make interface-check``
     - the LEF and each mode's SDC of a views folder (default ``build/views/``) against release 1.1's, with the reference pins masked
   * - ``make hold-classes``, ``make macro-inputs``
     - hold buffers by the endpoints they serve, and setup and hold of every macro input, on a final database (``HOLD_STUDY_DB=``, default 1.1's)
   * - ``make held-route-study``
     - the held-net route study on run 11's routed database (``build/r12/pd``): setup swaps chosen by ``repair_timing``, applied by ``swapMaster``, then release 1.2's ECO repair and held-net route in ``build/held_route_study/pd``, about 30 minutes at 6 threads and 23 GB. ``make held-route-study-timing`` extracts and reads its slacks, and ``make eco-swap-nets`` lists the nets that run 11's ECO routed again only for threshold swaps.

Release 1.3
-----------

Release 1.3 is the 950 MHz grade of revision 1.1 (``clk`` period 1.052 ns), pin-compatible with release 1.2 and meant to be sold beside it. It keeps release 1.2's RTL, testbench, outline, pins, macro positions, power grid, bump map and modes, with APB at 100 MHz, TCK at 25 MHz and scan shift at 100 MHz. Its limits are the locked ``signoff/skien_srr_950.limits.toml``, included by ``signoff/skien_srr_950.toml``, and its constraints are the grade SDCs in ``constraints/g950/``. The flow is ``mk/r13.mk``: the grade's synthesis at 1.052 ns with each memory wrapper's BIST registers kept apart, release 1.0's scripts through the stitch, an SLVT-first setup repair on global-route parasitics, release 1.2's scripts from the tree to the final stage run with the grade's folder, SDC and margins, an ECO that applies threshold swaps and capture-clock buffers ahead of release 1.2's repair, the route of every net from the repaired database, hold and slew mended by threshold swaps, release 1.2's last hold repair and final stage, and a leakage recovery that holds slew and capacitance as a stage of its own before the GDS. ``make signoff-1.3`` builds and signs it off with its own checks, and ``make views`` builds its hand-off views.

Release 1.3 is commit 851d707, the database of run 13 (flow of commit 82f997b, ``runs/r13_speed_grade.rst``). The held-net route of the ECO did not converge on the grade's database in its first or second attempt, in the multiplexer block of ``u_splitter`` where release 1.2's stalled, so the grade's ECO routes every net from its own repaired database at once (``r13-eco-route``, release 1.2's fall-back script, 3,679 s at 8 threads, 0 markers), then mends hold and slew by threshold swaps that change no wire (``r13-eco``, ``flow/g950_hold_swap.tcl``: 169 cells one flavour slower for hold, one driver faster for slew, hold at FF +4.1 to +12.6 ps), and release 1.2's last hold repair at 12.5 ps finds nothing left. ``signoff run signoff/skien_srr_950.toml --record`` wrote its figures, and ``make signoff-1.3`` gave SIGNOFF PASS with ``--release`` on run 13's database with every own check passing: SIGNOFF PASS with 29 checks passed (setup +12.1 ps at SS, hold +12.5 ps at FF, 50.75 mW, mean latency within 3.0 ps of release 1.2's), in 2,466 s at 6 cores with every stage current. A fresh clone of commit 82f997b with an empty build folder built release 1.3 to its GDS at 8 threads in 10,744 s (``make r13-gds``, beside other runs) with every database byte for byte equal to run 13's, from ``5_2_route.odb`` to ``7_final.odb``, ``7_final.def`` and ``7_final.v`` (the SPEF differs in its date line alone). Brought to commit b3bc98f, which changes no stage input, its ``make signoff`` found every stage current and gave SIGNOFF PASS with ``--release`` (28 passed; ``lock`` not applicable, since the clone has no lock folder beside it to compare) with every own check passing, in 2,678 s, and with every sign-off figure equal to run 13's but the simulator's time. From the empty build folder to the end of the sign-off took 3 h 44 min.

Release 1.4 (not released)
--------------------------

Release 1.4 is to be release 1.3 implemented again from placement on as a base for metal-only ECOs, pin-compatible with it: 64 clusters of spare cells in sites reserved at placement and created after the restitch (``flow/r14_spares.tcl``, ``doc/skien_srr_spares.txt``), the multiplexer block of ``u_splitter`` spread at global placement (``flow/r14_mux.tcl``), the six capture clocks of the carry chain planned late at placement and built by the tree, far leaves and clock gates given copies of their drivers at the tree (``flow/r14_tree.tcl``), a flow-only transition bound of 300 ps (``constraints/g950/r14_flow.sdc``), and an ECO whose held-net route must converge with no route of every net (``flow/r14_eco_route.sh``). Its flow is ``mk/r14.mk``, its configuration ``signoff/skien_srr_r14.toml`` (setup at SS at least +15 ps, hold at FF at least +12 ps, 54.0 mW, clock slew 55 ps), and ``make signoff-1.4`` is to build and sign it off with release 1.3's own checks, the slew check at 300 ps and the spare check.

Run 14 (``runs/r14_eco_base.rst``) met the placement gate (+12.9 ps at SS on global-route parasitics, SLVT 4.33%), held every clock pin to 29.7 ps at TT at the tree, and kept the spares and chains intact through the ECO's repair, but its held-net route left three markers in each of two attempts, at the keep-out's south edge, at a macro edge and on one select net among the spread multiplexer cells, and its hold buffers (3,941 by global route) exceed release 1.3's 3,855. It has no final database and has not been signed off. Its work was set aside for the mend of revision 1.2, and its flow stays in the tree, outside ``make signoff`` and CI, and still builds at the head (``make r14-gds``, covered by ``make digests-check``).

Release 1.5
-----------

Release 1.5 is revision 1.2 at the 950 MHz grade, pin-compatible with release 1.3. Revision 1.2 is revision 1.1 with the BIST start crossing of the TAP mended (``eco/rev12/rtl.patch``): in reset the ``clk`` side's acknowledge keeps ``acknowledge & request_clk``, so a start that was served is never served again, and the edge that enters Test-Logic-Reset clears the queued start and the request. The interface's ``rst_n`` row gives the outcome of a reset that meets a start, and the interface, the integration notes and the test program add a power-up order: the TAP is reset before ``rst_n`` is released, at power-up and on leaving scan test. ``ID`` and ``IDCODE`` keep revision 1.1's values. Its bench is revision 1.1's with ``eco/rev12/tb.patch``, which adds the TAP start cases to ``+test=resets +part=tap``, credits a sub-read completion taken as ``rst_n`` falls, and applies the clock phases that each seed draws. ``make rev12-src`` writes the sources to ``build/rev12/src``, and ``eco/rev12/design.json`` names them.

The flow is release 1.3's from synthesis on (``mk/r15.mk``, build folder ``build/r15``) with its configuration ``signoff/skien_srr_r15.toml`` (release 1.3's limits and goals). Two ECO stages differ, each because release 1.3's stopped on run 15's database. ``r15-eco-swap`` drops a size-up that ``repair_timing -sequence vt_swap`` chose among its threshold swaps (``flow/r15_swap_vt.tcl``), and the route of every net keeps a result with router markers for ``r15-eco-mend``, which routes the nets in them again with every other wire held (``flow/r15_eco_mend.sh``). Run 15 is recorded in ``runs/r15_tap_start.rst``.

``signoff run signoff/skien_srr_r15.toml --record`` gave SIGNOFF PASS with 28 passed on run 15's final database (``build/signoff/r15_record``): setup +13.1 ps at SS and hold +13.2 ps at FF in every mode, 50.82 mW at the workload (an estimate, on typical-only SRAM views), clock slew 46.7 ps at TT, mean ``clk`` latency 356.2 ps at SS, port registers within 22.9 ps of it, IR drop 1.42%, 0 router and DRC violations, LVS clean.

``make signoff-1.5`` then gave SIGNOFF PASS with ``--release`` on the same database, 29 passed (``build/signoff/r15``, ``record`` within its bars), and every own check passed (``release 1.5: signoff and own checks passed``): shift of all 16 chains, the four-state reset check, gate-level BIST through APB and the TAP on the final netlist, the BIST power window, utilization 54.39%, SLVT 3.85%, chains, macro clock pins, IR drop at 1.25 times (11.20 mV for the workload, 11.30 mV in BIST, 1.48 mV in shift, against 18.90 mV), mean ``clk`` latency within 4.3 ps of release 1.2's at each corner, and 4,261 hold buffers against release 1.1's 4,757. The hold buffers exceed release 1.3's 3,855 and the estimate of 3,050 that the check carries from release 1.3. The run used 8 threads with every stage current and took 45 minutes. ``make signoff`` now builds release 1.5.

The hand-off views were built from run 15's final database by ``make views-only``. ``make interface-check`` finds the LEF and every mode's SDC equal to release 1.3's record, with one instance renamed by revision 1.2 and listed with its reason (``tests/cases/r15_interface_renames.txt``); without that list it failed on the shift SDC. ``make views-check`` (with run 15's recording run as the sign-off report) passed three of its four parts: the 12 timing sessions within 2 ps of sign-off, the shift of all 16 chains, and BIST through APB and the TAP. The model check failed on one port: the SS model's output setup at ``cmd_ready`` reads 3.2 ps above the flat netlist (24.98 against 21.76 ps), against its tolerance of 3 ps, the interpolation of the output's driver over the load that the check's own notes describe. The tolerance was left as it is, so a chip top should time that port flat. The release was not built from a clean checkout in this run.

