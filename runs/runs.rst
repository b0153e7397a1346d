Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - SLOTS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01a
     - 34d49f4
     - 16
     - global placement
     - -117.6
     - -3,169
     - -4.3
     - no tree
     - 0
     - not run
     - 20,036
     - r01_slots.rst
   * - 01b
     - 34d49f4
     - 11
     - global placement
     - -224.7
     - -1,306.9
     - +5.8
     - no tree
     - 0
     - not run
     - 18,872
     - r01_slots.rst
   * - 02a
     - c7fdfd1
     - 11
     - global placement
     - -80.8
     - -732.9
     - +3.7
     - no tree
     - 0
     - not run
     - 18,892
     - r02_macro_paths.rst
   * - 02b
     - c243224
     - 11
     - global placement
     - -93.9
     - -184.5
     - +5.8
     - no tree
     - 0
     - not run
     - 18,880
     - r02_macro_paths.rst
   * - 02c
     - 043b843
     - 11
     - global placement
     - -134.6
     - -2,538.8
     - +3.7
     - no tree
     - 0
     - not run
     - 18,877
     - r02_macro_paths.rst
   * - 03
     - 7be592f
     - 11
     - scan stitching after global placement
     - +15.8
     - 0
     - +5.0
     - no tree
     - 0
     - not run
     - 18,945
     - r03_placed.rst
   * - 04
     - 5208ade
     - 11
     - global routing
     - +5.0
     - 0
     - +9.3
     - 5,553
     - 0
     - not run
     - 19,961
     - r04_clock_tree.rst
   * - 05
     - 4c03b01
     - 11
     - GDS and full sign-off (SIGNOFF OPEN)
     - +3.1
     - 0
     - +0.8
     - 5,223
     - 0
     - 0 router markers, DRC passes
     - 19,612
     - r05_first_full_pass.rst
   * - 06
     - 8bb2017 (not kept)
     - 11
     - global routing, new outline with run 05's tree
     - +5.6
     - 0
     - +9.4
     - 5,388
     - 0
     - not run
     - not measured
     - r06_full_pass.rst
   * - 06a
     - d1658b4 (not kept)
     - 11
     - detailed routing, sign-off without the ECO stage (SIGNOFF FAIL)
     - -17.1
     - -29.3
     - -1.9
     - 4,800
     - 0
     - 0 router markers, DRC passes
     - 19,578
     - r06_full_pass.rst
   * - 06b
     - 813e4bf (not kept)
     - 11
     - GDS and full sign-off after the ECO stage (SIGNOFF OPEN, clock slew of one register)
     - +4.9
     - 0
     - +7.9
     - 4,800
     - 0
     - 0 router markers, DRC passes
     - 19,586
     - r06_full_pass.rst
   * - 07
     - 1cf7ce1
     - 11
     - detailed routing; the ECO stage stopped on DRT-1231 twice, and its retry left 618 markers (07c)
     - +6.1 (global routing)
     - 0
     - +10.2 (global routing)
     - 4,599
     - 0
     - 0 router violations after detailed routing
     - 19,669 (global routing)
     - r07_trunk_registers.rst
   * - 08
     - bb14c91
     - 11
     - sign-off, SIGNOFF PASS with the release bars; run 07's databases through detailed routing, ECO routed again from its guides
     - +10.2
     - 0
     - +6.4
     - 4,599
     - 0
     - 0 router markers, DRC passes
     - 19,680
     - r08_eco_reroute.rst
   * - 09
     - dd96407
     - 11
     - release 1.1, functional ECO on run 08's final database; 90 cells added, 198 nets routed with the rest held
     - +10.2
     - 0
     - +6.4
     - 4,599 (no hold buffer of the tree added; 5 on new paths)
     - 0
     - 0 router markers, DRC passes
     - 19,691
     - r09_functional_eco.rst
   * - 10
     - f0a727c
     - 11
     - release 1.2 candidate, revision 1.1 implemented again from placement on; sign-off FAIL (hold, setup, power, one port register); last route the forced fall-back
     - +7.3
     - 0
     - +3.5
     - 3,645 (5,202 at the end)
     - 0
     - 0 router markers, DRC passes
     - 19,702
     - r10_hold_respin.rst
   * - 11
     - e1f89aa
     - 11
     - release 1.2: port budgets on each stage's parasitics, RVT swaps ahead of hold repair, held-net route fell back, last hold repair and final threshold swaps; sign-off PASS (--record)
     - +12.1
     - 0
     - +13.6
     - 2,168 (2,729 at the end)
     - 0
     - 0 router markers, DRC passes
     - 19,416
     - r11_hold_respin.rst
   * - 11s
     - 87b402a
     - 11
     - study on run 11's routed database: setup swaps applied by swapMaster ahead of the ECO repair; held-net route clean at its first attempt; release 1.2's last stages; sign-off FAIL (slew on 3 pins; no record row)
     - +12.0
     - 0
     - +13.0
     - 2,168 (as run 11)
     - 0
     - 0 router markers, DRC passes
     - not read
     - r12_held_route_study.rst
   * - 13
     - b614251, 4296ddb, 82f997b
     - 11
     - release 1.3, the 950 MHz grade: own synthesis, SLVT-first repair at placement, release 1.2's tree to route, ECO with threshold swaps and six capture-clock buffers (held-net route: 6 markers, second attempt stopped), then the route of every net from the repaired database, hold and slew by threshold swaps, final and leakage stages; signed off
     - +12.1 (-12.7 at global route)
     - 0 (-32.3 at global route)
     - +12.5 (+13.0 at global route)
     - 3,392
     - 0
     - 0 router markers, DRC and LVS pass
     - 19,917
     - r13_speed_grade.rst
   * - 13s
     - 03343be
     - 11
     - run 13's first held-net route attempt taken through the final stage without the last hold repair or leakage recovery; sign-off FAIL (4 shorts, 17 slew pins, hold goal; no record row)
     - +12.0
     - 0
     - +5.9
     - 3,392 (as run 13)
     - 0
     - 4 shorts and 2 spacing errors
     - 19,917
     - r13_speed_grade.rst
   * - 13f
     - 03343be
     - 11
     - release 1.2's route of every net run by hand on run 13's repaired database (swaps and clock buffers in), final stage and the grade's leakage stage without the last hold repair; sign-off FAIL (hold goal, 1 slew pin; no record row)
     - +12.1
     - 0
     - +4.6
     - 3,392 (as run 13)
     - 0
     - 0 router markers, DRC and LVS pass
     - 19,917
     - r13_speed_grade.rst
   * - 13t
     - 8ca5363
     - 11
     - trial 3 of run 13 (a study): the SLVT-first placement repair with the six capture registers that the ECO delays clocked 22 ps late; meets the trial gate, not taken to the tree
     - +12.0 (global-route parasitics)
     - 0
     - +1.2 (ideal clocks)
     - no tree
     - not read
     - not run
     - 19,247
     - r13_speed_grade.rst
   * - 14a
     - 4118da8
     - 11
     - release 1.4, first run: spare sites and the spread multiplexer block at placement (gate met, +12.9 ps, SLVT 4.33%), tree leaves split with clock gates moved after release 1.2's balancing; stopped in detailed routing
     - +5.1 (global route)
     - 0
     - +9.8 (global route)
     - 3,830
     - 0
     - not run
     - 19,984
     - r14_eco_base.rst
   * - 14
     - 948d986, then the ECO route of this record
     - 11
     - release 1.4: as 14a with registers alone split and far clock gates given a copy of their driver and set back by repeaters, release 1.2's tree repair and route, ECO swaps and repair; the held-net route left 3 markers in each of two attempts (keep-out edge, a macro edge, one select net among the spread multiplexer cells); stops there
     - -6.2 routed, +25.9 after the swaps
     - 0 (global route)
     - +3.8 (routed, before the ECO)
     - 3,621
     - 0
     - 3 router markers
     - 19,974
     - r14_eco_base.rst
   * - 15a
     - 01a1309
     - 11
     - release 1.5, revision 1.2 in its first form (Test-Logic-Reset clearing the start one edge late) by release 1.3's flow; stopped in detailed routing when the bench found that form short
     - -36.1 (global route)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - r15_tap_start.rst
   * - 15
     - 1f736aa, ECO stages of 60ff491
     - 11
     - release 1.5: revision 1.2 by release 1.3's flow, ECO swaps without a size-up, route of every net with its one marker mended by a held-net route; final and leakage stages
     - +13.1 (-8.9 at global route)
     - 0
     - +13.2 (+12.1 at global route)
     - 3,569
     - 0
     - 0 router markers, DRC and LVS pass; signed off
     - 19,910
     - r15_tap_start.rst

Hold buffers are those that repair inserts right after the tree, a measure of the tree's balance. Setup slack is at SS and hold at FF, with ideal clocks up to run 03, the built tree from run 04, and sign-off's extraction over all modes and corners in run 05 (its worst hold is shift at SS), 5% derates, 10% on the macros and the specification's uncertainties. Area is cell and macro area, from the placed cells without taps, fill and decap in run 05. Run 01b was made from the RTL of commit 34d49f4 with ``SLOTS`` set to 11 in a copy of the package.
