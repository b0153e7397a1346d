Skien-SRR design
================

Skien-SRR resolves the reads of virtual disks that are kept as chains of up to eight snapshot layers. For each read command it looks up the command's 256 KiB window in a table of 256 entries, finds for every sector the newest layer that holds it, or zero fill, cuts the sectors into runs of one owner and sends each run to the storage backend as a sub-read with its physical address. Sub-read completions return in any order, and one read completion per command leaves in command order. A window that is missing from the table is punted to firmware, which refills the entry through the fill port and issues the command again. The block accepts one command and issues one sub-read per cycle at 850 MHz (1.176 ns) in the ASAP7 SS corner.

Ports, fields, registers, resets and the outcome where requests meet are specified in the Skien-SRR interface document (``doc/interface.rst``). This document describes the implementation behind them.

The RTL is frozen from commit 4c03b01, which was taken to GDS and through sign-off in run 05. Later changes need a reason from a report, a review or a failing test.

The design is one flat level, ``skien_srr``. The requirements' rules for a hierarchy (flat timing across levels, and the IR-drop limit shared out between levels) therefore apply with a single level. The whole IR budget of 3% belongs to this block unless the chip top states otherwise.

Units
-----

Every unit is hand-written SystemVerilog, one module per file. Macros, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - command intake and tag check
     - ``srr_intake``
     - command skid buffer and intake register, range check, window index and tag, memory addresses and read enables, read replay, capture registers beside the macros, tag compare, punt queue and punt port, fill sequencer, tag sweep after reset, hold of the command and fill ports for BIST
   * - layer priority resolver
     - ``srr_resolver``
     - range mask and chain-depth mask, 64 priority encoders of eight inputs
   * - run splitter
     - ``srr_splitter``
     - run boundaries and prefix count, compaction network into ``SLOTS`` slots, extent selection and adders, pass control, pass buffer and serializer, sub-read port
   * - sub-read scoreboard
     - ``srr_scoreboard``
     - context allocation, context record writes, 64 outstanding counts and backend error bits in flops, sub-read completion port, in-order retire, read completion port
   * - register file
     - ``srr_regfile``
     - APB completer, APB-domain registers, counters and status in the ``clk`` domain, request and acknowledge crossings
   * - BIST engine
     - ``srr_bist``
     - March C- engine for ten macros, start arbitration, macro mask, pass bits, final tag clear
   * - test access port
     - ``srr_tap``
     - IEEE 1149.1 controller with ``IDCODE``, ``BYPASS`` and ``BIST``, crossing of the BIST start and status
   * - memory wrappers
     - ``srr_sram_256x128``, ``srr_sram_256x32``, ``srr_regfile_64x64``
     - macro, BIST input multiplexer and collar
   * - clock and reset cells
     - ``srr_sync``, ``srr_reset_sync``, ``srr_clock_gate``
     - two-flop synchronizer, reset synchronizer, clock gate
   * - top
     - ``skien_srr``
     - instances and port wiring

The package ``srr_pkg`` holds the field positions, ``SLOTS``, widths, status codes and macro numbers. The macro wrappers are instantiated as ``u_tag``, ``u_bitmap_0`` to ``u_bitmap_3``, ``u_extent_0`` to ``u_extent_3`` and ``u_context``, each holding its macro as ``u_macro``. The floorplan finds the macros by these names.

Pipeline
--------

The command handshake is cycle 0. A register named R\ *n* is loaded at the edge that ends cycle *n* minus 1 and is read in cycle *n*.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - intake
     - The command is accepted into the intake register.
   * - 1
     - intake
     - Range check, window index and tag, and allocation of the next context. All nine table memories are read at the index in this cycle.
   * - 2
     - intake
     - The read data is captured beside each macro, and the tag compare gives hit or miss.
   * - 3
     - resolver
     - The bitmap words are masked by the command's sectors and the entry's chain depth, and the priority encoders give the owner of each sector. A miss enters the punt queue at the end of this cycle.
   * - 4
     - splitter
     - Run boundaries and their prefix count. The context record is formed.
   * - 5
     - splitter
     - The compaction network places run *k* of the pass in slot *k*. The context record is written.
   * - 6
     - splitter
     - Extent selection and adders give the physical sector and the buffer address of each slot.
   * - 7
     - splitter
     - Sub-read output register, ``sub_valid`` high.

