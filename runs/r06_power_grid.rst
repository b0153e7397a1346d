Run 06: power grid over the macros
==================================

Run 05c met the old limit of 3% at the workload but misses the specification's 2.4% at the load itself (15.12 mV), which stands for 3% at 1.25 times the load. Run 06 adds a grid of M5 straps over every macro and moves to the outline of 241.38 x 160.92 um. This record holds the analysis of run 05c that placed the new metal, the project's IR check brought to sign-off's resistances, and the BIST and scan shift loads. Every drop here rests on the typical-only macro views and is an estimate.

Cause
-----

Sign-off's ``ir`` check of run 05c (``build/signoff/full``) put the worst node on the context memory, ``u_context.u_macro``, which stands against the east edge under the keep-out. The solver's own lines for VDD::

    Total power      : 4.50e-02 W
    Worstcase IR drop: 1.59e-02 V
    Percentage drop  : 2.52 %

VSS drops 14.3 mV at the same macro. No other pin of either rail reaches 7.3 mV, as ``runs/skien_srr_ir_vdd.png`` and ``runs/skien_srr_ir_vss.png`` show (``make ir-pictures SIGNOFF_OUT=build/signoff/full IR_RUN=05c``).

``make ir-layers SIGNOFF_OUT=build/signoff/full`` splits these drops. It writes the solver's resistor network of the database that sign-off read (``write_pg_spice``, with the kit's resistances), gives each of sign-off's 902,200 VDD and 903,890 VSS segments its current times its resistance, recovers every node's drop from the pin voltages, and follows the largest current from the worst pin of each region up to its bump. Beside the bumps, 1,430 VDD and 1,262 VSS segments end on nodes that only sign-off's bump boxes make, and these take their layer's median resistance per um. The node drops agree with sign-off's pin voltages within 0.012 mV, and each path explains its pin's drop within 0.02 mV.

At the context memory, two thirds of the drop accrue between the M6 straps and the macro's own supply. The macro's M4 stripes are reached only by the two core M5 straps (0.12 um, 5.4 um pitch) that cross its 8.36 um width, so all of its 4.71 mW (Liberty, both ports) funnels through two narrow straps, their V4 cuts and the stripes beyond them.

.. list-table::
   :header-rows: 1

   * - Context memory, run 05c
     - VDD (mV)
     - VDD share
     - VSS (mV)
     - VSS share
   * - M9, bump feed
     - 0.74
     - 5%
     - 0.57
     - 4%
   * - V8
     - 0.06
     - under 1%
     - 0.03
     - under 1%
   * - M8
     - 1.16
     - 7%
     - 0.15
     - 1%
   * - V7
     - 0.06
     - under 1%
     - 0.04
     - under 1%
   * - M7
     - 0.72
     - 5%
     - 0.41
     - 3%
   * - V6
     - 0.13
     - 1%
     - 0.15
     - 1%
   * - M6
     - 1.79
     - 11%
     - 2.37
     - 17%
   * - V5
     - 0.22
     - 1%
     - 0.22
     - 2%
   * - M5
     - 5.12
     - 32%
     - 4.62
     - 32%
   * - V4, M5 to the stripes
     - 2.35
     - 15%
     - 2.16
     - 15%
   * - M4, the macro's stripes
     - 3.52
     - 22%
     - 3.60
     - 25%
   * - pin
     - 15.87
     -
     - 14.32
     -

The other regions stay under half of the limit. The west cluster lies below the macro row, west of the first bitmap macro, and the south logic is the rest below the row. The channels hold the cells between and beside the row's macros, and east of the row lie the cells under the context memory and the keep-out. Their worst pins are a clock buffer of the intake (west cluster), a leaf buffer of the splitter (south logic), the clock buffers of two bitmap macros in their shared channel just below its placement blockage, a filler cell against the east edge just below the context memory, and the tag macro in the row.

.. list-table::
   :header-rows: 1

   * - VDD, run 05c (mV)
     - west cluster
     - south logic
     - channels
     - east of the row
     - macro row
     - context memory
   * - followpins (M1, V1, M2)
     - 1.52
     - 1.43
     - 4.23
     - 3.96
     - 0
     - 0
   * - via stacks from M2 (V2, V3, V4)
     - 1.30
     - 1.17
     - 0.96
     - 0.38
     - 0
     - 0
   * - macro stripes (V4, M4)
     - 0
     - 0
     - 0
     - 0
     - 0.98
     - 5.87
   * - M5
     - 0.90
     - 0.80
     - 0.40
     - 0.11
     - 0.40
     - 5.12
   * - M6 (V5, M6)
     - 0.71
     - 0.65
     - 0.27
     - 1.18
     - 0.54
     - 2.01
   * - M7 (V6, M7)
     - 0.24
     - 0.25
     - 0.03
     - 0.17
     - 0.48
     - 0.85
   * - M8 (V7, M8)
     - 0.16
     - 0.22
     - 0.37
     - 1.20
     - 0.03
     - 1.22
   * - bump feed (V8, M9)
     - 0.65
     - 0.45
     - 0.19
     - 0.27
     - 0.33
     - 0.80
   * - worst pin
     - 5.48
     - 4.98
     - 6.46
     - 7.28
     - 2.77
     - 15.87
   * - worst pin, VSS
     - 5.54
     - 4.73
     - 6.98
     - 7.22
     - 3.43
     - 14.32

The metal therefore goes over the macros first: M5 and V4 carry 7.5 mV of the context memory's 15.9 mV, and the stripes another 3.5 mV, which more straps across the stripes shorten too. The next points are second order. In the channel between two bitmap macros, the row just below the placement blockage is fed from one core M5 strap through 3.4 um of followpin (4.2 mV on M1 for the macros' clock buffers). Against the east edge below the context memory the current runs along the M2 followpins from the last strap (3.9 mV) and along M6 and M8 towards the nearest bumps.

