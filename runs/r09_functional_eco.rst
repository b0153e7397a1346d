Run 09: release 1.1, a functional ECO on the layout of release 1.0
====================================================================

Run 09 takes release 1.0's final database (run 08, ``build/pd/6_final.odb``) and changes it into revision 1.1: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 for read completions with status backend error, ``ID`` 0x5352_0101 and ``IDCODE`` version 2. The RTL change is ``eco/rtl.patch``, applied to a copy of ``rtl/`` under ``build/eco11/src``, and the patched copy is synthesized by the flow's own synthesis settings into ``build/eco11/1_synth.v``.

Estimate before the run
-----------------------

Written from the cone stage's trial on commit adbd266, before routing, fill and sign-off were run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (twice the estimate)
   * - cells added (47 copied gates, 9 registers, and fillers in the gaps that the new cells leave)
     - 130
     - 260
   * - nets rerouted (112 nets whose pins change, new nets among them)
     - 112
     - 224

The cone stage (``scripts/eco_cones.py`` and ``flow/eco11.tcl``) found 14 registers whose next state differs: 9 new (bit 3 of ``event_request``, ``event_pending``, the two synchronizers, ``event_acknowledge``, ``irq_status`` and ``irq_enable``) and 5 reconnected (``apb_irq``, ``apb_prdata[0]`` and ``[3]``, ``u_tap.data_shift[28]`` and ``[29]``). Of the 66 gates in their cones, 19 were found in the start with the same function on the same nets and were reused, and 47 were copied. Five gates of the start lost their last load and stay placed, with their inputs connected.

How the ECO is built
--------------------

