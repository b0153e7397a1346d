Skien-SRR test program
======================

Skien-SRR is tested in two parts. The logic is tested by full scan through 16 chains. The ten SRAM macros are tested by a built-in March C- engine, which is started and read through the IEEE 1149.1 test access port (TAP) or through the APB register file. Both paths reach the same engine, so a run started on one side can be read on the other.

``make views13`` (release 1.3), ``make views12`` (release 1.2), ``make views11`` (release 1.1) and ``make views10`` (release 1.0) deliver two files for the test program with each netlist, and ``make views`` does so for release 1.5. ``skien_srr_test.txt`` is this document followed by the Registers, BIST, Test access port, Scan and Resets sections of the Skien-SRR interface, as ``flow/views_test.tcl`` assembles it. ``skien_srr_chains.txt`` is the chain order that ``flow/stitch.tcl`` writes for the stitched database. Figures that depend on the layout are given here for run 08, and for any other run they are read from the chain file delivered with it.

Power-up and reset
------------------

Every test starts from reset. ``clk`` (850 MHz), ``apb_pclk`` (100 MHz) and ``jtag_tck`` (25 MHz) run throughout, and ``scan_mode`` and ``scan_en`` are held low.

#. Assert ``rst_n``, ``apb_presetn`` and ``jtag_trst_n`` with ``jtag_tms`` high.
#. Release ``apb_presetn`` after at least 4 ``apb_pclk`` cycles. Release ``rst_n`` no earlier than 48 ``clk`` cycles after ``apb_presetn`` first fell. The testbench holds all three for 100 ns and releases them together, which meets both rules.
#. Release ``jtag_trst_n`` with ``jtag_tms`` still high. The controller stays in Test-Logic-Reset with ``IDCODE`` selected. On a tester without ``jtag_trst_n``, five ``jtag_tck`` cycles with ``jtag_tms`` high reset the controller instead, and they must end before ``rst_n`` is released.
#. After ``rst_n`` the block writes zero to all 256 tag words, which takes 256 ``clk`` cycles. ``STATUS`` bit 0 reads 1 once the sweep has ended. A BIST start issued earlier stays pending until then.

The order of step 2 is needed because the APB side's reset takes effect up to three ``apb_pclk`` cycles after ``apb_presetn`` falls, and a request left in the APB side by its power-up state must not reach a ``clk`` domain that is already out of reset. The TAP's reset must come before the release of ``rst_n`` for the same reason, because the TAP's power-up state can hold a BIST start. After scan test every flop holds pattern data, as at power-up, so the same order is used when the part leaves scan test.

Memory BIST
-----------

The engine runs March C- (``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``), ten operations a word, with a solid and then a checkerboard background on every macro in the mask at once, and then writes zero to every tag word. It always sweeps 256 addresses, and the context memory takes part at the lowest 64 of them, so every run takes 5,376 ``clk`` cycles of operations (2 x 10 x 256 for the backgrounds and 256 for the tag clear), whatever the mask.

BIST runs in functional mode at 850 MHz, the rate at which the ``bist`` mode's constraints time the engine, the macro input multiplexers and the compare collars. ``cmd_valid``, ``fill_valid`` and ``subcpl_valid`` stay low. An accepted start is pending until every command has completed and any fill in progress has taken its last beat. ``cmd_ready`` stays low from the start until the tag clear has ended, and so does ``fill_ready``, except for the remaining beats of a fill already begun. A start that arrives while a run is pending or running is ignored and sets the sticky start-ignored flag.

.. list-table:: Macros
   :header-rows: 1

   * - Macro number
     - Instance
     - Words x bits
   * - 0 to 3
     - ``u_bitmap_0`` to ``u_bitmap_3``
     - 256 x 128
   * - 4 to 7
     - ``u_extent_0`` to ``u_extent_3``
     - 256 x 128
   * - 8
     - ``u_tag``
     - 256 x 32
   * - 9
     - ``u_context``
     - 64 x 64, two ports