The first sub-read of a command leaves in cycle 7, one cycle inside the hard budget of 8 cycles that the interface states. This rests on the serializer bypass. When the pass buffer is empty, slot 0 goes from the adders straight into the sub-read output register, and the other slots of the pass enter the pass buffer and leave behind it, one per cycle. Without the bypass the pass would be written into the buffer at the end of cycle 6 and ``sub_valid`` would rise in cycle 8. While a pass drains, the next pass is formed in the adders' output register, so one sub-read can leave in every cycle.

Pass control
~~~~~~~~~~~~

One pass yields up to ``SLOTS`` sub-reads. The first pass of a command carries runs 0 to ``SLOTS`` − 1, the second the next ``SLOTS`` runs, and so on, so a command of 64 runs takes six passes at ``SLOTS`` = 11. The extent records travel with their command from cycle 2 to cycle 6 and are held in the splitter for the further passes. The splitter takes the next command only after the last pass of the current one has been formed.

Hold
~~~~

The pipeline has a single hold. The splitter raises it when it cannot take the record in R4 at the next edge, because R5 is still busy with further passes or the compaction stage and pass buffer are full. The resolver passes it on unchanged. The intake then holds its capture stage, its read stage (R2), the intake register (R1) and the skid buffer. The capture stage also holds a miss while the punt queue is full. Every hold is an OR of registered conditions, so that it reaches the stages ahead of the splitter early in the cycle.

Bubbles are not squeezed out. While the hold is high every stage ahead of the splitter keeps its contents, empty or not. Squeezing would make each stage's hold depend on the valid bits of all later stages, a chain too deep for one cycle at 850 MHz. In steady operation the pipeline is full and nothing is lost.

Read replay
~~~~~~~~~~~

The macros drive unknown data on ``rd_out`` in any cycle that follows a cycle without a read. A read is therefore issued only for a command whose data has a register to land in. The read issued in cycle *t* is meant for the command that will be in R2 in cycle *t* plus 1. The splitter's hold crosses the die and arrives too late to steer the macro address in the same cycle, so the address multiplexer is steered by the hold of cycle *t* minus 1, together with the intake's own registered hold terms (a miss waiting for the punt queue, and R2 without data). When the steering selects R2, its entry is read again, and otherwise the command in R1 is read. R2 takes the data only when the steering agreed with the hold that actually applied in cycle *t*. A misdirected read leaves R2 without data, and R2 holds for a replayed read in the next cycle, so each rise and each fall of the splitter's hold can cost one bubble. A fill or sweep write takes the single port of the memories, so a write in cycle *t* also leaves R2 without data in the next cycle. The write cycle and the write address are registered one cycle ahead from the sweep counter and the accepted fill beat, so that they too leave for the macros straight from registers. A command always uses the data of its last read.

Contexts and completions
~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted command takes the next of 64 contexts in cycle 1, in allocation order, and ``cmd_ready`` falls before a command could arrive with no context left. Every command passes R4 and R5 exactly once, misses and rejected commands too. The context record (host tag, status and sub-read count) is formed in cycle 4, when the range check, hit or miss and the run total are all known, and is written in cycle 5 through the context memory's write port, one command per cycle in command order. The outstanding count is loaded with the run total in the same cycle. Because the first sub-read leaves in cycle 7 at the earliest, the count is in place before any of its completions can arrive. The backend error bit of each context is kept in flops.

A sub-read completion decrements its context's count in the cycle after its handshake. A context is done when its count is zero, which is at once for a punted or rejected command, since its count is loaded as zero and a punt enters the punt queue before its record reaches R4. The head context retires when it is done, and its record is read from the context memory and leaves as a read completion, one per cycle. The match of completions, the clear of counts and the head retire close in one cycle across all 64 contexts.

Misses and fills
~~~~~~~~~~~~~~~~

A miss leaves the pipeline at the end of cycle 3 into the punt queue of four entries, and its record continues to R4 with status punted. The fill sequencer writes one memory word per cycle as the interface gives, and no command read is issued in a cycle with a fill write. After ``rst_n`` the intake sweeps zero into all 256 tag words.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Contents
     - Macro
     - Size (um)
     - Count
     - Instances
     - Word
   * - bitmap words
     - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - ``u_bitmap_0`` to ``u_bitmap_3``
     - the bitmaps of two layers, as in the interface
   * - extent records
     - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - ``u_extent_0`` to ``u_extent_3``
     - the extent records of two layers, as in the interface
   * - window tags
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - ``u_tag``
     - tag, chain depth and valid, as in the interface
   * - command contexts
     - ``fakeregfile_64x64``, two ports
     - 8.36 x 28
     - 1
     - ``u_context``
     - host tag, status and sub-read count (25 of 64 bits)

