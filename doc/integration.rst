Skien-SRR integration
=====================

Skien-SRR is a flat hard block in ASAP7 with ten SRAM macros, full scan, BIST and an IEEE 1149.1 TAP. It sits between the queue engine, which abuts its west edge, and the storage backend, which lies across the die from its east edge. The ports, registers, resets and ordering rules are those of the Skien-SRR interface document, and the floorplan, power grid and budgets are derived in the Skien-SRR design document. This note gives what the chip top must provide and what it receives.

The outline is 1.5 times as wide as it is high. Run 08 is 241.38 x 160.92 um (38,843 um2), within the specification's outline goal of at most 38,882 um2. The hand-off LEF of each run gives its size and pin positions, and the positions below are those of run 08.

Pins
----

Every signal pin lies on the west, east or south edge. The north edge holds the macro row and has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, from north or from west
     - Pins
     - Layer
     - Span in run 08
     - Neighbour
     - Budget outside the block
   * - west
     - command, fill, punt
     - 390
     - M4
     - y from 3.2 to 71.4 um, below the macro row
     - queue engine and firmware path
     - 470 ps
   * - east
     - sub-read completion, read completion, sub-read
     - 198
     - M4
     - y from 3.2 to 103.8 um, below the context memory
     - storage backend
     - 640 ps
   * - south, west of ``clk``
     - APB
     - 84
     - M5
     - x from 6.2 to 116.7 um
     - APB fabric
     - 4.5 ns (45% of 10 ns)
   * - south
     - ``clk``
     - 1
     - M5
     - x = 120.7 um, the middle of the edge
     - clock source
     -
   * - south, east of ``clk``
     - ``rst_n``, scan, TAP
     - 41
     - M5
     - x from 124.7 to 235.2 um
     - reset source, test access
     - scan 530 ps (45% of 1.176 ns), 4.5 ns in ``shift``, TAP 18 ns (45% of 40 ns)