Macro *k* is selected by mask bit *k*, and its result is pass bit *k*. A pass bit reads 1 when its macro was in the mask and every read compare matched. It reads 0 for a macro that failed and for a macro outside the mask, so a part passes when the pass bits of a finished run equal its mask.

.. list-table:: BIST fields on both paths
   :header-rows: 1

   * - Field
     - TAP ``BIST`` register, scanned in
     - TAP ``BIST`` register, captured
     - ``BIST_CONTROL`` (0x014), written
     - ``BIST_STATUS`` (0x018), read
   * - start
     - 0
     -
     - 31
     -
   * - mask
     - 12:3
     -
     - 9:0
     -
   * - done
     -
     - 0
     -
     - 20
   * - running or pending
     -
     - 1
     -
     - 21
   * - start ignored (sticky)
     -
     - 2
     -
     - 22
   * - pass per macro
     -
     - 12:3
     -
     - 9:0
   * - mask of the last run
     -
     - 22:13
     -
     - 19:10
   * - last run started from the TAP
     -
     - 23
     -
     - 23

Done clears when a start is accepted, and the other fields change only when a run ends, so a value with done set and running or pending clear describes one whole run.

Through the TAP
~~~~~~~~~~~~~~~

The instruction register is 4 bits long and captures 0101. ``jtag_trst_n`` and Test-Logic-Reset select ``IDCODE``.

.. list-table:: Instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Captured
   * - ``IDCODE``
     - 0001
     - 32 bits
     - 0x2535_2001 (1.1), 0x1535_2001 (1.0)
   * - ``BIST``
     - 1000
     - 24 bits
     - BIST status, as above
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit
     - 0

The ``IDCODE`` value holds the version (bits 31:28, 2 in revision 1.1 and 1 in revision 1.0), part number 0x5352 (bits 27:12), manufacturer field 0x000 (bits 11:1) and bit 0 set. The manufacturer field is left for the chip top.

Every scan starts and ends in Run-Test/Idle. Bits are shifted least significant bit first. ``jtag_tms`` and ``jtag_tdi`` are sampled on the rising edge of ``jtag_tck`` and may change from that edge until 18 ns after it. ``jtag_tdo`` changes on the falling edge and is valid 2 ns after it, so the tester samples it on the next rising edge. ``jtag_tdo_en`` is high while the controller is in Shift-IR or Shift-DR.

.. list-table:: Scans from Run-Test/Idle
   :header-rows: 1

   * - Scan
     - ``jtag_tms`` on successive rising edges
     - Bits shifted
     - ``jtag_tck`` cycles
   * - instruction
     - 1, 1, 0, 0, then 0 for every bit but the last and 1 for the last, then 1, 0
     - 4
     - 10
   * - data
     - 1, 0, 0, then 0 for every bit but the last and 1 for the last, then 1, 0
     - length of the selected register
     - 29 for ``BIST``

The data register shifts out the value captured at Capture-DR and takes the shifted-in value at Update-DR. A run is started and polled as follows:

#. Optionally scan the data register while ``IDCODE`` is selected and compare it with 0x2535_2001 (0x1535_2001 for revision 1.0), leaving out bits 11:1.
#. Scan ``1000`` into the instruction register.
#. Scan 0x001FF9 into the ``BIST`` register. This sets the start bit with all ten macros in the mask. The start is requested as the BIST data register of the interface gives.
#. Scan 0x000000 to poll, which starts nothing. Repeat until a capture shows done set and running or pending clear.
#. Compare the capture with the expected word. After a passing run of all ten macros started from the TAP it reads 0xFFFFF9, and after one started through APB it reads 0x7FFFF9.

The status reaches ``jtag_tck`` through two-flop synchronizers, and done passes one more flop, so the first capture after a start can still show done from the previous run. The start reaches the ``clk`` domain long before the next Capture-DR, so with the specified clocks that capture already shows running or pending set, and the rule of step 4 is never met early.

Through APB
~~~~~~~~~~~