The sizes are those of the macros' LEF views in the kit. Each wrapper places the BIST input multiplexer in front of its macro. The collar's read-data compare hangs on the same read path as the capture register and the tag compare and adds no gate in series with them. The BIST engine's broadcast (operation, address, background and polarity) is registered inside each wrapper and applied one cycle later, because it would otherwise cross the die in the cycle that drives the macro's pins. The collar compares in step with the registered copy, so the whole run moves by one cycle.

The kit's simulation models OR the write data into the word, and the register file's model has ports that differ from its LEF. The project's models in ``model/`` follow the LEF ports, replace the word on a write, and drive unknown data after a cycle without a read, as the kit's models do.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns, 10 ns in scan shift
     - datapath, scoreboard, BIST engine, memories, counters and status
   * - ``apb_pclk``
     - 10 ns
     - APB side of the register file
   * - ``jtag_tck``
     - 40 ns
     - test access port

The three clocks are asynchronous to each other. Single bits cross through ``srr_sync``, two flops on the receiving clock. Multi-bit values cross through a request and acknowledge handshake whose data are held stable until the acknowledge. APB accesses to ``clk``-domain registers, BIST starts with their masks from APB and from the TAP, and the BIST status read by both sides cross this way. A reset of the ``clk`` side lets an acknowledge fall with its request but never raises it, so that no request is served twice, and from revision 1.2 the TAP's start crossing keeps this rule too and clears its request on entering Test-Logic-Reset. The constraints bound each crossing path to one ``clk`` period and check no hold between unrelated clocks, each with its written reason.

Large enabled register banks (the pass buffer, the extent pipeline registers, the BIST engine while idle, the counters) are clocked through ``srr_clock_gate``, which wraps ``ICGx1_ASAP7_75t_R``. Each enable is a shallow function of registers.

Clock tree
~~~~~~~~~~

Each clock has one tree of LVT buffers up to ``BUFx12_ASAP7_75t_L``, routed on M4 to M7 and estimated with the RC of M5, which has 19 ohm/um against the platform's default of 51. The builder's own sink clustering is used, because clusters of 20 sinks within 30 um gave more than twice the spread at the ungated registers (run 04).

The tree builder balances the 24 clock gates against the ungated registers only coarsely, and the port budgets and the port-register skew limit (58.8 ps, 5% of the period) both count from the mean arrival of all ``clk`` registers. After the tree, the flow finds the port registers by query (the fan-out of the data inputs and the fan-in of the outputs, 681 registers) and treats each gate's branch, and the deepest buffer above all ungated registers, as a branch root. Each branch is centred on the mean SS arrival of all ``clk`` registers, measured at its port registers where they are at least half of its registers and at all of them otherwise. A branch more than 12 ps early gets ``BUFx4`` repeaters ahead of its root, and a late one has its root moved up one level of the tree, but never onto a clock gate's output, which is too weak to carry more load. A second pass moves a leaf buffer whose port registers all lie more than 25 ps late up one level, or gives a leaf whose port registers lie early a repeater.

The macro clock pins lie at the north ends of the macros, 85 um or more from any register. They are taken off the clock before the tree, so that the builder does not give the macros a tree of their own. Afterwards each macro is fed through two ``BUFx12``, one beside a net of the register tree and one at the cell site nearest its pin, so that the tree sees a short stub and the long wire drives only a buffer input. The tree net is chosen by timing trials so that the pin arrives 20 ps before the port registers' mean at SS. The macros stand early because every macro input needs about 50 ps of hold and comes straight from a wrapper register, while the read paths gain the same margin. The project's clock check holds each macro pin within 50 ps of that mean after routing.

The SDC is read again once the tree is built, with ``clock_tree_built`` set, so that clocks propagate and the port budgets count from the tree's mean arrival at each corner. Timing is then repaired at SS and FF together, with a hold margin of 15 ps after the tree and 10 ps after global routing.

Resets
------

``rst_n`` and ``apb_presetn`` each enter an ``srr_reset_sync``, which synchronizes both assertion and release to its clock, so that every output changes on a clock edge. The synchronizer has two outputs. The first clears the registered ready and valid outputs of the domain (``cmd_ready``, ``fill_ready``, ``subcpl_ready``, ``punt_valid``, ``sub_valid`` and ``cpl_valid``, or ``apb_pready``), and the second clears the rest of the domain one cycle later. A port therefore takes no transfer while the logic behind it is in reset, and no output is gated by an asynchronous signal. The logic uses synchronous resets, because the ASAP7 scan flops have no asynchronous reset.

