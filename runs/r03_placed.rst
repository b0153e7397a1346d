Run 03: placed and stitched design
==================================

``make stitch`` on commit 7be592f (8 threads), from synthesis through floorplan, grid, scan swap, global placement and scan stitching. This is the first run whose placed timing at SS meets the period. The same stages, run by ``bash .ci/run`` in a fresh clone of commit 7be592f, gave the same figures to the picosecond (8 threads), and the CI steps passed 4 of 4 in 27 minutes. Stage times: synthesis 230 s, floorplan, pins, grid and scan swap about 5 minutes together, placement 14 minutes, stitching 90 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (043b843)
     - Run 03 (7be592f)
   * - worst setup slack at SS, ideal clocks (ps)
     - -134.6
     - +15.8 after stitching, +13.3 after placement
   * - total negative slack (ps)
     - -2,538.8
     - 0
   * - worst hold slack at FF (ps)
     - +3.7
     - +5.0
   * - global route overflow
     - 0
     - 0
   * - instances, taps included
     - 52,796
     - 53,131
   * - cell and macro area (um2)
     - 18,877
     - 18,945
   * - utilization of the core less the keep-out
     - 50.9%
     - 51.0%

The worst path after the change ends at the BIST status register (``u_bist.status_mask[4]``, +15.8 ps), away from the macro row. It starts at the ``scan_mode`` port and runs through the reset bypass multiplexer into the synchronous resets:

::

   scan_mode (in)                                  539.8   input delay 530 ps, 45% of the period
   _59025_/Y (AO21x2_ASAP7_75t_R)                  683.1   reset bypass
   place6180/Y (BUFx2_ASAP7_75t_L)                1004.2   fanout 30
   u_bist.status_mask[4]$_SDFFE_PP0P_/D           1101.0   slack +15.8

The flow's SDC leaves ``scan_mode`` and ``scan_en`` free so that shift paths get hold repair, so this path is timed during placement. Each sign-off mode holds ``scan_mode`` constant by case analysis, where the path does not exist. The scan stage kept the reset synchronizers and the TAP off the swap, and stitching built 16 chains of 512 to 513 flops (8,203 in all, 0.19% apart) with five DLLx1 lockup latches where chains pass from ``apb_pclk`` to ``clk`` flops. The chain order with each element's inversion is written to ``build/pd/skien_srr_chains.txt``.

Global routing after placement peaked at 37.7% use on M2 with no overflow. The clock tree, detailed routing and the sign-off corners have not been run on this design yet, so the hold figure counts no tree and no hold repair, and the macro timing rests on the typical-only SRAM views (an estimate).

.. image:: skien_srr_placed.png