``BIST_CONTROL`` and ``BIST_STATUS`` live in the ``clk`` domain. Every access to them crosses the clocks and holds ``apb_pready`` low meanwhile, typically four to six ``apb_pclk`` cycles, so the tester must wait for ``apb_pready`` on every access.

#. Optionally read ``ID`` (0x000) and compare it with 0x5352_0101 (0x5352_0100 for revision 1.0).
#. Optionally write 0x2 to ``IRQ_ENABLE`` (0x010), so that ``apb_irq`` rises when the run ends.
#. Write 0x8000_03FF to ``BIST_CONTROL``. This sets the start bit with all ten macros in the mask.
#. Read ``BIST_STATUS`` until done reads 1 and running or pending reads 0. With the interrupt enabled, the tester can instead wait for ``apb_irq`` and read ``BIST_STATUS`` once.
#. Compare the value with the expected word. After a passing run of all ten macros started through APB it reads 0x001F_FFFF, and after one started from the TAP it reads 0x009F_FFFF.
#. If the interrupt was used, write 0x2 to ``IRQ_STATUS`` (0x00C) to clear it.

Run time
~~~~~~~~

The specification limits a run of all ten macros to less than 20,000 ``clk`` cycles. The testbench measures the figures below, and the gate-level runs of sign-off repeat them on the netlists of run 08.

.. list-table::
   :header-rows: 1

   * - Start
     - Counted
     - RTL testbench
     - Netlists of run 08
     - Share of the limit
   * - APB (``+test=bist_apb``)
     - from the setup phase of the ``BIST_CONTROL`` write until done is seen through APB
     - 5,451 (5,450 to 5,451 over seeds 1 to 5)
     - 5,451, synthesized and final netlist, four initial states each
     - 27%
   * - TAP (``+test=bist_tap``)
     - from Update-DR of the start scan to the end of the first poll that shows done
     - 6,939 (seeds 1 to 5)
     - 6,939, synthesized and final netlist, four initial states each
     - 35%

Both figures hold the 5,376 cycles of operations, the crossings of the start and of the result, and the wait of the pending start. The TAP figure also holds the last poll, 29 ``jtag_tck`` cycles or about 986 ``clk`` cycles, because the status is read only at Capture-DR. The test program fails the part when done has not been read 20,000 ``clk`` cycles (23.5 us) after the start, plus the time of one poll.

After BIST
~~~~~~~~~~

BIST leaves every tag word invalid. A part that goes on to functional tests must have its windows filled again, or every command is punted.

Scan test
---------

Every flop outside the TAP and the reset synchronizers is a scan flop (``SDFHx1`` throughout run 08), stitched into 16 chains from ``scan_in[k]`` to ``scan_out[k]`` in placement order. The clock gates take their test enable from ``scan_en``, so every gate is open in shift. The macros are tested by BIST and are not on the chains.

.. list-table:: Pins in scan test
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - 100 MHz, rising at 0 and falling at 5 ns
     - 850 MHz, pulses 1.176 ns apart
   * - ``apb_pclk``
     - the same waveform as ``clk``, in phase
     - timed at 100 MHz
   * - ``rst_n``, ``apb_presetn``
     - steady
     - steady
   * - ``jtag_trst_n``
     - 0
     - 0
   * - ``jtag_tms``
     - 1
     - 1

``scan_mode`` high bypasses each reset synchronizer to its port, so ``rst_n`` and ``apb_presetn`` act directly as the synchronous resets of their domains. The tester holds them steady through shift and capture. Shift works with them at either level, and the shift simulation runs one load with them released and one with them asserted. ``jtag_trst_n`` held low with ``jtag_tms`` high keeps the TAP in reset, as in the shift simulation.

Shift
~~~~~

``clk`` and ``apb_pclk`` must come from one tester waveform, because chains cross between the two domains through lockup latches. The windows below count from the rising edge at the block's registers, which follows the edge at the ``clk`` pin by the mean insertion delay of the clock tree (348 ps at SS and 207 ps at FF in run 08, by sign-off's clock check).

