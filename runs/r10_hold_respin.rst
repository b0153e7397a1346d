Run 10: release 1.2, revision 1.1 implemented again for hold margin at FF
==========================================================================

Release 1.1 keeps +6.4 ps of hold at FF (+4.4 ps on the flow's own constraints, at ``u_intake.capture_command[24]``), while the block's hold in flat chip timing has read 4 to 6 ps worse than alone. Run 10 implements revision 1.1 again from placement on, on release 1.0's floorplan, pins, power grid and bump map, with the clock tree, the chain order and the hold repair planned for +12 ps at FF. The netlist is the 1.1 synthesis (``build/eco11/1_synth.v``); the stages up to the first stitch are release 1.0's scripts in ``build/r12/pd``, and every stage from the tree on is a script of its own (``mk/r12.mk``).

Release 1.1's hold buffers
--------------------------

``make hold-classes`` and ``make macro-inputs`` read release 1.1's final database (run 09) on its own extraction with the flow's constraints. Excerpts are in ``r10_hold_buffers.txt`` and ``r10_macro_inputs.txt``.

.. list-table::
   :header-rows: 1

   * - Class of the endpoints a buffer serves
     - Buffers
     - Endpoints
   * - scan input (SI, or the D pin of a lockup latch)
     - 1,533
     - 1,449
   * - D pin
     - 2,702
     - 1,881
   * - macro pin
     - 23
     - 115
   * - output port
     - 0
     - 0
   * - scan enable
     - 2
     - 8,236
   * - mixed (454 of them D and SI)
     - 497
     - 1,126
   * - all
     - 4,757
     -

By the end of each buffer's worst hold path at FF, 2,999 buffers serve D pins, 1,725 scan inputs and 31 macro pins. 947 of them lie on paths from input ports, whose minimum delay of zero counts from the register nearest the mean clock arrival: 542 behind ``fill_data`` (536 on ``u_intake.memory_wdata``, four to a register) and 319 behind ``cmd_data`` (``u_intake.skid_command``). The other large D-pin groups are pipeline registers of the splitter and resolver (``r5_key`` 303, ``r5_extent`` 266, ``r6_extent`` 260, ``owner_extent`` 257, ``output_word`` 235).

The 1,288 macro inputs carry no hold buffer on their own nets: 1,288 is the count of macro input pins, and only 61 hold buffers lie anywhere in their fanin cones. Hold delay for the macros already sits on the fill sources ahead of the shared multiplexers. Every macro input that needs hold delay has at least 300 ps of setup at SS, and the one input under +20 ps of setup, ``u_bitmap_3.u_macro/addr_in[3]`` at +12.8 ps behind the read stall, has +298 ps of hold. The least hold at a macro input is +6.4 ps at ``u_extent_0.u_macro/wd_in[42]``. All macro figures rest on the typical-only SRAM views and are estimates.

What changes
------------

The tree (``flow/r12_tree.tcl``) is release 1.0's, with two changes. The branch rounds centre every clock gate and the ungated registers on a fixed 390 ps at SS on the placement estimate, where release 1.0's tree had 388.6 ps, instead of on the mean of the moment, which the repeaters and moves of release 1.0's rounds pushed to 403 ps on this netlist (run 08's tree and the final database of 1.1 read 15.8 ps apart by the same measure). ``u_bitmap_3.u_macro`` gets one BUFx4 more on its clock for its address setup. Hold repair on the macro nets is prevented, so that macro hold delay stays on the fill and BIST sources (``flow/r12_hold.tcl``).

After the tree, each chain segment is ordered again (``flow/r12_stitch.tcl``): from each flop, the next is the first flop of a window of 12, in placement order, whose clock at FF arrives no later than the shift path holds less 14 ps. The chains keep their strips, segments, lengths, lockups and ends.

Hold is repaired to 13 ps on the scan inputs and to a higher margin on every other endpoint: 17 ps at the tree and 16 ps at global routing, both on estimates, and 14 ps on the routed database's extraction, whose held-net route moves slack little. A shift path is a short local wire, while every scan input under the margin takes a buffer, and each picosecond of margin on the scan inputs costs about 400 buffers (the restitched chains have 435 scan inputs under 12 ps and 5,161 under 20 ps).