``jtag_trst_n`` clears the TAP directly through the asynchronous clear of its flops, which are off the scan chains, so that the controller follows ``jtag_tms`` from the first ``jtag_tck`` edge after the release. In test mode ``scan_mode`` bypasses each reset synchronizer to its port. What each reset clears, what the other domains see and the minimum lengths are given in the interface.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk`` period
     - Use
   * - ``func``
     - 0
     - 0
     - 1.176 ns
     - functional operation, BIST engine idle
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - scan shift, ``clk`` and ``apb_pclk`` in phase from one tester waveform
   * - ``capture``
     - 1
     - 0
     - 1.176 ns
     - at-speed capture, reset synchronizers bypassed to their ports
   * - ``bist``
     - 0
     - 0
     - 1.176 ns
     - BIST engine active on all ten macros

``apb_pclk`` runs at 10 ns and ``jtag_tck`` at 40 ns in every mode.

Test
----

Scan
~~~~

The design has full scan with 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, stitched in placement order after global placement. At the estimate of about 10,000 scan flops a chain holds about 625 flops, so the limit of 2% allows the longest and the shortest chain to differ by 12 flops. One load then takes 625 shift cycles, or 6.25 us at 10 ns. The macro row and the keep-out break the placement order, and the stitching balances the chains across them.

A lockup latch (``DLLx1_ASAP7_75t_R``) is placed wherever a chain passes between ``clk`` and ``apb_pclk`` or between skew groups. Each clock gate's branch is a skew group, and so is each clock's ungated part. Within a chain's strip the flops of one group are stitched together, which gave 112 lockup latches and took the hold buffers after the tree from 9,029 to 5,553 (run 04). The TAP (controller, instruction register and data registers on ``jtag_tck``, and its 14 start and status flops on ``clk``), the reset synchronizers and the lockup latches stay off the chains, because the TAP and the synchronizers keep control of test access during scan. The macros are tested by BIST. The clock gates have their test enable on ``scan_en``, so every gate is open in shift.

BIST
~~~~

The engine runs March C- with a solid and then a checkerboard background on every macro in the mask at once. March C- has ten operations per word (one, two, two, two, two and one in its six elements), so one background takes 10 *N* cycles and both take 20 *N*.

.. list-table::
   :header-rows: 1

   * - Step
     - 256-word macros
     - Context memory (64 words)
   * - two backgrounds of March C-
     - 5,120 cycles
     - 1,280 of the same 5,120 cycles (addresses 0 to 63 of the sweep)
   * - final clear of the tag words
     - 256 cycles
     -
   * - total, all ten in parallel
     - 5,376 cycles
     -

A run of all ten macros thus takes 5,376 ``clk`` cycles plus a few cycles for the start crossing and the last read compare, about 27% of the limit of 19,999 cycles. The testbench figure ``bist_cycles`` is counted from a start accepted on an idle block, because a pending start waits for every command to complete, which depends on the backend.

Protocol models
~~~~~~~~~~~~~~~

The completion order, the punt and refill of a window and fills that meet reads in flight are model-checked in two Murphi models. One model covers the messages on the six ports and BIST starts, at two windows, two contexts and two sub-reads per command. The other steps the intake, the tag read, fill writes, the hold and read replay cycle by cycle with their tables. Both check ownership of contexts, the data that each command sees, completion order and deadlock. ``make model`` runs them outside CI, and each counterexample becomes a testbench case.

Floorplan
---------

Outline
~~~~~~~

The die is 1.5 times as wide as it is high, and its size follows from the area measured after routing at RTL freeze (run 05c) at 54% utilization of the core less the keep-out. The macros and the tap cells count as placed area, while fill and decap cells do not.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells and taps after routing, run 05c
     - 7,908
   * - eight ``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeregfile_64x64``
     - 11,821
   * - placed area
     - 19,729
   * - core less keep-out at 54%, 19,729 / 0.54
     - 36,535