The budgets are the specification's input and output delays, which the logic outside the block must meet. They count from the mean clock arrival at the block's port registers, not from the clock pin. That arrival follows the ``clk`` pin by 348 ps at SS and 207 ps at FF in run 08 (sign-off's clock check, mean of the 683 port registers), and the timing models carry it. ``jtag_tdo`` and ``jtag_tdo_en`` change on the falling edge of ``jtag_tck``. Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a load of 5 fF. ``rst_n``, ``apb_presetn`` and ``jtag_trst_n`` are asynchronous and have no input budget.

Clock latency
-------------

The port budgets count from the mean clock arrival at the port registers, so a chip top that balances its clock to the block's must follow that arrival from release to release. Releases 1.0 and 1.1 share one clock tree. Release 1.2 has a tree of its own, built to keep release 1.1's latency (sign-off's clock check, mean of the 683 port registers, in ps):

.. list-table::
   :header-rows: 1

   * - Release
     - SS
     - TT
     - FF
   * - 1.0 (run 08)
     - 348.0
     - 258.2
     - 206.9
   * - 1.1 (run 09)
     - 348.1
     - 258.3
     - 207.0
   * - 1.2 (run 11)
     - 351.9
     - 260.2
     - 207.6

A chip balanced to release 1.1 would see release 1.2's port timing move by the differences, 3.8 ps at SS, 1.9 ps at TT and 0.6 ps at FF, inside the 10 ps that the release allows, so the chip need not re-balance. Release 1.2's hand-off SDC names other reference registers than 1.1's (``u_intake.capture_bitmap[476]`` for ``clk`` in the ``shift`` mode). With those pins masked, ``make interface12-check`` finds its LEF and all four modes' SDCs equal to 1.1's. The ``shift`` SDC's hold false path from ``apb_pclk`` names the two merged BIST pattern registers ``u_bitmap_0.expect_even`` and ``u_bitmap_1.expect_odd``, where release 1.1 has ``u_context.expect_even`` and ``u_context.expect_odd``: release 1.1 keeps the names that the synthesis of revision 1.0 gave, and release 1.2 is placed from the synthesis of revision 1.1. A chip that names these registers in its own constraints must take 1.2's names.

Release 1.2's hold at FF is +13.6 ps alone (run 11), against +6.4 ps in releases 1.0 and 1.1, so the 4 to 6 ps by which flat chip timing has read hold worse than a block alone on this kit leaves it about +8 ps.

Keep-out
--------

The north-east corner of the die holds a keep-out of 25 x 25 um for the chip's process and thermal monitor (x from 216.38 to 241.38 um and y from 135.92 to 160.92 um in run 08). The block places no cells, rows or metal on M1 to M7 there, and the LEF leaves those layers open over it, so the monitor and its wiring can reach the corner from the north and the east. The block's M8 and M9 supply mesh continues over the keep-out, and the monitor must leave those layers free. Everywhere else the LEF obstructs M1 to M9, so nothing of the chip routes across the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``bist``
     - ``capture``
     - ``shift``
     - Source in the chip
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 850 MHz
     - 100 MHz
     - DPU core clock, tester in scan test
   * - ``apb_pclk``
     - 100 MHz
     - 100 MHz
     - 100 MHz, in phase with ``clk``
     - APB fabric clock
   * - ``jtag_tck``
     - 25 MHz
     - 25 MHz
     - 25 MHz
     - chip test access port

The three clocks are asynchronous to each other in ``func``, ``bist`` and ``capture``, even where the chip derives them from one source. The block crosses between them through two-flop synchronizers and request and acknowledge handshakes, and its constraints bound each crossing path to one ``clk`` period without a hold check. In ``shift``, ``clk`` and ``apb_pclk`` must come from one tester waveform in phase, because chains cross between the two domains through lockup latches. Every clock has a setup uncertainty of 35 ps and a hold uncertainty of 8 ps. No port of the block uses a divided clock.

Resets and power-up
-------------------

Each reset can be asserted at any time and in any order, with the minimum lengths given in the interface. At power-up two orders must be kept. ``rst_n`` must stay asserted for at least 48 ``clk`` cycles after ``apb_presetn`` is first asserted, and the TAP must be reset before ``rst_n`` is released, by ``jtag_trst_n`` or by five ``jtag_tck`` cycles with ``jtag_tms`` high. The APB side's reset takes effect up to three ``apb_pclk`` cycles after ``apb_presetn`` falls, and until then its power-up state can hold a request that a ``clk`` domain already out of reset would serve. The TAP's power-up state can hold a BIST start in the same way, and only the TAP's own reset withdraws it. ``clk`` and ``apb_pclk`` must run during both resets, because both are synchronized to their clocks. Later resets need no order, except when the part leaves scan test, whose flops hold pattern data as at power-up.

The neighbours must also keep these rules:

* The storage backend must be reset together with ``rst_n`` and abandon every sub-read that it holds, because context numbers are reused after the reset and a late completion cannot be told from a new one.
* The queue engine abandons every command outstanding at an ``rst_n``. Such commands get no read completion, including those accepted in the cycles before the reset takes effect.
* After ``rst_n`` ends, ``cmd_ready`` and ``fill_ready`` stay low for the 256 cycles of the tag sweep, and the window table is empty afterwards.
* ``jtag_tms`` must be high while ``jtag_trst_n`` rises.

In scan test ``scan_mode`` bypasses the reset synchronizers to their ports, and the tester holds the resets steady through shift and capture. In functional use ``scan_mode`` and ``scan_en`` are tied low.

Firmware
--------

* Firmware must take every punt without waiting for any command or fill to be accepted, and must have room for the 64 commands that the block can hold unresolved. Otherwise punts and reissued commands can wait for each other forever.
* Firmware refills the window on every punt instead of relying on its own copy of the table, because ``rst_n`` and a BIST run started from the TAP empty the table without its knowledge. Every command to an empty window is punted.
* A reissued command is a new command with the same host tag, so the queue engine receives one read completion for the punt and one for the reissue.
* A fill takes nine beats. A command accepted after the cycle in which the last beat was accepted sees the new entry.
* A BIST start holds ``cmd_ready`` low until every outstanding command has completed and the run has ended. A run takes 5,376 ``clk`` cycles of operations, and the testbench measures at most 5,451 cycles (6.4 us) from the ``BIST_CONTROL`` write until the end is seen through APB. BIST is therefore started only when the queue engine can be held for that long.
* The IDCODE manufacturer field is 0x000 in the block and is left for the chip top to assign.

Power and bumps
---------------

The IR analysis of the block assumes this bump map, which ``flow/bumps.tcl`` turns into the feed points of ``signoff/skien_srr.bumps.toml`` from each run's power grid:

* VDD bumps on a 50 um grid with a bump at the die's lower-left corner, at (50i, 50j) um.
* VSS bumps on a 50 um grid of their own, offset from the VDD grid by 25 um in x and y, at (25 + 50i, 25 + 50j) um.
* Every grid point inside the die holds a bump, and each bump feeds the M9 straps under its 16 um pad at points 4 um apart.

On the run 08 outline this gives 20 VDD bumps (x of 0 to 200 um, y of 0 to 150 um) and 15 VSS bumps (x of 25 to 225 um, y of 25 to 125 um), with 221 and 225 feed points. If the chip's bump map differs in pitch, offset or position, the IR analysis must be repeated with the chip's map.

The specification's limit is 3% of 0.63 V (18.9 mV) on each rail at 1.25 times the worse of the sustained workload and BIST on all macros, and in scan shift at the same factor. Static drop is proportional to the load, so this is 2.4% (15.1 mV) at the load itself. The block's analysis counts the drop from its own bumps down to the cells and takes the whole limit. In a chip hierarchy the drops of the levels add, so where the chip feeds the block through its own grid or shares its bumps, the chip top must allot the block a share of its limit, and the block's analysis is repeated against that share.

.. list-table::
   :header-rows: 1

   * - Load
     - Worst drop
     - Source
   * - sustained workload
     - 8.01 mV (1.27%) at the load, 10.03 mV (1.59%) at 1.25 times
     - run 08, sign-off's IR check at the load and the project's IR check at 1.25 times
   * - BIST on all ten macros
     - 10.76 mV (1.71%) at the load, 13.45 mV (2.13%) at 1.25 times
     - run 08, the same two checks, with the activity of one BIST run in the testbench
   * - scan shift
     - 1.52 mV (0.24%) at 1.25 times
     - run 08, project's IR check, activity estimated

Every worst drop is on VDD. On VSS, sign-off reads 6.06 mV (0.96%) at the workload and 9.47 mV (1.50%) in BIST, and the project's check reads 1.37 mV at 1.25 times in shift. The workload's worst point is at the context memory, and BIST's is in the channel between ``u_extent_0`` and ``u_extent_1``. BIST is the worse load, and in run 08 it takes 13.45 mV of the 18.9 mV at 1.25 times, so the block needs a share of at least that much with its present grid. The project's IR check uses the kit's layer resistances, as sign-off does, and takes its power from sign-off's power analysis. Its VDD figures at 1.25 times are within 0.02 mV of 1.25 times sign-off's, and its VSS figures are up to 0.27 mV higher. The sustained workload draws 45.57 mW at SS by sign-off's power analysis of run 08, of which the macros draw 27.28 mW, and one BIST run draws 35.22 mW at SS.

Estimates
---------

The macro Liberty views are characterized at the typical corner alone (0.7 V, 25 C) and are read for both sign-off corners with a derate of 10%. Every figure that rests on them is an estimate:

* the arcs through the macros in the hand-off timing models, and every setup, hold and clock figure at the macro pins
* the macro power, which sign-off's power analysis and the project's IR check take from the typical views, raised to the requirements' 2.5 mW a macro where the views give less
* every IR drop and power figure above

The pin positions, budgets, bump map, chain data and BIST cycle counts do not rest on the macro views.

Hand-off views
--------------

``make views`` builds every view of release 1.5, revision 1.2 at the 950 MHz grade, from a clean checkout into ``build/views/``, with the grade's constraints of ``constraints/g950``. ``make views13`` builds those of release 1.3 into ``build/views13/`` with the same constraints. ``make views12`` builds those of release 1.2 into ``build/views12/``, ``make views11`` those of release 1.1 into ``build/views11/`` and ``make views10`` those of release 1.0 into ``build/views10/``, each with the constraints of ``constraints/`` (checked by ``make views12-check``, ``make views11-check`` and ``make views10-check``). Each file is named after the top, ``skien_srr``, with the corner or mode added where there is one. The outline, pins and keep-out above are read from the abstract of run 08, and release 1.1 keeps them. The views of run 08 were built from its final database by the same rules (then ``make views-only``, which built 1.0's), and the ``make views-check`` figures below are theirs.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/views/``
     - Notes
   * - layout
     - ``skien_srr.gds``
     -
   * - abstract
     - ``skien_srr.lef``
     - outline, pins, and obstructions on M1 to M9 except M1 to M7 over the keep-out
   * - timing model
     - ``skien_srr_ss.lib``, ``skien_srr_tt.lib``, ``skien_srr_ff.lib``
     - written from ``func`` one corner a session, with ``scan_en`` free and without port drivers or loads; arcs through the macros are estimates, and the derates are not in the arcs
   * - netlist
     - ``skien_srr.v``
     - final netlist with scan stitched, without taps, fillers and decaps
   * - netlist for LVS
     - ``skien_srr_lvs.v``
     - every cell, taps, fillers and decaps included, with supply pins connected
   * - parasitics
     - ``skien_srr.spef``
     - the kit's single RC set
   * - constraints
     - ``skien_srr_func.sdc``, ``skien_srr_shift.sdc``, ``skien_srr_capture.sdc``, ``skien_srr_bist.sdc``
     - one file per mode
   * - scan chain order
     - ``skien_srr_chains.txt``
     - the 16 chains in shift order with their lockup latches and the polarity of every element
   * - test program description
     - ``skien_srr_test.txt``
     - the Skien-SRR test program followed by the Registers, BIST, Test access port, Scan and Resets sections of the interface

``make views-check`` reads the views as the chip top will. It times every mode at SS, TT and FF from the netlist, the SPEF and each mode's SDC and compares the slacks with sign-off's on the same database, places each corner's model with the abstract in a top of its own and compares its port slacks with the flat netlist's, shifts the 16 chains from the delivered chain file and netlist, and runs BIST through APB and the TAP on the delivered netlist. On run 08 the slacks agreed with sign-off's within 0.3 ps at SS, 0.4 ps at TT and 0.7 ps at FF, and the models' port slacks with the flat netlist's within 2.1 ps without derates. Output hold is not judged there, because the models keep only the latest clock-to-output delay and read output hold up to 30.2 ps better than the netlist (SS).

Two points matter at the chip top. The models leave the 5% derates out of their arcs and keep only the latest clock-to-output delay, so with derates on they read up to 40.6 ps of setup and 28.7 ps of hold better than flat timing at the ports (SS, run 08). The block's paths to its ports should therefore be signed off flat, or that margin kept. In shift mode, OpenSTA leaves every register behind a clock gate untimed when the gate's Liberty arcs carry their enable conditions, because the enable is held by case analysis. The views' checks read a run-time copy of the SEQ Liberty without those conditions (``VIEWS_LIBERTY``), as sign-off does, and the chip top's shift timing needs the same.

Revision 1.1
------------

Revision 1.1 is a functional ECO on the layout of release 1.0 (run 09). The outline, pins, pin order, power grid and every cell of release 1.0 keep their places, so the abstract and the pin positions above stand for both revisions. These figures change:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1.0
     - Revision 1.1
   * - ``ID`` (APB 0x000)
     - 0x5352_0100
     - 0x5352_0101
   * - ``IDCODE``
     - 0x1535_2001
     - 0x2535_2001 (version 2)
   * - ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - bits 2:0
     - bits 3:0, bit 3 for read completions with status backend error
   * - scan chains
     - 512 to 513 flops, 8,203 in all
     - 512 to 518 flops, 8,212 in all, chains 3, 4 and 15 longer
   * - chain file
     - ``skien_srr_chains.txt`` of the 1.0 views
     - ``skien_srr_chains.txt`` of the 1.1 views (``make views11``)

Firmware that enables bit 3 must follow the rules of the backend error interrupt in the interface, in particular the windows around each reset in which an event may be lost. The 1.1 views are built by ``make views11`` into ``build/views11/`` and checked by ``make views11-check``; release 1.0's are built by ``make views10`` into ``build/views10/``, release 1.2's by ``make views12`` into ``build/views12/``, release 1.3's by ``make views13`` into ``build/views13/`` and release 1.5's by ``make views`` into ``build/views/``. The sets must not be mixed.

Hold at FF keeps the margin of release 1.0 (6.4 ps by sign-off). A block's hold in flat chip timing has read 4 to 6 ps worse than alone on this kit, and the ECO takes none of that margin, so the chip top must still time the block flat with this margin in view.

Release 1.3
-----------

Release 1.3 is revision 1.1 implemented again for a ``clk`` of 950 MHz, sold beside release 1.2 as its faster grade. The two are pin-compatible: outline, pins, layers, keep-out, macro positions, power grid and bump map are the same, and the grade's LEF must equal release 1.2's. The west and east budgets are absolute, because the neighbours' logic and the wire across the die do not get faster with the block's clock, so they keep their values. The scan pins keep 45% of the clock that times them, and every crossing bound that is one ``clk`` period follows the period. The constraints of the two grades compare as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``clk`` in ``func``, ``capture`` and ``bist``
     - 850 MHz (1.176 ns)
     - 950.6 MHz (1.052 ns)
   * - ``clk`` in ``shift``
     - 100 MHz
     - 100 MHz
   * - ``apb_pclk``
     - 100 MHz
     - 100 MHz
   * - ``jtag_tck``
     - 25 MHz
     - 25 MHz
   * - west edge, input and output
     - 470 ps
     - 470 ps
   * - east edge, input and output
     - 640 ps
     - 640 ps
   * - scan pins on ``clk`` in ``func``, ``capture`` and ``bist``
     - 530 ps
     - 474 ps
   * - scan pins in ``shift``
     - 4.5 ns
     - 4.5 ns
   * - APB and TAP pins
     - 4.5 ns and 18 ns
     - 4.5 ns and 18 ns
   * - ``set_max_delay`` from ``clk`` to ``apb_pclk`` and ``jtag_tck``, from both to ``clk``, and from ``rst_n``, in ``func``, ``capture`` and ``bist``
     - 1,176 ps
     - 1,052 ps
   * - ``set_max_delay`` between ``clk`` and ``jtag_tck`` and from ``rst_n`` in ``shift``
     - 10 ns
     - 10 ns
   * - clock uncertainty, setup and hold
     - 35 ps and 8 ps
     - 35 ps and 8 ps

The scan budget is 0.45 times the ``clk`` period, rounded up to the picosecond. The grade's hand-off SDCs differ from release 1.2's in the values above, in the reference registers from which the port delays count, which the grade's own placement and tree pick, and in register names. The grade's synthesis keeps each memory wrapper's BIST registers apart, where release 1.2's merged the equal ones across the macro row into one copy: the applied address, enables and pattern selects into those of ``u_context``, and the expected-pattern bits into ``u_bitmap_0.expect_even`` and ``u_bitmap_1.expect_odd``. The grade's synthesized netlist holds 135 registers more than release 1.2's and none fewer, and the ``shift`` SDC's hold false path from ``apb_pclk`` names their D pins as well. A chip that names these registers in its own constraints must take the grade's names.

What the chip top sees of each grade's clock, power and supply, by sign-off and the project's IR check on each release's final database (release 1.2: run 11; release 1.3: run 13):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - mean ``clk`` insertion delay at SS, TT and FF
     - 351.9, 260.2 and 207.6 ps
     - 354.9, 262.0 and 209.2 ps
   * - port registers' ``clk`` arrival against that mean, at most
     - 31.6 ps
     - 27.4 ps
   * - power at the workload, SS
     - 44.54 mW at 850 MHz
     - 50.75 mW at 950.6 MHz (macros 30.66 mW)
   * - static IR drop at the workload (sign-off)
     - 1.27%
     - 1.42% (8.94 mV on VDD at ``u_context``)
   * - static IR drop at 1.25 times the load (project's check), workload and BIST
     - 10.01 mV and 14.10 mV
     - 11.20 mV and 11.30 mV

The chip top's clock tree balances the block with these insertion delays, so a top that takes either grade allows for the 3 ps between them. The power and IR figures rest on the typical-only SRAM views and are estimates. The BIST load of the grade runs the march at 950 MHz.

``make interface-check`` compares the grade's views with release 1.2's interface, which is release 1.1's recorded interface read through the two renames of release 1.2. It reads the expected differences, each with its reason, from ``tests/cases/g950_interface_expected.txt``, and fails on any other difference, on an entry that the views do not use, and on a line that still holds release 1.2's value where the grade's is expected.

Release 1.4
-----------

Release 1.4 is release 1.3 implemented again from placement on, so that it can take metal-only changes after tapeout. It adds 64 clusters of spare cells, and the multiplexer block of ``u_splitter`` is placed so that the held-net route of an ECO can route it. The chip top takes it in place of release 1.3 without change: the RTL (revision 1.1), the grade's synthesized netlist, the outline, pins, layers, keep-out, macro positions and orientations, power grid, bump map, modes, clocks and port budgets are those of release 1.3. Its LEF and each mode's SDC must equal release 1.3's. The interface check of release 1.4 compares its views with release 1.3's and fails on any difference that its list does not give with a reason.

The mean ``clk`` insertion delay is held within 10 ps of release 1.2's at each corner, as in release 1.3, and the port registers within 52.6 ps of that mean, so a chip balanced to release 1.2 or 1.3 need not re-balance. Release 1.4 keeps more margin than release 1.3 for the changes that it is built to take: setup at SS of at least +15 ps, hold at FF of at least +12 ps, a worst slew at SS of at most 300 ps and a clock slew at the registers of at most 55 ps at TT. Its power at the workload stays within the grade's 54.0 mW.

The netlists and the parasitics hold the 832 spare cells, and the placement and the chains are new, so the chain file of release 1.4 differs from release 1.3's and the views of the two releases must not be mixed. The clock pins of the 64 spare flops are tied low, so a timing check of the block lists them as unclocked register pins (``check_setup`` in OpenSTA).

Spare cells
~~~~~~~~~~~

A metal-only change connects spare cells where they stand and leaves every base layer as it is. ``doc/skien_srr_spares.txt`` gives the master and position of every spare, and the specification gives the mix of a cluster and the naming.

A spare gate is used by cutting the inputs that the change needs from the cluster's tie net and connecting them to the nets of the change, with the gate's output driving the new load. An unused input stays on the tie net. The clusters have a low tie only, so an input that must be held high (a NAND2x1 used as an inverter) is joined to a used input instead. The cluster's BUFx4 can buffer a long ECO net, unless the cluster's flop needs it for its clock.

A used spare flop takes the clock and the chain of its RTL sibling, the register beside which the RTL puts the new one, as ``eco/registers.txt`` names them for revision 1.1. Its clock pin joins the sibling's own clock net, which is a leaf of the sibling's clock behind the sibling's clock gate. A register of ``apb_pclk`` therefore goes on a leaf of the ``apb_pclk`` tree, and one of the pass buffer (``u_splitter.buffer_entry``) on a leaf behind ``u_splitter.u_buffer_gate``, never on the nearest ``clk`` leaf. A flop on another gate's leaf is clocked whenever that gate is open, and only equivalence after routing shows it. Where the leaf's driver is more than 10 um from the flop, the clock goes through the cluster's BUFx4, because a long leaf wire costs clock slew (run 06b read 109 ps at TT on a register 48 um from its driver).

The flop is stitched by metal into a chain segment of its sibling's skew group, between two of its flops. Its scan input takes the output of the flop before it, its QN drives the scan input of the flop after it, and its scan enable joins the ``scan_en`` net of the two. The chain then changes clock or skew group nowhere new, so no lockup latch is needed, and the clusters hold none. The design stays full scan. Its data input is cut from the tie net and driven by the new next-state logic. Like every scan flop of the kit it has only an inverted output, so the change folds the inversion into the logic that it drives or uses one of the cluster's inverters. How the chain and the chain file change is given in the Skien-SRR test program (Scan test).

Pins without timing arcs
------------------------

The timing models give an arc to every port that reaches logic. ``scan_en`` has setup and hold arcs to ``clk`` and ``apb_pclk``, which the chip top needs to time the change from shift to capture, although every mode holds it by case analysis. ``VDD`` and ``VSS`` are power and ground pins. The ports below have no arc, because no path can use one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Reason
   * - ``cmd_data[127:105]``
     - input
     - reserved field of the command word, which the block ignores
   * - ``subcpl_data[11:6]``, ``subcpl_data[31:13]``
     - input
     - the informational run index and the reserved field of the sub-read completion, which the block ignores
   * - ``apb_pwdata[30:10]``
     - input
     - write data bits that no register holds
   * - ``sub_data[127:123]``, ``punt_data[127:113]``, ``cpl_data[31:25]``
     - output
     - reserved fields of the sub-read, punt and read completion words, driven low by tie cells
   * - ``scan_mode``
     - input
     - set by the tester before a test and held there, so every mode fixes it by case analysis