.. list-table:: Shift cycle of 10 ns
   :header-rows: 1

   * - Signal
     - Window
   * - ``scan_in``
     - applied from the rising edge until 4.5 ns after it, and held until the next rising edge
   * - ``scan_out``
     - valid from 5.5 ns after a rising edge until the next rising edge
   * - ``scan_en``
     - changes from a rising edge until 4.5 ns after it, and the next rising edge of either clock comes at least 10 ns after that edge

These windows are the 45% budgets of the ``shift`` mode's constraints. ``scan_en`` is timed only there, so it can change only at the shift rate, and capture is launched from the functional state (no launch on shift). One load takes as many shift cycles as the longest chain holds flops.

Capture
~~~~~~~

The ``capture`` mode's constraints time every ``clk`` path at 1.176 ns and the ``apb_pclk`` paths at 10 ns. They treat ``clk`` and ``apb_pclk`` as asynchronous, with paths between them bounded to one ``clk`` period and no hold check, so the pattern generator must not rely on a path between the two clocks in one capture. Such patterns pulse one of the two clocks, or mask the flops that receive a crossing.

Chains
~~~~~~

``skien_srr_chains.txt`` lists every element of each chain in shift order, one a line, with five fields: chain, position, instance, clock and inverted. The position counts flops from ``scan_in``. A lockup latch has ``lockup`` in place of a position, and the last line of a chain names its ``scan_out`` port. The length of a chain is the number of its lines with a numeric position, and lockup latches add no shift cycle.

The kit's scan flops have only an inverted output (QN), so every flop passes the complement of the bit that it captured on to the next element. The inverted field is 1 where the element holds the complement of the bit applied at ``scan_in``, or, on the ``scan_out`` line, where the port shows the complement. A chain of odd length therefore shows the complement at ``scan_out``. The scan input buffer, the output port buffer and the lockup latches do not invert.

A lockup latch (``DLLx1_ASAP7_75t_R``) stands wherever a chain changes clock or skew group. Each clock gate's branch is a skew group, and so is the ungated part of each clock. The latch is clocked by the element before it and is transparent while that clock is low, so it holds the bit for the second half of the cycle.

.. list-table:: Chains of run 08
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Clocks from ``scan_in``
     - ``scan_out``
   * - 0
     - 513
     - 9
     - ``clk``
     - complement
   * - 1
     - 513
     - 10
     - ``clk``
     - complement
   * - 2
     - 513
     - 9
     - ``clk``
     - complement
   * - 3
     - 513
     - 5
     - ``apb_pclk``, ``clk``
     - complement
   * - 4
     - 513
     - 10
     - ``clk``, ``apb_pclk``, ``clk``
     - complement
   * - 5
     - 513
     - 12
     - ``clk``, ``apb_pclk``, ``clk``
     - complement
   * - 6
     - 513
     - 13
     - ``clk``, ``apb_pclk``, ``clk``
     - complement
   * - 7
     - 513
     - 6
     - ``clk``
     - complement
   * - 8
     - 513
     - 5
     - ``clk``
     - complement
   * - 9
     - 513
     - 4
     - ``clk``
     - complement
   * - 10
     - 513
     - 4
     - ``clk``
     - complement
   * - 11
     - 512
     - 5
     - ``clk``
     - true
   * - 12
     - 512
     - 5
     - ``clk``
     - true
   * - 13
     - 512
     - 3
     - ``clk``
     - true
   * - 14
     - 512
     - 7
     - ``clk``
     - true
   * - 15
     - 512
     - 2
     - ``clk``
     - true