The core lies 2.16 um inside the die on every side, and the keep-out takes (25 - 2.16)^2 = 521.7 um2 of it. With a die of 1.5 H by H, (1.5 H - 4.32)(H - 4.32) - 521.7 = 36,535 gives H = 160.77 um, which is 241.2 x 160.8 um or 38,771 um2. The height must be a whole number of rows (0.27 um) and the width a whole number of sites (0.054 um) at exactly 1.5 times the height, so the height lies on a 0.54 um grid. Of the heights on that grid, 160.92 um gives the utilization nearest 54%.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Area (um2)
     - Core less keep-out (um2)
     - Utilization at run 05c's area
   * - 240.57 x 160.38
     - 38,583
     - 36,347
     - 54.3%
   * - 241.38 x 160.92
     - 38,843
     - 36,602
     - 53.9%
   * - 242.19 x 161.46
     - 39,104
     - 36,857
     - 53.5%

The die is therefore 241.38 x 160.92 um (38,843 um2), within the outline of 38,882 um2 that the specification fixes at RTL freeze. The macros stand on a 2.16 um grid in y, where the row edges (0.27 um) meet the M4 tracks of the macros' pins (0.048 um). The macro row's top edge lies 1.32 um below the core's top edge, which is too little for a row beside the halo.

A keep-out of 25 x 25 um at the north-east corner holds the chip's process and thermal monitor. It has no cells, no rows and no block metal on M1 to M7. The M8 and M9 supply mesh continues over it.

Macro row
~~~~~~~~~

The eight 256x128 macros stand in one row along the north edge, west of the keep-out, from y = 73.4 to 157.4 um. Each macro has all its signal pins on M4 along one side, the west side in R0, and obstructs M1 to M4 only. The two macros of a pair stand in MY and R0 so that their pins face a shared channel, and pairs stand back to back.

.. list-table::
   :header-rows: 1

   * - From west
     - Instance
     - Layers
     - Orientation
     - Pins face
   * - 1
     - ``u_tag``
     - tags
     - MY
     - east, into a channel of its own
   * - 2
     - ``u_extent_0``
     - 0, 1
     - MY
     - east
   * - 3
     - ``u_extent_1``
     - 2, 3
     - R0
     - west
   * - 4
     - ``u_bitmap_0``
     - 0, 1
     - MY
     - east
   * - 5
     - ``u_bitmap_1``
     - 2, 3
     - R0
     - west
   * - 6
     - ``u_bitmap_2``
     - 4, 5
     - MY
     - east
   * - 7
     - ``u_bitmap_3``
     - 6, 7
     - R0
     - west
   * - 8
     - ``u_extent_2``
     - 4, 5
     - MY
     - east
   * - 9
     - ``u_extent_3``
     - 6, 7
     - R0
     - west

The channel width follows from the pins. A 256x128 macro has 266 signal pins (128 read data, 128 write data, 8 address, write enable, chip enable and clock) on M4 at a pitch of 0.288 um, six M4 tracks. The two macros of a pair put 532 nets into their channel, and all of them run south to the channel mouth. Their pins stand at the same heights, so each macro's pins turn onto vertical tracks in its own half of the channel. M3 (0.036 um), M5 (0.048 um) and M7 (0.064 um) give 27.8, 20.8 and 15.6 tracks per um, 64.2 in all. With 30% kept for the M5 straps, vias and pin access, 532 nets need 532 / (0.7 x 64.2) = 11.8 um, and the channel is 12 um wide. The tag macro's 75 signal pins need 1.7 um by the same rule, and its channel is about 2 um. The row is then 8.36 + 2 + 4 x (2 x 16.72 + 12) = 192.1 um long, which leaves 24.9 um of the 217 um west of the keep-out for halos.

The read data leaves at the bottom of each pin edge (the lowest 37 um) and is captured at the channel mouths. The context memory stands in R0 against the east edge directly below the keep-out (x from 230.7 to 239.0 um, y from 105.8 to 133.8 um), with its pins facing west towards the scoreboard.

Below the row the logic flows from west to east. The intake and tag compare lie by the west pins, the resolver and compaction network under the bitmap pairs, the extent adders and serializer under the eastern extent pair, and the scoreboard by the east pins. The register file, BIST engine and TAP lie along the south edge by their pins. The 1,024 bits of bitmap and extent data that fan into the compaction network and the extent adders are the block's worst congestion.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
     - Average pitch
   * - west
     - command, fill, punt
     - 390
     - below the macro row, y from 3 to 71 um, on M4
     - 0.18 um
   * - east
     - sub-read, sub-read completion, read completion
     - 198
     - below the context memory, y from 3 to 104 um, on M4
     - 0.51 um
   * - south
     - ``clk``, ``rst_n``, APB, TAP, scan
     - 126
     - the whole edge on M5, ``clk`` at the middle (x = 120.7 um)
     - 1.9 um