``make eco11-src`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/unit/`` to ``build/eco11/src`` and applies ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/tests.patch``; a patch that needs an offset or fuzz stops the build. ``make eco11-synth`` synthesizes the patched RTL with the flow's own settings (102 s). The stages after it start from release 1.0's final database and never write into ``build/pd``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``eco11-cone``, ``7_1_cone.odb``
     - ``scripts/eco_cones.py``, ``flow/eco11.tcl``
     - takes the cones of the registers in ``eco/registers.txt`` from the 1.1 synthesis, reuses a gate of the start where one with the same function sits on the same nets, copies the rest, hangs each new register on an ungated leaf of its own clock, buffers the far loads of start nets and long new nets and repairs hold on the new paths with the start held by dont-touch, legalizes the new cells alone, stitches the new flops, and lists the nets to route
   * - ``eco11-route``, ``7_2_route.odb``
     - ``flow/eco11_route.tcl``
     - routes the listed nets with every other net held as special wires, restores and compares the held wires, and retries with the held nets named in router markers, at most three attempts
   * - ``eco11-final``, ``eco11-gds``
     - ``flow/eco11_final.tcl``
     - fills the gaps, extracts, reports, and streams ``7_final.gds``

Cause and fix
-------------

The first routed trial (commit 30e9a89) placed every copied gate at the mean of the cells it connects to and hung the clk side of bit 3 beside its siblings in the register file. The decode then ran from ``cpl_ready`` on the east edge, whose input budget is 640 ps of the 1,176 ps period, through x1 gates spread along the 230 um to the south-west corner, and missed setup at SS by 265 ps::

    640.0 1001.9 ^ input external delay
    163.8 1295.7 v eco11_cell_80567/Y (OR4x1_ASAP7_75t_R)      29.6 fF, 363 ps slew
    288.3 1584.0 ^ eco11_cell_80568/Y (NAND2x1_ASAP7_75t_R)
           -265.0   slack (VIOLATED)   u_regfile.event_request[3]$_SDFF_PP0_/D

The request and pending flops of bit 3 now hang on the ungated leaf of ``u_scoreboard.cpl_valid`` beside the port, every gate starts at the mean of the registers it serves, and the long new nets are buffered (``repair_design -max_wire_length 50``) with the start held by dont-touch. The request then crosses the die as a synchronizer input, which the constraints bound to one ``clk`` period.

Its sign-off (commit f54e32d) failed on the layout: 7 LVS shorts and 17 router shorts on M2, three end-of-line keep-outs between a new flop and its neighbour, and slew up to 763 ps at SS on a new gate::

    fail shorts: 7 shorts: _00968_ to the inside of u_regfile.u_event_acknowledge_sync.data_out[3]$_DFF_P_, ...
    fail rules/Lef58EolKeepOut/M2 3: inst:u_regfile.u_event_sync.data_out[3]$_DFF_P_ and u_regfile.u_event_acknowledge_sync.stage_first[2]
    fail capacitance/func/SS: 1 pins over; worst _59386_/Y 39.03 fF (at most 23.04)

The new cells had taken sites of fillers, which hold no metal, and held M2 wires of release 1.0 ran over the scan flops' own M2. The router takes held shapes as fixed and never checks them against a cell. The cone stage now lists for routing every held net with an M1 or M2 shape within 36 nm of a new cell's metal, pads each new cell by a site on either side, and gives the far new loads of a start net a buffer of their own beside its driver, so that no driver of the start is loaded beyond what it was sized for.

The run
-------

Run 09 is the flow of commit dd96407 (8 threads), from release 1.0's final database. The cone stage took 229 s, the route stage 1,189 s over three attempts, fill and extraction 70 s and the GDS 9 s.

.. list-table::
   :header-rows: 1

   * - Route attempt
     - Nets listed
     - Passes
     - Markers left
     - Time
   * - 1
     - 195 (143 changed, 52 held nets over new cells)
     - 20, stalled at 4
     - 4, held nets ``_39950_`` and ``net6454`` named
     - 560 s
   * - 2
     - 197
     - 16, stalled at 1
     - 1, held net ``_02118_`` named
     - 413 s
   * - 3
     - 198
     - 6 (469, 47, 24, 5, 5, 0)
     - 0
     - 371 s

Every attempt held the rest, 56,764 nets in the last, and compared each held net's wires with a digest taken before the route; none changed. The third attempt's report::

    nets routed        198 of 198
    nets held          56764
    held nets changed  0
    router markers     0
    design routed      yes
    peak memory        14.3 GB

Sign-off's frozen check on the final database (``build/signoff/r11``)::

    PASS  frozen       5 of 5 items passed
      ports, pins, pin_order, outline, placement: 0 changes
      cells_added 90, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 195

Release 1.0's worst endpoints, each database timed on its own extraction with the flow's constraints (``make eco11-slack``, excerpt of ``r09_slack_compare.txt``)::

    setup at SS: 1084 endpoints, change -76.2 to +126.1 ps, 275 worse by more than 1 ps
      u_splitter.g_adder[1].entry[75]$_DFF_P_/D                        10.2     10.2
      u_splitter.g_adder[3].entry[76]$_DFF_P_/D                        10.3     10.3
      u_bitmap_3.u_macro/addr_in[3]                                    12.8     12.8
    hold at FF: 684 endpoints, change -33.1 to +22.6 ps, 27 worse by more than 1 ps
      u_intake.capture_command[24]$_DFF_P_/D                            4.5      4.4
      u_intake.fill_tag[3]$_DFFE_PP_/D                                  5.4      5.4
      u_extent_0.u_macro/wd_in[42]                                      6.4      6.4

Of the 366 setup endpoints under 100 ps, three lost more than 1 ps, 3.7 ps at most. The setup endpoints that lost more lie in the ``apb_pclk`` and ``jtag_tck`` domains with microseconds to spare. The hold endpoints that lost more than 1 ps are the changed registers (``apb_prdata[3]`` 63.2 to 30.1 ps, ``u_tap.data_shift[28]`` and ``[29]``), one scan input beside a new flop (13.3 to 12.1 ps), and the APB outputs, all by 1.1 to 1.7 ps with 39 ps or more left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (release 1.0)
     - Run 09 (release 1.1)
   * - worst setup, SS (every mode)
     - +10.2 ps
     - +10.2 ps (10.17)
   * - worst hold, FF / TT / SS
     - +6.4 / +17.7 / +22.7 ps
     - +6.4 / +17.7 / +21.8 ps
   * - port registers against the mean, SS / TT / FF
     - 37.6 / 30.1 / 25.3 ps
     - 37.6 / 30.0 / 25.3 ps
   * - placed cells (sign-off)
     - 56,333
     - 56,423
   * - scan chains
     - 512 to 513 flops (0.19%)
     - 512 to 518 flops (1.16%)
   * - power at the workload
     - 45.57 mW
     - 45.58 mW
   * - IR drop, workload, VDD / VSS
     - 1.27 / 0.96%
     - 1.27 / 0.96%

The picture ``skien_srr_r11_eco.png`` shows the 90 new cells on the final layout, registers ringed red: the clk side of bit 3 beside the completion port on the east edge, the register file's cluster in the south-west, and the buffers of the request, acknowledge and reset wires between them. Figures at the macro pins, macro power and IR drop rest on the typical-only SRAM views and are estimates.

Sign-off
--------

The first sign-off of this database (``make signoff-1.1``) passed all 29 checks that ran and stopped on the record, since ``runs/signoff.csv`` had no row for the 1.1 configuration. A recording run (``--record``, ``build/signoff/r11-record``) wrote the rows, and the release run on the same database gave::

    signoff run signoff/skien_srr_r11.toml --release --out build/signoff/r11
    SIGNOFF PASS skien_srr_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of 1.1 all passed: the shift simulation of the 16 chains from the 1.1 chain file and netlist, the four-state reset check, the BIST window and BIST IR run, and ``checks`` (5 of 5). ``make views11-check`` passed its four checks on the 1.1 views.

``bash .ci/run`` from a fresh clone of commit 450160f, with an empty build folder and an empty HOME, passed 4 of 4 in about 13 minutes, its function checks on the 1.1 configuration. Not run at that commit: a clean-checkout ``make signoff`` of both releases, and the floorplan and scan checker on the 1.1 database.

The floorplan and scan checker, ``make check-floorplan ODB=build/eco11/pd/7_final.odb CHECKS_DIR=build/checks11``, passed 16 of 16 on run 09's database: outline 241.38 x 160.92 um, utilization 53.8%, keep-out empty, 10 macros and their channels as in 1.0, no signal above M7, 16 of 16 chains traced from ``scan_in`` to ``scan_out``, 512 to 518 flops (1.2% apart), 0 of 8,212 scan flops on no chain. On run 08's database it gives 16 passed with 512 to 513 flops and 8,203 scan flops.

Clean checkout
--------------

``make signoff THREADS=8`` ran from a fresh clone of commit b2d51b0 into an empty build folder, without the shared lock. It passed both releases in 14,517 s (4 h 2 min): release 1.0 from synthesis to its own checks in about 2 h 57 min, release 1.1's ECO stages, sign-off and own checks in about 1 h 19 min. Excerpt of its output::

    SIGNOFF PASS skien_srr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release 1.0: signoff and own checks passed
    SIGNOFF PASS skien_srr_r11: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    release 1.1: signoff and own checks passed
    releases 1.0 and 1.1: signoff and own checks passed

``lock`` is not applicable there because the clone has no shared lock to compare; it passed in the runs in this workspace (30 passed for 1.1 above).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (clean checkout)
     - Release 1.1 (clean checkout)
   * - worst setup, SS
     - +10.23 ps
     - +10.17 ps
   * - worst hold, FF
     - +6.42 ps
     - +6.39 ps
   * - power at the workload
     - 45.57 mW
     - 45.58 mW
   * - frozen
     - not applicable
     - ports, pins, pin_order, outline, placement 0 changes each; cells_added 90, nets_rerouted 195, 0 removed, resized or moved
   * - own checks
     - scan-sim 16 chains of 512 to 513 flops, xcheck, ir-bist-window, ir-bist, checks 5 of 5
     - scan-sim 16 chains of 512 to 518 flops, xcheck, ir-bist-window, ir-bist, checks 5 of 5 (utilization 53.80%, IR at 1.25 times 10.03 mV workload, 13.45 mV BIST, 1.52 mV shift)

The ECO route took three attempts again, as in run 09: the first two stopped with 4 and 1 router markers and 0 held nets changed, the third routed 198 of 198 nets with 56,764 held, 0 changed and 0 markers. The attempts took 643, 497 and 458 s (560, 413 and 371 s in run 09), the route stage 1,605 s.

Against run 09's databases in this workspace: release 1.0's ``6_final.odb`` and every stage from placement to ``5_3_eco_repair.odb`` are the same bytes; ``1_synth.v`` differs only in the source paths of its ``src`` attributes. For 1.1, ``7_1_cone.odb``, ``7_final.v`` and the chain file are the same bytes. ``7_2_route.odb`` and ``7_final.odb`` differ as files, but DEF files written from the two final databases are the same bytes, and so are the two ``7_final.gds`` once ``scripts/gds_timestamps.py`` has zeroed their date records; the hand-off GDS of 1.1 built earlier from run 09's database is that same file. What differs inside the two database files was not examined.

After the rename of the view targets (``make views`` and ``make views-check`` now build and check release 1.1's views in ``build/views/``), the views were built again from run 09's database with the SPEF's fixed date, and ``make views-check`` passed all four of its checks in 21 minutes. The views were not rebuilt from the clean checkout's database.