Trials at the tree
------------------

Each trial started from the stitched placement of ``build/r12/pd`` and ran the tree, the restitch and the tree-stage repair at 4 threads (``build/r12_trials``); hold buffers are the cells named ``hold`` in the repaired database, counted by ``scripts/check_hold_buffers.tcl`` after the run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Restitch
     - Margins SI / other (ps)
     - Hold buffers
     - Note
   * - T2
     - release 1.0's
     - no
     - 15 / 15
     - 4,865
     - release 1.0's tree and repair on the 1.1 netlist
   * - T0
     - release 1.0's
     - yes
     - 15 / 15
     - 4,415
     - the restitch saves 450
   * - T4
     - release 1.0's
     - yes
     - 14 / 20
     - 4,927
     -
   * - T1
     - every gate and ungated leaf hung on the tree net nearest the mean
     - yes
     - not repaired
     -
     - many leaves took the same few nets, port registers 70 ps off the mean
   * - T3
     - the same, one new root per net and round
     - yes
     - 14 / 20 and 13 / 17
     - 5,719 and 4,842
     - spread 9.8 ps (T0 10.4 ps), yet more hold buffers
   * - T6
     - release 1.0's, registers fed by input ports 20 ps early
     - yes
     - 14 / 20
     - 5,281
     - the early branches move the hold paths to their own outputs
   * - T8
     - release 1.0's, with ``u_bitmap_3`` later
     - yes
     - 13 / 17
     - 4,096
     - mean 403.5 ps at SS, 15 ps over release 1.0's tree
   * - T7
     - T8 with the branches centred on 390 ps
     - yes
     - 13 / 17
     - 3,645
     - mean 393.9 ps at SS, port registers 18.2 ps from the mean

Trial T7 is the flow of run 10. Its tree-stage repair left +0.3 ps of setup at SS on the placement estimate (T8 +7.2 ps), so setup is the margin to watch.

Estimate before the run
-----------------------

Written after the trials, before the run's global routing, detailed routing and sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - hold buffers
     - 3,500 (3,096 at the tree as in T7, about 400 more at global routing and on the routed database, against 153 in run 08 at 10 ps margins). The 3,096 was the sum of the repair's own two log lines (2,423 and 673); the database of T7, counted after the run, holds 3,645, and so does run 10's after the tree. The other trials' log lines and databases agree.
     - at most 4,757, release 1.1's
   * - hold at FF, extracted, every mode
     - +12 to +13 ps
     - at least +12 ps
   * - setup at SS, extracted, every mode
     - +10 ps, from the 10 ps repair margin on the routed database
     - at least +10 ps
   * - mean ``clk`` insertion delay at SS against release 1.1's
     - within 5 ps
     - within 10 ps

The run
-------

Run 10 is the flow of commit f0a727c at 8 threads in ``build/r12/pd``. Its stages through the repair on the routed database are those of commit 4d84099 with the tree trial T7's settings; the repair stage was run again after the first route attempt stopped on its input (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers added
     - Time
   * - tree and restitch (estimate, before repair)
     - -115.1
     - -51.0
     -
     - 148 s and 83 s
   * - tree repair, 13 ps on scan inputs and 17 ps elsewhere (estimate)
     - +0.3
     - +12.0
     - 3,645 (the repair's log lines say 2,423 and 673)
     - 118 s
   * - global route and repair, 13 ps and 16 ps (estimate)
     - +5.4
     - +12.8
     - 283 (151 and 132)
     - 329 s
   * - detailed route, extracted
     - -25.3
     - +5.9
     -
     - 3,401 s
   * - fall-back repair on the routed extraction, 14 ps and 19.5 ps
     -
     -
     - 1,274
     - about 8 min
   * - fall-back route of every net, then fill and extraction (flow constraints)
     - +7.3
     - +11.7
     -
     - 3,468 s and 75 s

Release 1.0's run 08 read +6.1 ps of setup and +10.2 ps of hold at global routing and -16.1 ps and -1.1 ps after the detailed route, so the higher margins of the tree and global route left run 10 with 7 ps more hold on the routed database and 9 ps less setup.

The tree centred every branch on 390 ps at SS, which took the ungated registers and 16 of the 24 clock gates up one level in the first round, where release 1.0's rounds had centred on the mean of the moment. Port registers ended 372.2 to 416.7 ps at SS on the estimate, at most 23.1 ps from the register mean (release 1.0's tree: 34.9 ps). The macro clock pins stand 8 to 29 ps ahead of the port registers' mean, and ``u_bitmap_3``'s 6.6 ps behind it with its extra buffer. The restitch moved 4,477 of 8,212 flops within their segments and left chain lengths, segments and lockups as the first stitch made them; scan inputs under 12 ps of hold at FF fell from 718 to 435, and their median rose from 17.4 to 17.8 ps.