Signals route on M1 to M7, and M8 and M9 carry supply only. Because the macros obstruct M1 to M4 alone, M5 to M7 are free for routing over them.

Power grid
----------

Followpins on M1 and M2 feed the cell rows. Straps on M5 and M6 cross the core and the macros every 5.4 um. Over each macro, M5 straps of 0.216 um every 1.08 um meet the macro's supply stripes on M4 and join the M6 straps, because the two core straps that crossed the context memory carried 11.0 of its 15.87 mV of drop in run 05c. M7 straps every 10.8 um carry the current from M8 down. A mesh on M8 and M9 takes the bumps, with straps at the layers' maximum width of 2 um on a 6 um pitch, so each rail covers a third of both layers. Each rail's bumps stand on a 50 um grid of their own, and the VSS grid is offset from the VDD grid by 25 um in x and y, so no point of the core is more than 35.4 um from a bump of either rail. The core holds about 39,204 / 2,500 = 15.7 bumps of each rail. Each bump feeds the M9 straps under its whole pad footprint, not a single point.

The limit is 3% of 0.63 V, 18.9 mV, on each rail at the SS corner. It must hold at 1.25 times the worse of two loads, the sustained read workload and BIST on all macros at once, and also in scan shift at the same factor. Static drop is proportional to the load, so the limit equals 15.1 mV (2.4%) at the load itself.

.. list-table::
   :header-rows: 1

   * - Load
     - Activity
     - Macros
   * - sustained workload
     - the workload run of the testbench (``+test=workload``) on the final netlist at 850 MHz
     - all ten at full rate: nine read in every cycle, and the context memory written and read once per command
   * - BIST on all macros
     - the first march of the ``bist_apb`` run, on all ten macros from an idle block, in the bist mode (4,174 to 10,496 ns, 5,376 cycles)
     - all ten at full rate, one access in every cycle
   * - scan shift
     - 0.5 on every net at the 100 MHz shift clock, which bounds the shifting flops and the logic behind them (estimate)
     - each taken as accessed in every shift cycle, 100 / 850 of full rate

The specification's 2.5 mW is the power of one macro at full rate. The macros' Liberty views give a power of their own from the same simulated accesses: in the workload of run 05c, 2.44 to 2.46 mW for each single-port macro and 4.71 mW for the two-port context memory, 26.7 mW for the ten or 2.67 mW each on average. Both figures describe the same current, so they are never added. Each macro is taken at the greater of its Liberty power at the load's activity and 2.5 mW scaled by its access rate in the load. The single-port macros thus carry 2.5 mW each at full rate, and the context memory keeps its 4.71 mW, which counts both of its ports, so the ten draw 27.2 mW in the workload and in BIST. In scan shift each macro carries at least 2.5 x 100 / 850 = 0.29 mW. The project's IR script applies this rule to every macro. Both sign-off configurations, the workload's and BIST's, add 0.06 mW to the Liberty power of each single-port macro (``power.macro_mw``) to apply it. The macro views are typical-only, so every IR figure of this block is an estimate.

The macros alone draw 1.25 x 27.2 mW / 0.63 V = 54 mA on each rail, about 3.4 mA per bump. Sign-off's ``ir`` check judges the workload, and a second configuration, ``signoff/skien_srr_bist_ir.toml``, judges BIST against the same limits on the march's window. The project's IR script covers scan shift and repeats the other two loads at 1.25 times.

Timing budgets
--------------

The setup uncertainty is 35 ps, the hold uncertainty 8 ps and on-chip variation 5% on cell and net delays. Port delays are referenced to the mean clock arrival at the port registers, so what is left for the logic at a port register is the period less the port's budget and the setup uncertainty, divided by 1.05 for the late derate. This covers the input buffer, at most two gate levels, the wire and the setup of the register, or, for an output, the clock to output of the register, the wire and the port load of 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock period
     - Budget
     - Left
     - After derate
   * - west
     - 1,176 ps
     - 470 ps
     - 671 ps
     - 639 ps
   * - east
     - 1,176 ps
     - 640 ps
     - 501 ps
     - 477 ps
   * - scan, in ``func`` and ``capture``
     - 1,176 ps
     - 530 ps (45%)
     - 611 ps
     - 582 ps
   * - scan, in ``shift``
     - 10 ns
     - 4.5 ns (45%)
     - 5,465 ps
     - 5,205 ps
   * - APB
     - 10 ns
     - 4.5 ns (45%)
     - 5,465 ps
     - 5,205 ps
   * - ``jtag_tms``, ``jtag_tdi``
     - 40 ns
     - 18 ns (45%)
     - 21,965 ps
     - 20,919 ps
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - 40 ns
     - 18 ns (45%)
     - 1,965 ps
     - 1,871 ps