Own IR check against sign-off
-----------------------------

``scripts/check_ir.tcl`` read 10.50 mV at 1.25 times the workload of run 05c, where sign-off's figure gives 19.8 mV. Two things differed. The check gave every macro the specification's 2.5 mW, so the context memory drew 2.5 mW where Liberty gives 4.71 mW, and that macro's own current sets most of its drop. The layer resistances were the flow's own (``read_parasitics_setup``), which the database holds as well. Those equal the kit's on M1 to M7 and every via level (the platform's setRC values per um at each layer's minimum width), but are lower on M8 (0.336 ohm a square) and M9 (0.356), where the kit has M7's 0.401 and sign-off takes it. The check now sets the kit's resistances (``scripts/kit_resistance.tcl``, shared with ``make ir-layers``) and counts each macro at the greater of its Liberty power and the specification's 2.5 mW, as the specification's power grid section states.

.. list-table::
   :header-rows: 1

   * - Load, run 05c
     - Factor
     - Sign-off VDD / VSS (mV)
     - Own check VDD / VSS (mV)
   * - workload, 45.0 mW (own check 45.5 mW)
     - 1.0
     - 15.87 / 14.32
     - 15.90 / 14.54
   * - workload
     - 1.25
     -
     - 19.84 / 18.20
   * - BIST, 35.2 mW (own check 35.0 mW)
     - 1.0
     - 15.87 / 14.34
     - 15.90 / 14.60
   * - BIST
     - 1.25
     -
     - 19.84 / 18.20
   * - scan shift, 9.7 mW (estimate)
     - 1.25
     -
     - 2.88 / 2.61

At the workload the own check lies 0.2% above sign-off on VDD and 1.5% above on VSS, and in BIST 0.2% and 1.8% above. It raises the nine single-port macros by 0.46 mW in all, which sign-off's workload configuration does not, and it feeds the grid from 1.6 um squares at the bump points where sign-off uses its own bump boxes. The check is close enough to be trusted for the loads that sign-off does not judge. It fails on a bad input, as these three runs show (the second with the VSS sources cut from a copy of the bump file, the third with one tab of the power file replaced by spaces)::

    FAIL  ir/workload: build/ir/bad/missing.tsv does not exist
    FAIL  ir/workload: build/ir/bad/bumps_no_vss.toml has no sources.VSS
    FAIL  ir/workload: build/ir/bad/instances_bad_line.tsv line 1001 not read: _46293_  XNOR2x2_ASAP7_75t_R	1.3597...

It also fails on a power file that lists instances which the database lacks, as one of another run would. ``make ir-layers`` and ``make ir-bist-window`` fail the same way, here on a segment line with semicolons and on a copy of the BIST configuration whose window starts at 4,000 ns::

    FAIL  ir-layers: build/ir/bad/signoff/ir/VDD.current.csv line 5000 not read: M1;4.3380;48.3300;M1;4.5540;48.3300;3.735e-07
    FAIL  ir-bist-window: the first march runs from 4174.212 to 10496.388 ns, not as build/ir/bad/bist_window_shifted.toml states

BIST and scan shift
-------------------

BIST is judged by sign-off itself. ``signoff/skien_srr_bist_ir.toml`` takes the power of the final netlist over the first march of the ``bist_apb`` run, on all ten macros from an idle block, in the bist mode. ``make ir-bist-window`` measures the window on the RTL (4,174.2 to 10,496.4 ns) and fails when the configuration no longer states it. ``make ir-bist PD=build/pd05c`` (``signoff run signoff/skien_srr_bist_ir.toml --only power,ir --out build/signoff/bist_ir -j 2 -D pd=build/pd05c``) gave::

    PASS  power        5 of 5 items passed, 281 s
            note: activity is counted from 4174 to 10496 ns of the run's 133083
    OPEN  ir           1 of 2 items passed, 457 s
            fail drop/VDD: 2.5183 % (at most 2.4), 15.9 mV at u_context.u_macro (236.596, 121.92) [open: ...]
    figures: power_mw=35.202

The march draws 35.2 mW, of which the macros take 27.4 mW (Liberty 26.9 mW and 0.06 mW on each single-port macro) and the logic 7.8 mW. The context memory draws the same 4.71 mW as in the workload, so BIST misses the limit at the same node by the same amount, and the macro grid of run 06 answers both.

Scan shift has no simulation that gives power, so the own check estimates it: every net toggles at 0.5 per cycle of the 100 MHz shift clock, which bounds the shifting flops and the logic behind them, and each macro carries at least 0.29 mW. Liberty gives the macros 4.31 mW at that clock, mostly leakage, so the floor raises none of them. The load is 9.7 mW and the drop 2.88 mV on VDD at 1.25 times, far under the limit.

Open
----

VDD misses the limit at the workload (15.87 mV) and in BIST (15.87 mV) at the context memory, and the own check fails both at 1.25 times (19.84 mV against 18.9 mV). All three are listed in ``signoff/pending`` until run 06 is signed off. Sign-off's workload configuration takes the macros' Liberty power alone, 0.46 mW below the specification's rule. The shift load rests on an assumed activity, not on a simulation. Not run here: ``make ir-layers`` on the BIST run, and any check of current density, which neither sign-off nor the project judges.

The figures after the new grid come from the same commands on the run 06 database and its sign-off run::

    make ir-layers SIGNOFF_OUT=build/signoff/full
    make ir-pictures SIGNOFF_OUT=build/signoff/full IR_RUN=06
    make ir-bist-window
    make ir-bist
    make check-ir
