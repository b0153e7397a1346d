Run 02: paths into the macro row
================================

Every run here is ``make place`` on the 11-slot design (8 threads), judged at SS with ideal clocks, 5% derates, 10% on the macros and the 35 ps setup uncertainty. The worst paths of run 01 and of the three runs below all ended on a macro input pin. The address, write data and enables of the nine table macros run the length of the macro row, about 220 um, so whatever logic precedes them must be short.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Worst setup slack (ps)
     - Total negative slack (ps)
     - Worst path
   * - hold selects between two prepared addresses
     - c7fdfd1
     - -80.8
     - -732.9
     - splitter hold, intake stall terms, address multiplexer, ``u_bitmap_3`` address
   * - address steered by last cycle's hold, misdirected reads replayed
     - c243224
     - -93.9
     - -184.5
     - fill beat decode, write address multiplexer, ``u_tag`` address
   * - write cycle and write address registered a cycle ahead
     - 043b843
     - -134.6
     - -2,538.8
     - BIST address, pattern, input multiplexer, ``u_bitmap_3`` write data

The first step kept the stall logic on the path, because synthesis merged the late hold back into the address terms. The second took the splitter's hold off the address path entirely: the address is steered by last cycle's hold, and a read that turns out to be misdirected is issued again, at the cost of one bubble on each edge of the hold. The pipeline model was extended to step this steering and found no counterexample (1,240,800 states). The third registered the fill sequencer's write cycle and write address, with assertions that they equal the combinational forms they replace.

The BIST paths then came first. The engine sits by the south edge, and its address and data pattern fanned out to every wrapper's input multiplexer in the cycle that writes the macro:

::

   u_bist.bist_address[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)     131.1
   _48173_/Y (NOR2x1_ASAP7_75t_R)                                470.4   fanout 29
   _48450_/Y (AO21x2_ASAP7_75t_R)                                699.1   input multiplexer
   place4285/Y (BUFx5_ASAP7_75t_L)                              1198.0
   u_bitmap_3.u_macro/wd_in[75] (fakeram_256x128)               1225.6   slack -134.6

Each wrapper now registers the broadcast beside its macro and applies it a cycle later (commit 7be592f). The collar compares in step, and the BIST unit testbench, its stuck-cell runs and both BIST runs of the top-level bench pass unchanged (5,451 and 6,939 ``clk`` cycles). Run 03 measures the result.

Placement repair leaves long nets with weak buffers (a BUFx2 driving 29 fF over 319 ps), because the placement stage runs ``repair_design`` but not ``repair_timing``. Those delays are counted above as they stand.