The TAP outputs change on the falling edge of ``jtag_tck``, so they have half a period, 20 ns, less the 18 ns budget.

The macro views are characterized at the typical corner alone (0.7 V, 25 C) and are used at both sign-off corners with a derate of 10% on their delays. Every figure below rests on those views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro path
     - Figure
   * - clock to ``rd_out``, late
     - 218 x 1.10 = 240 ps
   * - clock to ``rd_out``, early
     - 218 x 0.90 = 196 ps
   * - ``rd_out`` to the capture register and tag compare
     - 1,176 − 35 − 240 = 901 ps, less the register's setup
   * - register to macro input
     - 1,176 − 35 − 50 = 1,091 ps
   * - minimum path to a macro input
     - 50 + 8 = 58 ps beyond the clock skew

The minimum path calls for hold buffers at the macro inputs, of which there are 1,288 (138 on each 256x128 macro, 42 on the tag memory and 142 on the context memory). The read data of cycle 2 feeds both the capture registers and the tag compare, whose hit flag must settle within the 901 ps.

SLVT cells make up at most 28% of the cells, and LVT cells are unrestricted.

Size
----

``SLOTS`` sets the size. Each slot adds a 64-way selection of its run's start, length and owner, an eight-way extent selection, the adders for the physical sector and the buffer address, and an entry of the pass buffer, so the cell count grows about linearly with it. Any value from 8 to 24 is accepted. The value is chosen at the first synthesis to come nearest to 50,000 placed cells, and the limit of 100,000 cells is a ceiling only. The figures below are filled from the first synthesis and the first placed run, as recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells after synthesis
     - Cells after placement
     - Standard-cell area
     - Utilization
     - Run
   * - 8
     - 42,322
     -
     -
     -
     - run 01
   * - 11
     - 49,987
     - 48,900 (taps aside)
     - 7,050 um2
     - 50.8%
     - run 01
   * - 16
     - 59,927
     - 58,857 (taps aside)
     - 8,215 um2
     - 54.0%
     - run 01

``SLOTS`` is 11. The placed count excludes the 3,956 tap cells. The standard-cell areas are the placed design's cell area less the 11,821 um2 of the macros.

Revision 1.1
------------

Revision 1.1 is a functional ECO on the routed layout of release 1.0. It adds bit 3 (backend_error) to ``IRQ_STATUS`` and ``IRQ_ENABLE``, changes ``ID`` to 0x5352_0101 and sets the ``IDCODE`` version field to 2 (0x2535_2001). The interface gives the rules of the new bit and marks every row that differs between the revisions.

The top decodes the event from the handshake of the completion port (``cpl_valid``, ``cpl_ready`` and the status field of ``cpl_data``), so it sees exactly the transfers that the queue engine sees. The decode adds a load on ``cpl_ready``, whose 640 ps input budget leaves no time to cross the die, so the request and pending flops of bit 3 are placed beside the completion port on the east edge and the request crosses to the register file's synchronizer in the south-west. The register file widens its interrupt events from three to four bits, and bit 3 crosses by the stray event's scheme, a four-phase request and acknowledge handshake through ``srr_sync`` in each direction. This adds nine flops: the request, the pending flag and the two acknowledge synchronizer stages on ``clk``, and the two request synchronizer stages, the acknowledge, the status bit and the enable bit on ``apb_pclk``. ``ID`` and ``IDCODE`` are constants in ``srr_pkg``, so their change alters only constant inputs.

The frozen ``rtl/``, ``tb/`` and ``tests/unit/`` stay at release 1.0. ``make eco11-src`` copies them and applies the patches in ``eco/`` to give the 1.1 sources under ``build/eco11/src``, and the 1.1 stages start from the routed database of release 1.0.

Spare cells
-----------

Release 1.4 holds 64 clusters of spare cells, so that a fault found after tapeout can be mended by a change of the metal layers alone. A cluster can take a small change of next-state, enable or multiplexer logic, one new register, and a buffer for a long ECO net or for the clock branch of that register. Every spare cell is LVT, one row (0.27 um) high, and none is an xp cell, which every stage of the flow bars.

