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

Each trial started from the stitched placement of ``build/r12/pd`` and ran the tree, the restitch and the tree-stage repair at 4 threads (``build/r12_trials``); hold buffers are those inserted by the tree-stage repair.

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
     - 3,096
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
     - 3,500 (3,096 at the tree as in T7, about 400 more at global routing and on the routed database, against 153 in run 08 at 10 ps margins)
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