In run 08 the chains hold 8,203 flops, 512 to 513 a chain (0.19% apart against the specification's 2%), with 109 lockup latches at 109 changes of clock or skew group. One load takes 513 shift cycles, 5.13 us at 100 MHz. The shift simulation of run 08's final netlist (``make scan-sim``) passes on all 16 chains, and the project's chain check traces every chain in run 08's database and finds it equal to the chain file.

Revision 1.1 (run 09) adds nine scan flops for ``IRQ_STATUS`` bit 3 and its crossing, stitched into three chains between two flops of their own skew group, so no lockup latch is added. Each synchronizer's first stage is placed directly ahead of its second stage. The other 13 chains are those of run 08.

.. list-table:: Chains changed in revision 1.1
   :header-rows: 1

   * - Chain
     - Flops
     - Added
     - ``scan_out``
   * - 3
     - 515
     - 2 (``u_regfile.u_event_acknowledge_sync``, bit 3)
     - complement
   * - 4
     - 518
     - 5 (``u_regfile.u_event_sync``, ``event_acknowledge``, ``irq_status`` and ``irq_enable``, bit 3)
     - true
   * - 15
     - 514
     - 2 (``u_regfile.event_request`` and ``event_pending``, bit 3)
     - true

In revision 1.1 the chains hold 8,212 flops, 512 to 518 a chain (1.16% apart), with the same 109 lockup latches. One load takes 518 shift cycles, 5.18 us at 100 MHz. The chain file delivered with the 1.1 views is the one to load.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

The TAP and the two reset synchronizers are kept off the chains, so that they keep control of test access during scan. Their flops are plain ``DFF`` cells, and every other flop is an ``SDF`` scan flop, so the count is that of the ``DFF`` cells in the netlist (``grep -cE '^\s*DFF' build/pd/6_final.v`` gives 153 for run 08).

.. list-table:: Flops off the chains in run 08
   :header-rows: 1

   * - Flops
     - Clock
     - Contents
   * - 61
     - ``jtag_tck``
     - TAP controller, instruction register, data shift register, ``jtag_tdo`` and ``jtag_tdo_en``, start request, cleared by ``jtag_trst_n``
   * - 70
     - ``jtag_tck``
     - status and acknowledge synchronizers, start masks
   * - 14
     - ``clk``
     - clk side of the TAP's BIST start (request synchronizer, acknowledge, start and mask)
   * - 4
     - ``clk``
     - ``rst_n`` synchronizer
   * - 4
     - ``apb_pclk``
     - ``apb_presetn`` synchronizer
   * - 153
     -
     - total

The pattern generator treats these flops as uncontrolled. In scan test the reset synchronizers are bypassed and their flops drive nothing that is used. With ``jtag_trst_n`` low the TAP's start request is zero, so the clk-side start flops settle to zero within three ``clk`` cycles of shift, and the start mask is read only together with a start.

Spare cells
~~~~~~~~~~~

Release 1.4 holds 64 spare scan flops (``SDFHx1_ASAP7_75t_L``), 704 spare gates and 64 tie cells, which a metal-only change can connect after tapeout. While unused they are not covered by scan. Every input of a spare cell is tied low by its cluster's tie cell and every output is open, and a spare flop's clock, scan enable and scan input are tied, so it is on no chain and adds no shift cycle. In release 1.4 the flops off the chains are therefore the ``DFF`` cells of the TAP and the reset synchronizers and the 64 spare flops, whose names begin with ``spare_``. The spare flops drive nothing, so their unknown state reaches no capture.

The fault list of the pattern generator excludes every unused spare cell, because no fault on a tied input or an open output can be set or observed. ``doc/skien_srr_spares.txt`` names them. A spare that a change connects leaves the exclusion, because its pins then lie on functional nets between scan flops.

A used spare flop is stitched between two flops of its own skew group in one chain, as the integration notes require, so it adds no lockup latch. That chain grows by one flop and the positions after it by one. The flop passes on the complement of its bit, so the inverted field of every later element of the chain, its ``scan_out`` line included, changes. The chains must stay within 2% of each other, counted as the longest less the shortest over the longest. With release 1.3's chains of 521 to 522 flops (run 13), a chain could grow to 531. A load takes one shift cycle more when the longest chain grows. The chain file delivered with the views of the change is the one to load.