.. list-table::
   :header-rows: 1

   * - Master
     - Kind
     - Cells a cluster
     - Width (um)
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - ``inv``
     - 2
     - 0.216
     - inversion, such as the complement of a spare flop's QN
   * - ``NAND2x1_ASAP7_75t_L``
     - ``nand2``
     - 2
     - 0.324
     - next-state and enable terms
   * - ``NOR2x1_ASAP7_75t_L``
     - ``nor2``
     - 2
     - 0.324
     - next-state and enable terms
   * - ``AOI22x1_ASAP7_75t_L``
     - ``aoi22``
     - 1
     - 0.540
     - two-way selection, and-or terms
   * - ``OAI22x1_ASAP7_75t_L``
     - ``oai22``
     - 1
     - 0.540
     - or-and terms
   * - ``XOR2x1_ASAP7_75t_L``
     - ``xor2``
     - 1
     - 0.648
     - compare or toggle
   * - ``AO22x1_ASAP7_75t_L``
     - ``ao22``
     - 1
     - 0.486
     - two-way selection
   * - ``BUFx4_ASAP7_75t_L``
     - ``buf``
     - 1
     - 0.378
     - a long ECO net, or the clock branch of a used spare flop
   * - ``SDFHx1_ASAP7_75t_L``
     - ``flop``
     - 1
     - 1.350
     - one new register, the scan flop of the rest of the netlist
   * - ``TIELOx1_ASAP7_75t_L``
     - ``tielo``
     - 1
     - 0.162
     - the low tie of every spare input in the cluster

Every input of a cluster, the flop's clock, data, scan enable and scan input included, is tied low by the cluster's tie cell, and every output is left open. The gates are marked ``dont_touch``, so that the repairs and buffer removal of the later stages leave them alone. The flop is not marked, because OpenROAD's clock tools stop with an error (ODB-0370) on a ``dont_touch`` register. With its clock tied it is on no clock tree, and with its scan enable and scan input tied it is on no chain, so the chains keep their flops and their balance.

A cluster takes 5.832 um of row (108 sites) and 1.575 um2, so the 64 clusters hold 832 cells and 100.8 um2, 1.3% of the 7,981 um2 of standard cells of release 1.3 (run 13). Run 13 stands at 54.42% of the core less the keep-out (36,602 um2), and the top of the band, 55%, leaves 212 um2, of which the spares take 101 um2. The hold buffers of release 1.4 may therefore not outnumber release 1.3's 3,855.

The clusters stand on a grid of about 24 x 16 um over the rows below the macro row and in the channels, which hold about 21,500 um2. Each site is stepped clear of the tap cells, the macro halos, the channel blockages, the keep-out, the context memory and the multiplexer block of ``u_splitter`` (x 50 to 88 um, y 35 to 60 um), so that the cells of every unit lie within about 20 um of a cluster. A grid of 30 x 20 um would give only 27 to 40 legal sites. The sites are reserved by placement blockages from placement on, and the spare cells are created in them after the clock tree and the restitch, with only the new cells legalized. Release 1.0's stitch and release 1.2's tree, which release 1.4 runs unchanged, trace every register's clock pin back to a port, and a tied clock would stop both.

Each cell is named ``spare_<column>_<row>_<kind>_<index>`` after its cluster's column and row in the grid, its kind as in the table above and its index among the cells of that kind in the cluster (``spare_3_5_nand2_0``, ``spare_3_5_flop_0``). ``doc/skien_srr_spares.txt`` lists every spare cell with its master and position. It is generated by ``flow/r14_spares.tcl`` from the database in which the spares are created, and ``make check-spares`` holds the final database to it: 64 clusters and 832 cells as listed, every input on its cluster's tie net, every output open, the gates ``dont_touch``, and no spare flop on a chain or a clock net. The rules for using a spare in a metal-only change are given in the Skien-SRR integration notes.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - State
   * - 1.0
     - 5672b22
     - signed off on the database of run 08, whose flow files are those of this commit (SIGNOFF PASS with the release bars)
   * - 1.1
     - d4a2fc3
     - functional ECO on the routed database of release 1.0, run 09 (SIGNOFF PASS with the release bars on the 1.1 configuration)

Each release's database, figures against its targets and clean-checkout runs are given in the Skien-SRR releases document.
