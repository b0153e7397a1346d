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
