Run 15: release 1.5, revision 1.2 at the 950 MHz grade
=======================================================

Run 15 implements revision 1.2 with release 1.3's flow from synthesis on (``make r15-gds``, ``mk/r15.mk``, build folder ``build/r15``, 8 threads). Revision 1.2 is revision 1.1 with the BIST start crossing of the TAP mended (``eco/rev12/rtl.patch``) and the top-level bench extended and mended (``eco/rev12/tb.patch``).

The start crossing
------------------

The TAP raises ``request`` on ``jtag_tck`` and holds it until the ``clk`` side's ``acknowledge`` has come back through two ``jtag_tck`` flops. In revision 1.1 ``reset_core`` cleared ``acknowledge``. With ``jtag_tck`` stopped low after a start, as IEEE 1149.1 allows in Run-Test/Idle, the request never fell, so after every ``rst_n`` the ``clk`` side found ``request_clk`` high with its acknowledge low and raised ``tap_start`` again with the held mask: a second run of every masked macro, and ``cmd_ready`` low after the tag sweep. With ``jtag_tck`` running, the same happened when ``rst_n`` fell within about three ``jtag_tck`` cycles of the start. A second fault lay on the ``jtag_tck`` side: only ``jtag_trst_n`` cleared ``request`` and ``start_waiting``, so five TMS-high cycles, which the test program allows in place of ``jtag_trst_n``, left a start from the TAP's power-up state in place.

Revision 1.2 makes two changes in ``srr_tap.sv``. In reset the acknowledge keeps ``acknowledge & request_clk``, the guard of the register file's APB access crossing, so a start that was served is never served again, and one whose request reaches the ``clk`` side in reset is taken once the reset ends. The edge whose next state is Test-Logic-Reset clears ``start_waiting`` and ``request``. A first form cleared them only at an edge taken in Test-Logic-Reset; from Capture-DR, Shift-DR, Pause-DR and their IR twins five TMS-high cycles only just reach that state, so the clear needed a sixth edge, and the bench's power-up case with ``jtag_tck`` stopped after the five cycles failed on it. The first layout run of that form was stopped in its detailed route.

A TAP that is never reset cannot be made safe by its RTL, because its power-up state can issue a request in its first ``jtag_tck`` cycles after ``rst_n`` has ended. The interface, the integration notes and the test program therefore add a power-up order beside the existing one: the TAP is reset, by ``jtag_trst_n`` or five TMS-high cycles, before ``rst_n`` is released, at power-up and on leaving scan test. The other request and acknowledge crossings were read for the same fault. The register file's APB access crossing already keeps its acknowledge in reset, and the interrupt event crossing's acknowledge has no reset, so neither serves a request twice.

The bench
---------

``+test=resets +part=tap`` gained three parts, at the ports only: a finished start with ``jtag_tck`` stopped followed by ``rst_n`` alone twice; ``rst_n`` falling 0 to 11 quarter ``jtag_tck`` cycles after a start's request; and 16 power-ups from random TAP activity with a start requested while ``rst_n`` and ``apb_presetn`` are asserted and the TAP reset before their release, by either form, with ``jtag_tck`` running or stopped. On revision 1.1 the run fails in its first part::

   BENCH FAIL rst_n 1 after a finished TAP start, jtag_tck stopped: cmd_ready 0 fill_ready 0 265 cycles after rst_n, then STATUS 00000005 BIST_STATUS 00200000

On the first form of the mend it failed at ``power-up with the TAP reset by five TMS ones, jtag_tck stopped``, and on revision 1.2 it passes.

Seeds other than the run list's showed two faults of the bench itself. A sub-read completion transferred in the ``clk`` edges after ``rst_n`` falls, before the reset takes effect, was not credited to the reference model, while the read completion that followed was still judged, so ``+test=resets`` failed for seeds 3, 9, 10, 12, 14 and 18 of 1 to 20 on both revisions ("read completion ... after 8 of its 9 sub-read completions"). The design took the completion at edge 1 and sent the read completion at edge 4, as the interface allows. Separately, the clock generators waited for their phases before the main block drew them, so every seed ran the three clocks at one alignment. Revision 1.2's patch mends both, and the locked bench of revision 1.1 keeps them. With both mends the twelve runs with seeds 1 to 10 at 1.052 and 1.176 ns passed (186 of 186) and ``+test=resets`` of both parts with seeds 1 to 40 at both periods passed (160 of 160); without the first, seeds 14, 19, 32 and 38 (1.176 ns) and 21 and 31 (1.052 ns) still failed. Applying the phases moved the first march of ``bist_apb`` by 2 ns, so ``signoff/skien_srr_r15_bist_ir.toml`` takes 4,021 to 9,677 ns (``make ir-bist-window``).

``signoff run signoff/skien_srr_r15.toml --only lock,design,bench,coverage,mutants`` (``build/signoff/mut_rev12``) passed with 98.26% of lines and 97.78% of branches, 27 of 30 drawn mutants and 19 of 20 in control logic caught, and the twelve runs in 7.2 s. The survivors are the four of revision 1.1 (numbers 11, 15, 24 and 96), none in ``srr_tap.sv``.

Layout
------

