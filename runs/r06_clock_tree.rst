Run 06: port register skew and macro clocks at the tree
=======================================================

Run 06 rebuilt the clock tree stage on a copy of run 05c's stitched database, with the same placement, and judged each change at the tree and repair stages. Sign-off's clocks check had failed on run 05c with 75.9 ps of port register skew at SS against a limit of 58.8 ps, and the project's macro clock check had found ``u_extent_3`` 62.7 ps ahead of the port registers. The figures at the macro pins rest on the typical-only SRAM views and are estimates.

Cause
-----

Sign-off counts every register that meets a data port, on the paths that its functional mode times, and measures each one's arrival, the midpoint of early and late, against the mean arrival of all 8,256 registers of ``clk``. In run 05c that mean was 374.6 ps at SS, pulled down by the large gated branches. The ungated registers, with 182 of the 681 port registers, arrived 36 ps after it on average::

    port_skew/func/SS/clk  fail  0.075912 ns (at most 0.0588), u_splitter.output_word[38]$_DFFE_PN_/CLK at 0.4505, mean 0.3746; 9 of 681 port registers over

Two things made them late. The tree stage balanced each gated branch's mean against the mean of all registers, but never moved the ungated tree itself, which hangs behind five delay buffers that the tree builder put in. The macro clock buffers were then fed from the ungated tree's top nets, some of them with 90 um of wire, which slowed every register below those nets by about 13 ps. Inside the ungated tree, a few small leaf nets at the east and west edges arrived another 30 ps after the rest.

The macro pins missed for a related reason. Each macro's buffer stood halfway along a wire of 60 to 100 um to a pin of 25 to 50 fF, and the placement estimate of such a wire was 0 to 75 ps slower than the routed one (``u_context`` 455.6 ps at the tree stage, 354.9 ps routed, with a slew of 323 ps against 164 ps).

Fix
---

The tree stage now finds the port registers by query (the fan-out of the data and scan inputs and the fan-in of the outputs, which gave exactly sign-off's 681 on run 05c) and the deepest buffer that all ungated registers hang from. That buffer is treated as one more branch root. Each branch is centred on the mean arrival of all registers of ``clk``, using its port registers' mean where they are at least half of it. Early roots get BUFx4 repeaters, and late ones move up a level of the tree, but never onto a clock gate's output, which is too weak to carry more load. A second pass moves a leaf buffer whose port registers all lie more than 25 ps late up one level, or gives one whose port registers lie early a repeater.

Each macro is now fed through two BUFx12: one beside the chosen tree net, so that the tree sees only a short stub, and one at the standard cell site nearest its pin, so that the long wire carries only a buffer's input. The pins are aimed 20 ps ahead of the port registers' mean at SS, and a pin still more than 10 ps early gets a BUFx4 ahead of its own buffer. The ten macros' candidates are timed together, four rounds of one estimate each, which took the stage from 498 s to 158 s.

Results
-------

Estimates at the tree stage use the flow's placement parasitics with the M5 clock wire setting. On run 05c's own tree, this estimate gave the port registers' offsets from the mean within -12.9 to +6.4 ps of sign-off's routed ones (74.3 ps against 75.9 ps at the worst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05c
     - Run 06
   * - port register skew at SS, tree estimate
     - 74.3 ps (``u_intake.r1_fresh``), 8 of 681 over
     - 31.8 ps (``u_resolver.owner_extent[141]``), 0 over
   * - port register skew at FF, tree estimate
     - 58.1 ps
     - 24.6 ps
   * - port register skew at SS, sign-off after routing
     - 75.9 ps
     - not run
   * - port registers at SS, tree estimate
     - 354.8 to 466.9 ps, mean of all registers 392.6 ps
     - 346.6 to 407.1 ps, mean of all registers 378.4 ps
   * - macro pins against the port registers' mean, tree estimate
     - -49.6 to +40.5 ps at SS, -10.5 to +76.1 ps at FF
     - -26.6 to -2.0 ps at SS, -7.4 to +6.4 ps at FF
   * - macro pins against the port registers' mean, routed
     - -62.7 to +13.9 ps at SS
     - not run
   * - repeaters and gate moves
     - 15 repeaters, 9 moves
     - 19 repeaters, 34 moves, 20 macro buffers
   * - tree stage time (4 threads in run 06, 8 in run 05c)
     - 498 s
     - 158 s
   * - hold endpoints failing before repair, worst at FF
     - 3,546, -77.6 ps
     - 3,716, -58.7 ps
   * - hold buffers after the tree
     - 5,223
     - 5,284
   * - setup and hold after repair
     - +8.0 ps, +14.8 ps
     - +12.6 ps, +13.8 ps

The tree stage reports its own figures in late arrivals at SS, which carry the 5% derate::

    after balancing: 19 repeaters, register mean 402.2 ps, port registers 367.6 to 430.9 ps (mean 395.2), 34.6 ps at most from the register mean
    with the macros: register mean 404.3 ps, port registers 371.7 to 431.7 ps (mean 398.0), 32.6 ps at most from the register mean

Open
----

Routing, extraction and sign-off were not run on this tree, so the routed port skew and macro offsets are not known. On run 05c, routing moved the macro pins 0 to 20 ps ahead of their tree estimate, apart from ``u_context``, and the new hook-up is meant to shrink that shift. The hold buffers rose by 61 (1.2%). Aiming the macros 28 ps ahead instead of 20 did not win them back: it gave 5,408 hold buffers and a port register skew of 33.7 ps in late arrivals, so 20 ps stays. TT was not estimated, since the flow reads only SS and FF.