The last route
--------------

The repair on the routed database at 14 ps and 13 ps added 371 cells (345 hold buffers and 26 setup, slew and wire buffers), resized 2, swapped the threshold of 12 and removed 3, and changed 777 nets. The first attempt of the held-net route stopped before routing: 120 macro pins of changed nets had no access point in the database, which the check of new cells required of every pin (the macros keep none, and the router finds its own). The second session found 49 nets without a wire that the list did not hold: the incremental global route had taken the wires off the nets of the 12 swapped cells and of others that it routed again. The repair now lists every net left without a wire and the swapped cells, and the held-net route skips macro pins in its access check.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Held
     - Router markers
     - Held nets named
     - Time (s)
     - Result
   * - 1
     - 2,572 of 2,573 (777 changed and 1,796 held nets with an M1 to M3 shape over the 385 padded cells), 21 passes ending 18, 11, 10, 13, 13, 9, 8
     - 53,753
     - 8
     - 23
     - 2,143
     - releases 23
   * - 2
     - 2,596 listed
     - about 53,730 (not reported)
     - 70 after 11 of at most 21 passes (10,655, 1,915, 1,232, 381, 226, 171, 126, 98, 79, 79, 70)
     -
     - stopped after about 1,400 (its table row was lost with the session)
     - markers not falling
   * - fall-back, forced
     - 57,255 (every net, from its guides)
     - 0
     - 0
     -
     - 3,741 with the repair (route 3,468, peak 26.5 GB)
     - clean

The first attempt's markers lay in a cluster of repair buffers at x 80 to 86 um, y 43 to 48 um, between nets of the repair and held nets. Releasing the 23 named nets gave the router a larger problem with more held wires around it, and the second attempt stalled at 70 to 79 markers. It was stopped, and the stage now falls back once an attempt leaves no fewer markers than the one before. The last route of the run is the fall-back, forced by ``R12_ECO_FALLBACK=1``, which repairs the routed database again with 5.5 ps more hold margin (1 ps more on the scan inputs) and routes every net from its guides.

Sign-off and own checks
-----------------------

``signoff run signoff/skien_srr_r12.toml --release -j 10`` on run 10's database (``build/signoff/r12``) and the own checks of release 1.1 with ``check-hold-buffers`` (``build/checks12``, ``build/scan_sim12``, ``build/ir12``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 09)
     - Release 1.2 (run 10)
     - Goal of 1.2
   * - setup at SS, worst of all modes (ps)
     - +10.2
     - +7.3 (``u_splitter.g_adder[5].entry[75]``)
     - at least +10
   * - hold at FF, worst of all modes (ps)
     - +6.4
     - +3.5 (``u_splitter.buffer_entry[1198]/SI``, from ``scan_in[11]``)
     - at least +12
   * - hold at SS, worst of all modes (ps)
     - +21.8
     - +6.3 (``u_splitter.r6_count[1]/SI``)
     -
   * - mean ``clk`` arrival at the port registers, SS / TT / FF (ps)
     - 348.1 / 258.3 / 207.0
     - 351.5 / 259.9 / 207.4
     - within 10 ps of 1.1's
   * - port registers' clock against the mean, SS (ps)
     - 37.6
     - 74.0 (``u_scoreboard.count[445]``, 1 of 683 over)
     - within 58.8
   * - hold buffers
     - 4,757
     - 5,202
     - at most 4,757
   * - power at the workload (mW)
     - 45.58
     - 45.81
     - at most 45.58
   * - scan chains, lockups
     - 512 to 518, 109
     - 513 to 514, 117
     - within 2%, a lockup at every crossing
   * - utilization, SLVT share
     - 53.80%, 3.77%
     - 53.83%, 3.60%
     - 54%, at most 28%

