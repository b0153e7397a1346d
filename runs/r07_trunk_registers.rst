Run 07: registers off the clock trunks, and the ECO stage's router stops
========================================================================

Run 07 rebuilt the level from synthesis, in a clean build folder at 8 threads, with one change from run 06b: the tree stage gives each register that the tree builder left on a trunk net a buffer of its own (commit e1524c9). Its aim was run 06b's one miss, 109.2 ps of clock slew at TT on ``u_resolver.owner_extent[238]`` against the 60 ps limit. The figures at the macro pins rest on the typical-only SRAM views and are estimates.

Cause
-----

On the tree of run 06b's files (``make tree``, same flow as run 06b), the register's clock pin was not on a leaf net. It hung on ``clknet_3_2_0_u_resolver.record_clk``, a trunk net whose other 23 loads are leaf buffers, 48.5 um (Manhattan) from the net's BUFx12 and 25 um up the pin channel between ``u_extent_0`` and ``u_extent_1``, where every leaf buffer of that net stood within 20 um of the driver. A listing of every clock net that feeds two or more clock buffers or gates found three registers on such nets::

    u_resolver.owner_extent[238]  on clknet_3_2_0_u_resolver.record_clk  48.5 um from the driver  86.1 ps (SS, placement estimate)
    u_context.expect_even         on clknet_4_5__leaf_clk_regs            44.9 um                   80.1 ps
    u_resolver.owner_extent[362]  on clknet_3_4_0_u_resolver.record_clk  29.7 um                   55.8 ps

Every register on a leaf net read 64 ps or less on the same estimate at SS. A trunk net is sized for buffer inputs, so a register far out on one takes the trunk's slew and its longest wire.

Fix
---

After the branch balancing, the tree stage gives every register more than 10 um from the driver of a net with two or more clock buffers or gates a BUFx4 of its own, placed beside it and legalized with the rest. The three registers above got one each, and the highest register clock-pin slew on the tree's estimate fell to 64.1 ps at SS (``u_intake.capture_bitmap[507]``, on a leaf net). The port registers came to 34.9 ps at most from the register mean on the tree's estimate, against 43.5 ps before.

Placement to detailed routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 07
   * - tree and repair (``4_cts``)
     - hold buffers after the tree
     - 4,599 (run 06b: 4,800)
   * - global routing (``5_1_grt``)
     - overflow, usage
     - 0 on every layer, 20.29% of the resources
   * - global routing
     - worst setup at SS, worst hold at FF, flow estimate
     - +6.1 ps, +10.2 ps
   * - global routing
     - utilization of the core less the keep-out
     - 53.7%
   * - detailed routing (``5_2_route``, 3,373 s)
     - violations by pass
     - 22,739, 3,543, 2,652, 115, 5, 0

The ECO stage
-------------

On the extraction of the routed database the stage read ``routed: setup_ss -16.1 hold_ff -1.1 hold_ss -9.2`` and repaired::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0046] Found 137 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 104 hold buffers.
    added 127, resized 0, threshold swaps 2, removed 0, nets rerouted 3484

Its detailed routing stopped in the third pass, about 16 minutes in, after 5,629 and 618 violations::

    [ERROR DRT-1231] Pin u_resolver.owner_extent\[277\]$_DFF_P_/SE does not have access point

The cell stands beside no new or resized cell, and none of its nets was among the 3,484 rerouted ones: its scan-enable net (59 pins) had kept its wires. The 1 um neighbour rule, which run 06b's stop on a pin beside a new hold buffer had called for, does not reach it. The stage now catches DRT-1231, takes the pin from the router's messages, drops the wires of every signal net of that cell and of the cells within 1 um of it, and routes again, at most three times (commits 4f23abb and 1cf7ce1). The first try of that change read the pin from the stage's log file, which OpenROAD writes only at exit, found no pin and stopped; the stage now keeps a tee of the router's messages instead.

The rerun of the stage with the tee (run 07c, same database) met the same stop at the same point, after 5,629 and 618 violations::

    attempt 1: no access point on u_resolver.owner_extent\[277\]$_DFF_P_/SE; wires of 49 nets of its cell and its neighbours dropped

The second detailed route in the same session ran 6,360, 1,231, 1,098, 638 and then 618 violations in each of the next 60 passes, and the stage stopped as it should on markers left::

    Error: eco.tcl, 267 eco routing left 618 markers or unrouted nets, written to 5_3_eco_rejected.odb

The marker report (``build/pd/reports/5_3_eco_drc.rpt``, read by type) holds 303 metal spacing, 122 end-of-line keep-out, 103 recheck, 55 short, 22 end-of-line spacing, 12 cut spacing and 1 cut short. The nets named in the first of them are clock nets (``clknet_0_u_intake.r2_clk``, ``u_intake.r1_clk``, ``clknet_0_u_regfile.g_counter[3].counter_clk``) against VDD or VSS, and one macro read-data net against VDD. Clock nets keep their wires in the stage, and 618 is also the count that the first attempt reached before it stopped, so the second attempt may have started from the first one's state rather than from the database; that was not measured.

Open
----

No run 07 database reached the final stage or sign-off, so the clock slew that the tree change aims at is measured only on the tree's estimate, and the pending row stays. Two next steps follow from this record, and neither was run: the retry in a fresh session (a stage of its own that loads the database written after the wires are dropped), so that no router state carries over; and, for the markers against the supply nets, the clock nets of cells within 1 um of a new cell rerouted too, or every signal wire dropped and the guides kept, which the sign-off command's notes on closing (``signoff help closing``) report routed clean in about 20 minutes on another block.