Run 15 is release 1.3's flow on the new netlist, stage for stage, with two changes in the ECO, each made when a stage of release 1.3 stopped on this database. Synthesis gave 51,371 standard cells (run 13: 51,618). The figures below are the flow's own, on global-route parasitics up to the route and on the flow's extraction after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 13
   * - SLVT-first repair (``reports/3_slvt_steps.txt``), setup at SS, SLVT share
     - +4.7 ps, 4.71%
     - +6.1 ps, 4.46%
   * - hold buffers after the tree
     - 3,569
     - 3,392
   * - global route, setup at SS and hold at FF
     - -8.9 ps (``u_splitter.r5_last``), +12.1 ps
     - -12.7 ps
   * - detailed route (8 threads)
     - 5,179 s, 0 violations; -12.5 ps setup, +8.3 ps hold at FF on the extraction
     - 3,702 s, 0 violations; -26.7 ps, -3.2 ps
   * - ECO threshold swaps at 47 ps
     - 508 cells, -2.1 ps
     - 615 cells, -3.1 ps
   * - capture clocks (``flow/g950_skew.tcl``)
     - 7 registers of the carry chain, +15.7 ps
     - 6 registers, +19.4 ps
   * - ECO repair at 12 ps
     - 266 cells added, 11 resized, overflow 0
     - 260 added, 6 resized, overflow 0
   * - route of every net
     - 4,885 s, 1 marker, mended by a held-net route of one net (181 s)
     - 3,679 s, 0 markers
   * - hold and slew swaps, last hold repair, final stage
     - +19.5 ps setup, +13.5 ps hold at FF
     - +25.4 ps, +12.6 ps
   * - leakage recovery (``reports/7_final_leakage.txt``)
     - 1.919 to 1.630 mW at SS; setup +13.1 ps, hold at FF +13.2 ps
     - setup +12.1 ps, hold +12.5 ps

The ECO's threshold swaps stopped first. ``repair_timing -sequence vt_swap`` chose 509 changes at 47 ps, and one of them sized ``_76991_`` up from AO22x1 to AO22x2, which ``swapMaster`` cannot apply on a routed database. ``r15-eco-swap`` keeps the 508 threshold swaps and drops the size-up (``flow/r15_swap_vt.tcl``), and the 508 kept every wire (1,853 nets). Then the route of every net left one marker, an M5 spacing of ``net7809`` to the keep-out's obstruction at x 230.2 um, y 135.9 um, the keep-out's south edge, where run 14's held-net route also met markers. Release 1.2's fall-back script rejects any marker, so ``r15-eco-route-all`` keeps a routed result with markers and ``r15-eco-mend`` (``flow/r15_eco_mend.sh``) routes the nets that they name with every other wire held. Its first attempt routed ``net7809`` alone with 58,878 nets held and left no marker (``reports/5_3_eco_mend.txt``). The route of every net had run once under release 1.3's rule before the split, and its rejected database was kept as the new stage's output with the digest that the stage computes from the same inputs, rather than routed again for 80 minutes.

The final database has 62,306 cells and 10 macros, 54.4% of the core less the keep-out (``reports/7_final.txt``). The routed layout is ``runs/skien_srr_r15_routed.png``.

Sign-off
--------

``signoff run signoff/skien_srr_r15.toml --record`` (``build/signoff/r15_record``, 12 threads, 16 minutes) gave SIGNOFF PASS with 28 passed and wrote the release's 20 figures to ``runs/signoff.csv``. ``make signoff-1.5`` then gave SIGNOFF PASS with ``--release``, 29 passed (``build/signoff/r15``), and every own check passed, in 45 minutes at 8 threads with every stage current.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (release 1.5)
     - Run 13 (release 1.3)
   * - setup at SS, worst mode
     - +13.1 ps (``u_splitter.r5_base[33]`` to ``g_adder[5].entry[76]``)
     - +12.1 ps
   * - hold at FF, worst mode
     - +13.2 ps (``buffer_entry[992]`` to ``buffer_entry[1110]``)
     - +12.5 ps
   * - power at the workload (estimate)
     - 50.82 mW
     - 50.75 mW
   * - clock slew at TT
     - 46.7 ps
     - 58.3 ps
   * - mean ``clk`` latency at SS, TT, FF
     - 356.2, 263.5, 210.7 ps
     - 354.9, 262.0, 209.2 ps
   * - IR drop (sign-off), at 1.25 times (own check)
     - 1.42%, 11.30 mV of 18.90
     - 1.42%
   * - utilization, SLVT
     - 54.39%, 3.85%
     - 54.42%, 3.78%
   * - hold buffers (``make check-hold-buffers``)
     - 4,261
     - 3,855

The worst path of every mode and corner is in ``runs/r15_worst_paths.txt`` (``make worst-paths`` on ``build/signoff/r15/timing``). The hold buffers rose by 406 over run 13's, above the 3,050 that the check carries as its estimate, though below release 1.1's limit of 4,757; their classes were not counted in this run.

``make views-only`` built the hand-off views from the final database, and ``make interface-check`` found them equal to release 1.3's record through one listed rename, ``u_tap.acknowledge``, which revision 1.2 no longer clears in reset (``tests/cases/r15_interface_renames.txt``); it failed on the shift SDC without that list. ``make views-check`` passed the timing, scan and BIST parts and failed the model part on one port: the SS model reads ``cmd_ready``'s output setup 3.2 ps above the flat netlist (24.98 against 21.76 ps), where the check allows 3 ps.

``bash .ci/run`` from a fresh clone of 0c8b928 with an empty HOME gave 5 passed in about 16 minutes, and its ``build/r15/pd/3_stitch.odb``, the SLVT-first repair's database, is byte for byte run 15's (its ``1_synth.v`` differs from run 15's only in the source paths of its ``src`` attributes).

Not run: a build to GDS from a clean checkout, the hold buffer classes, and gate-level simulation of the new bench cases beyond sign-off's gatesim check, which ran all twelve runs on both netlists.