Sign-off gave SIGNOFF FAIL with 26 passed: ``clocks`` failed on the port register above, ``goals`` on hold, setup and power, and ``record`` because no recording run was made of a run that misses its goals. Shift simulation of all 16 chains from the 1.2 chain file, the four-state check, the BIST window, the BIST power and IR run, utilization, SLVT share, the chain check and the macro clock check pass. ``check-hold-buffers`` fails at 5,202.

Causes of the misses:

- The worst hold at FF is the path from ``scan_in[11]`` through its port buffer to the first flop of chain 11, whose clock arrives 12.6 ps after the register from which sign-off counts the input budgets (``u_resolver.owner_layer[5]``). The restitch may put any flop of the first segment first, and the flow's own timing of the same database read +11.7 ps of hold at FF, so the flow's repairs did not see this path as sign-off does. Why the flow and sign-off differ on it was not examined; a port-path hold margin or the first flop of each chain kept in place would remove it.
- The worst setup is a splitter adder path. The routed database had -25.3 ps; the fall-back's repair at 10 ps and its route of every net left +7.3 ps, so that route lost 2.7 ps of setup as it lost hold in run 08.
- ``u_scoreboard.count[445]`` is one of the ungated registers' late tail: in trial T0's tree, 80 registers of ``u_scoreboard.count`` lay above 425 ps at SS on the estimate. The tree moves whole branches, and a leaf only where all its port registers lie late; why this register's leaf stayed was not examined.
- Power rose by 0.23 mW at the workload; where it arises was not examined, and the 445 hold buffers more than release 1.1's are among the causes.
- The fall-back's repair at 19.5 ps added 1,274 hold buffers; the held-net route's repair at 14 ps had added 345. Had the held-net route converged, the run would have ended with 3,928 + 345 = 4,273.

``make hold-classes`` on run 10's final database (``build/hold_study12``) classes its 5,202 hold buffers as 1,439 scan input, 3,284 D pin, 62 macro pin, 11 output port and 406 mixed, against release 1.1's 1,533, 2,702, 23, 0 and 497. The restitch and the scan inputs' own margin kept their count below release 1.1's, and the D pins took the higher margins. The worst setup and hold path of every mode and corner are in ``r10_worst_paths.txt``; the worst hold at SS, like that at FF, runs from a scan input port (``scan_in[8]`` to ``u_splitter.r6_count[1]``). The routed layout is ``skien_srr_r12_routed.png``.

The hand-off views of run 10's database (``make views-only``, ``build/views``, about 9 minutes) passed ``make views-check`` in all four parts: the 12 timing sessions within 2 ps of sign-off, the models' port slacks within 3 ps, the shift of all 16 chains from the 1.2 chain file, and BIST through APB and the TAP. ``make interface-check`` found the LEF (outline, pins, keep-out) and the ``func``, ``capture`` and ``bist`` SDCs equal to release 1.1's with the reference pins masked, and failed on 4 lines of the ``shift`` SDC: its hold false path from ``apb_pclk`` names the two merged BIST pattern registers ``u_bitmap_0.expect_even`` and ``u_bitmap_1.expect_odd``, where release 1.1's netlist kept the names ``u_context.expect_even`` and ``expect_odd``. Both releases start from the same synthesized netlist; why the names differ was not examined. The check stays as it is, and the difference is listed.

Not run: ``make signoff-1.2`` from a clean checkout, and a recording run.

Next attempts
-------------

Run 10 is the first of the attempts at release 1.2's targets. The second should time the scan input ports as sign-off does before the repairs (or keep the first flop of each chain in place), repair setup on the routed database with the 2.7 ps that the route of every net lost, take the late leaf of ``u_scoreboard.count`` up the tree, and let the held-net route converge on a repair of several hundred cells, for example by listing held nets for M1 and M2 alone and padding only the cell ends, before a fall-back with its 1,274 extra hold buffers is needed.
