Skien-SRR interface
===================

Skien-SRR is reached through six valid/ready data ports, an APB register file, an IEEE 1149.1 test access port and the scan pins. This document gives every port, every field and every register, and the outcome wherever two requests meet on one address or resource. It is the reference for the testbench and for firmware.

Revisions
---------

Revision 1.1 changes the register file and the TAP and leaves every other port, field and timing as in revision 1.0. Revision 1.2 changes how ``rst_n`` and Test-Logic-Reset meet a BIST start from the TAP (see Resets) and keeps the ``ID`` and ``IDCODE`` values of revision 1.1. Rows and rules that differ are marked with their revision.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1.0
     - Revision 1.1
   * - ``ID``
     - 0x5352_0100
     - 0x5352_0101
   * - ``IRQ_STATUS``
     - bits 2:0
     - bits 3:0, with bit 3 backend_error (see Backend error interrupt)
   * - ``IRQ_ENABLE``
     - bits 2:0
     - bits 3:0
   * - ``IDCODE``
     - 0x1535_2001 (version 1)
     - 0x2535_2001 (version 2)

Conventions
-----------

A transfer happens at a rising edge of its clock at which both valid and ready are high. A valid output stays high, with its data unchanged, until the transfer. The same holds for the valid inputs, so the queue engine, firmware and the storage backend must never withdraw a valid or change its data before the transfer. Bit 0 is the least significant bit. A field shown as reserved is driven as zero on outputs and ignored on inputs. Sector numbers count 4 KiB sectors, and host buffer addresses are 4 KiB page numbers (byte address bits 51:12).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - core reset, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 1, 1, 128
     - in, out, in
     - ``clk``
     - read commands from the queue engine
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - 1, 1, 128
     - in, out, in
     - ``clk``
     - window entry refills from firmware
   * - ``punt_valid``, ``punt_ready``, ``punt_data``
     - 1, 1, 128
     - out, in, out
     - ``clk``
     - commands whose window is not in the table, to firmware
   * - ``sub_valid``, ``sub_ready``, ``sub_data``
     - 1, 1, 128
     - out, in, out
     - ``clk``
     - sub-reads to the storage backend
   * - ``subcpl_valid``, ``subcpl_ready``, ``subcpl_data``
     - 1, 1, 32
     - in, out, in
     - ``clk``
     - sub-read completions from the storage backend
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - 1, 1, 32
     - out, in, out
     - ``clk``
     - read completions to the queue engine
   * - ``apb_pclk``, ``apb_presetn``
     - 1, 1
     - in
     -
     - APB clock (100 MHz) and reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - 1, 1, 1, 12, 32
     - in
     - ``apb_pclk``
     - APB requester signals
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 32, 1, 1
     - out
     - ``apb_pclk``
     - APB completer signals
   * - ``apb_irq``
     - 1
     - out
     - ``apb_pclk``
     - interrupt, active high, level
   * - ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``
     - 1
     - in
     - ``jtag_tck``
     - test access port inputs
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - 1
     - out
     - ``jtag_tck``
     - test data out, changed on the falling edge of ``jtag_tck``, and its enable
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - shift clock
     - scan shift enable and test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - shift clock
     - scan chain inputs and outputs

The three clocks are asynchronous to each other. Every data input lands in a register after at most two gate levels, and every output is driven from a register.

Command
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - host tag
     - returned in the read completion
   * - 25:16
     - volume
     -
   * - 57:26
     - start sector
     - bits 5:0 are the offset in the 256 KiB window, bits 31:6 the window number
   * - 64:58
     - sector count
     - 1 to 64
   * - 104:65
     - host buffer address
     - page of the first sector
   * - 127:105
     - reserved
     -

A command is rejected, with no sub-read and a read completion of status range error, when its count is 0 or above 64, or when its offset plus its count is above 64. A rejected command is never punted, even when its window is missing.

Window index and tag
--------------------

The window key is the volume and the window number, 36 bits (``key = {volume, start_sector[31:6]}``). The table index and the tag are

* ``index = key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ {4'b0000, key[35:32]}``
* ``tag = key[35:8]``

so that an index and a tag name exactly one window.

Window table
------------

Each of the 256 entries holds one tag word, four bitmap words and four extent words at the same index.

.. list-table:: Tag word (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - tag
   * - 30:28
     - chain depth minus one (layers 0 to depth-1 exist)
   * - 31
     - valid

.. list-table:: Bitmap and extent words
   :header-rows: 1

   * - Memory
     - Bits 63:0
     - Bits 127:64
   * - bitmap ``k`` (k = 0 to 3)
     - layer 2k, bit ``i`` set when the layer holds sector ``i`` of the window
     - layer 2k+1, likewise
   * - extent ``k`` (k = 0 to 3)
     - extent record of layer 2k
     - extent record of layer 2k+1

.. list-table:: Extent record (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - physical sector that holds sector 0 of the window in this layer
   * - 59:48
     - target device
   * - 63:60
     - reserved

Layer 0 is the newest layer, and the highest layer below the depth is the base image. Bitmap bits and extent records of layers at or above the depth are ignored.

Resolution
----------

For each sector ``i`` of the command (offset to offset plus count minus one), the owner is the lowest-numbered layer below the depth whose bitmap bit ``i`` is set, or zero fill when no such layer holds it. A run is a maximal sequence of consecutive sectors with the same owner. Runs are numbered from 0 in sector order, and each run leaves as one sub-read, a zero-fill run too. A command has 1 to 64 runs.

Sub-read
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 5:0
     - context
     - context number of the command
   * - 11:6
     - index
     - run number within the command
   * - 14:12
     - layer
     - owner layer, zero for a zero-fill run
   * - 15
     - zero fill
     - set for a zero-fill run
   * - 27:16
     - device
     - target device of the owner layer, zero for zero fill
   * - 75:28
     - physical sector
     - extent physical sector plus the run's first offset in the window, zero for zero fill
   * - 82:76
     - sector count
     - length of the run, 1 to 64
   * - 122:83
     - host buffer address
     - command buffer address plus the run's first offset minus the command's offset
   * - 127:123
     - reserved
     -

Sub-reads leave in command order, and within a command in run order. The first sub-read of a command leaves at most 8 cycles after its command handshake when ``sub_ready`` is high and no earlier work is queued: the command handshake is in cycle 0 and ``sub_valid`` rises in cycle 7. One sub-read can leave in every cycle.

Sub-read completion
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 5:0
     - context
     -
   * - 11:6
     - index
     - informational
   * - 12
     - error
     - the backend failed this sub-read
   * - 31:13
     - reserved
     -

The backend completes every sub-read exactly once, in any order. ``subcpl_ready`` is high except while ``rst_n`` is in effect. A command holds its context from its acceptance until it retires, which for a command of one run is the completion delay D plus 10 cycles, where D counts from the sub-read's transfer to its completion's. The block therefore accepts one command per cycle while every completion delay is at most 54 cycles, and the 64 contexts limit a longer delay to 64 / (D + 10) commands per cycle (``make rate-study``). A completion whose context is free, or whose outstanding count is already zero, is a stray: it is dropped, counted in ``STRAY_COUNT`` and sets ``IRQ_STATUS.stray``.

Read completion
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - host tag
     -
   * - 17:16
     - status
     - 0 ok, 1 punted, 2 range error, 3 backend error
   * - 24:18
     - sub-read count
     - number of runs, 0 for punted and range error
   * - 31:25
     - reserved
     -

Exactly one read completion leaves for every accepted command, in command order. Status backend error is given when any sub-read completion of the command had its error bit set. A command whose window is missing completes with status punted once its punt has entered the punt queue.

The block holds at most 68 accepted commands whose read completions have not left: one in each of the 64 contexts and four retired ones queued at the port. The queue engine must take read completions without waiting for any command to be accepted, because ``cmd_ready`` stays low until read completions leave whenever 68 commands are held or a BIST start is pending.

Punt
----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 104:0
     - the command as accepted
   * - 112:105
     - window index
   * - 127:113
     - reserved

A command whose tag word is invalid, or whose tag differs, is a miss. It leaves on the punt port, in command order among punts, through a punt queue of four entries. Firmware refills the window through the fill port and issues the command again through the queue engine.

Firmware must take every punt without waiting for any command or fill to be accepted, and must have room for every command that the block can hold unresolved (64 contexts). A firmware that handles one punt at a time and waits for ``cmd_ready`` before it takes the next punt can deadlock with a queue engine that keeps sending misses: the fifth miss stalls the pipeline, ``cmd_ready`` falls, and the punt port is then the only way forward.

A reissued command is a new command with the same host tag, so the queue engine receives one read completion for the punted command and one for its reissue. The reissue can be punted again, for example when BIST or another fill has replaced the entry in between. Firmware must therefore refill the window on every punt rather than rely on its own copy of the table, because a BIST run started from the TAP empties the table without its knowledge.

Fill
----

A fill writes one window entry in nine beats. ``fill_ready`` can be low between any two beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - 0 (header)
     - 7:0
     - index
   * -
     - 35:8
     - tag
   * -
     - 38:36
     - chain depth minus one
   * -
     - 127:39
     - reserved
   * - 1 to 4
     - 127:0
     - bitmap words 0 to 3
   * - 5 to 8
     - 127:0
     - extent words 0 to 3

The cycle after the header is accepted, the tag word at the index is written with valid clear. Each data beat is written in the cycle after it is accepted, and the tag word with valid set is written in the same cycle as the last extent word. Every fill write takes the memories' single port for that cycle, and no command read is issued in it.

Registers
---------

The register file is an APB completer. Addresses are byte addresses of 32-bit words. An access to an address not in the table completes with ``apb_pslverr`` high, reads zero and changes nothing. Writes to read-only bits are ignored. An access to a register that lives in the ``clk`` domain completes after a request and acknowledge handshake across the clocks, with ``apb_pready`` low meanwhile, typically four to six ``apb_pclk`` cycles. A write to a register of the APB domain takes effect at the ``apb_pclk`` edge at which ``apb_pready`` rises for it, which is the edge that ends its setup phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x5352_0101 (1.1), 0x5352_0100 (1.0)
   * - 0x004
     - ``CONTROL``
     - WO
     - ``clk``
     - bit 0: write 1 to clear every counter; reads zero
   * - 0x008
     - ``STATUS``
     - RO
     - ``clk``
     - bit 0: table ready (the tag sweep after reset has finished); bit 1: BIST start pending; bit 2: BIST running; bits 8:3: contexts in use (0 to 63, 63 also for 64); a context is in use from its command's acceptance until the command retires, which can be before its read completion leaves
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - APB
     - bit 0 stray: a stray completion was dropped; bit 1 bist_done: a BIST run ended; bit 2 start_ignored: a BIST start was ignored; bit 3 backend_error (1.1): a read completion with status backend error was transferred
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - APB
     - bits 3:0 (1.1; bits 2:0 in 1.0), enables for the bits of ``IRQ_STATUS``; ``apb_irq`` is high while any enabled status bit is set
   * - 0x014
     - ``BIST_CONTROL``
     - WO
     - ``clk``
     - bits 9:0: macro mask; bit 31: start, when written with 1; reads zero
   * - 0x018
     - ``BIST_STATUS``
     - RO
     - ``clk``
     - bits 9:0: pass per macro (1 when the macro was tested and passed); bits 19:10: mask of the last run; bit 20: done; bit 21: running or pending; bit 22: start ignored (sticky); bit 23: the last run was started from the TAP
   * - 0x020
     - ``COMMAND_COUNT``
     - RO
     - ``clk``
     - commands accepted
   * - 0x024
     - ``SUBREAD_COUNT``
     - RO
     - ``clk``
     - sub-reads transferred
   * - 0x028
     - ``PUNT_COUNT``
     - RO
     - ``clk``
     - punts transferred
   * - 0x02C
     - ``STRAY_COUNT``
     - RO
     - ``clk``
     - stray completions dropped
   * - 0x030
     - ``RANGE_ERROR_COUNT``
     - RO
     - ``clk``
     - commands rejected by the range check
   * - 0x034
     - ``FILL_COUNT``
     - RO
     - ``clk``
     - fills completed (last beat accepted)

Counters are 32 bits wide and wrap. A counter read returns a value that the counter held in some ``clk`` cycle between the start of the APB access and its completion.

Backend error interrupt
-----------------------

Revision 1.1 sets ``IRQ_STATUS`` bit 3 on read completions with status backend error. The event is taken at the handshake of the completion port and crosses from ``clk`` to ``apb_pclk`` through a four-phase request and acknowledge handshake, with two-flop synchronizers on the request and on the acknowledge. Bits 0 to 2 cross in the same way, each bit with a handshake of its own, so events of different bits never wait for one another.

The rules below count rising edges of the port clocks. Edge *k* after an instant is the *k*-th rising edge of the named clock later than that instant, and an edge at the same instant is not counted. The counts are exact for the RTL and for a netlist simulated without timing. In silicon the first flop of a synchronizer can take a change that arrives shortly before an edge only at the next edge, and the windows of rules 4 to 7 allow for this.

#. An event is a read completion transferred on the completion port (``cpl_valid`` and ``cpl_ready`` high at a rising edge of ``clk``) with status 3. Completions with status 0, 1 or 2 never set bit 3. Bit 3 records that events occurred and does not count them, so several events before a clear set it once, and every event after a clear sets it again.

#. Events cross in deliveries, one at a time. When no delivery is in progress, an event starts one at the ``clk`` edge of its transfer. Events that arrive while a delivery is in progress wait, and together they start one delivery at the ``clk`` edge at which the current one ends. An event transferred at that edge joins the new delivery. A delivery that starts at ``clk`` edge S takes these steps:

   .. list-table::
      :header-rows: 1

      * - Step
        - Edge
      * - request raised
        - S
      * - ``IRQ_STATUS[3]`` set
        - E, ``apb_pclk`` edge 3 after S
      * - request lowered
        - L, ``clk`` edge 3 after E
      * - acknowledge lowered
        - M, ``apb_pclk`` edge 3 after L
      * - delivery ends
        - ``clk`` edge 3 after M

#. A read of ``IRQ_STATUS`` returns bit 3 set when its setup phase begins at edge E or later, until the bit is cleared. ``apb_irq`` is registered and follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one edge later. It rises at ``apb_pclk`` edge E+1 when ``IRQ_ENABLE[3]`` is set.

#. With the specified clocks, four ``clk`` periods (4.7 ns) are shorter than one ``apb_pclk`` period. L then falls in the ``apb_pclk`` cycle that begins at E, M is ``apb_pclk`` edge 6 after S, and the next delivery starts before edge 7 after S. For an event transferred while no delivery is in progress, E is ``apb_pclk`` edge 3 after the transfer. A read whose setup phase begins at that edge returns bit 3 set, and ``apb_irq`` rises at edge 4. An event that has to wait has E at ``apb_pclk`` edge 9 after its transfer at the latest, and ``apb_irq`` rises by edge 10. The wait shows only when bit 3 is cleared between the two deliveries, because the earlier delivery sets it too. In silicon the edges are 4 (``apb_irq`` 5) and 12 (``apb_irq`` 13) at the latest. For any ratio of the clocks, E comes at the latest after counting from the transfer three ``apb_pclk`` edges, three ``clk`` edges, three ``apb_pclk`` edges, three ``clk`` edges and three ``apb_pclk`` edges, each count beginning after the last edge of the count before.

#. A write to ``IRQ_STATUS`` takes effect at the ``apb_pclk`` edge at which ``apb_pready`` rises for it (W), which ends its setup phase. A write of 1 to bit 3 clears the bit as set at any edge before W. A set at W or later is kept, so the write never clears an event whose delivery sets the bit at W or later, even one that was transferred earlier and is still waiting. Counting ``apb_pclk`` cycles back from the access phase, with the setup phase as the first cycle, the outcome depends on the cycle in which the delivery starts:

   .. list-table::
      :header-rows: 1

      * - Delivery starts in
        - Bit 3 after the write
      * - cycles 1 to 3, the access phase or later
        - set
      * - cycle 4
        - either set or clear
      * - cycle 5 or earlier
        - clear

   The RTL clears the bit for a delivery that starts in cycle 4.

#. When ``rst_n`` is asserted alone, at its minimum length or longer, ``clk`` edges are counted from its fall. ``cpl_valid`` is low after ``clk`` edge 4, so edge 4 is the last at which a completion can be transferred. At ``clk`` edge 5 the ``clk`` side of the crossing is cleared. A delivery is kept when at least two ``apb_pclk`` edges lie after its start and before ``clk`` edge 5. Any other delivery, and every event that is still waiting at ``clk`` edge 5, may be lost. The RTL loses a delivery exactly when no ``apb_pclk`` edge lies after its start up to and including ``clk`` edge 5. A completion transferred at ``clk`` edge 4 is therefore lost unless an ``apb_pclk`` edge comes within the next ``clk`` period. ``rst_n`` changes neither ``IRQ_STATUS`` nor ``IRQ_ENABLE``, and no completion is transferred after the reset until the tag sweep has ended and a new command has completed.

#. When ``apb_presetn`` is asserted alone, at its minimum length or longer, ``IRQ_STATUS`` and ``IRQ_ENABLE`` are held clear from ``apb_pclk`` edge 5 after the fall of ``apb_presetn`` up to and including edge 4 after its rise, and ``apb_irq`` is low from edge 4 after the fall. A delivery whose E is edge 4 after the rise or earlier is lost, and one whose E is edge 5 after the rise or later sets bit 3. Deliveries go on while ``apb_presetn`` is asserted, so the reset neither holds nor repeats an event. Counted from the rise, a delivery that starts before ``apb_pclk`` edge 1 is lost, one that starts at edge 3 or later is kept, and one that starts in between may be either. The RTL keeps exactly the deliveries that start at edge 2 or later. ``IRQ_ENABLE`` reads zero after the reset, so ``apb_irq`` stays low until firmware sets it again.

#. When ``rst_n`` and ``apb_presetn`` are both asserted, an event is kept only when rules 6 and 7 both keep it.

BIST
----

BIST runs March C- (``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``) with a solid background and then a checkerboard background on every macro in the mask at once, then writes zero to every tag word, so that the window table is empty afterwards. All ten macros finish in under 20,000 ``clk`` cycles from the start.

.. list-table:: Macro numbers (mask and pass bits)
   :header-rows: 1

   * - Bit
     - Macro
   * - 0 to 3
     - bitmap 0 to 3
   * - 4 to 7
     - extent 0 to 3
   * - 8
     - tag
   * - 9
     - context

A start is accepted only while BIST is neither pending nor running. An accepted start is pending until the fill in progress, if any, has taken its last beat, every command has completed (no context in use) and the command and fill input registers are empty. From the cycle after the start is accepted, ``cmd_ready`` is low, and ``fill_ready`` is low except for the remaining beats of a fill already begun. A new fill header is not accepted until BIST has finished. Once idle, BIST runs, and ``cmd_ready`` and ``fill_ready`` return when the tag words have been cleared. A start that arrives while BIST is pending or running is ignored and sets the sticky start-ignored flag, which both the APB and the TAP read and which is cleared by the next accepted start. When starts from the TAP and from APB reach the ``clk`` domain in the same cycle, the TAP start is accepted and the APB start is ignored. Both sides read the mask that actually ran.

Test access port
----------------

The TAP follows IEEE 1149.1 in its controller, its 4-bit instruction register, the ``BYPASS`` and ``IDCODE`` registers and the timing of ``jtag_tdi``, ``jtag_tms`` and ``jtag_tdo``. It has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST select ``BYPASS`` like every unlisted code, and boundary scan belongs to the chip. ``jtag_trst_n`` clears the controller, which then stays in Test-Logic-Reset, and loads ``IDCODE``. ``jtag_tms`` must be high while ``jtag_trst_n`` rises. Five ``jtag_tck`` cycles with ``jtag_tms`` high also reset the controller. Test-Logic-Reset withdraws a BIST start that the ``clk`` domain has not yet taken (1.2).

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x2535_2001 in 1.1 (version 2) and 0x1535_2001 in 1.0 (version 1), part 0x5352, manufacturer field 0x000 for the chip top to assign
   * - ``BIST``
     - 1000
     - 24 bits, below
   * - ``BYPASS``
     - 1111, and every unlisted code
     - 1 bit

The instruction register captures 0101.

.. list-table:: BIST data register
   :header-rows: 1

   * - Bits
     - Captured
     - Updated
   * - 0
     - done
     - start, when 1
   * - 1
     - running or pending
     - reserved
   * - 2
     - start ignored (sticky)
     - reserved
   * - 12:3
     - pass per macro
     - macro mask, bits 9:0 of the mask at bits 12:3
   * - 22:13
     - mask of the last run
     - reserved
   * - 23
     - the last run was started from the TAP
     - reserved

A start is requested at the rising ``jtag_tck`` edge that leaves Update-DR and reaches the ``clk`` domain a few ``clk`` cycles after that edge. Captured values come from the ``clk`` domain through synchronizers and are stable while done is set.

Scan
----

``scan_mode`` high selects test mode: every reset synchronizer is bypassed to its port, and clock gates are enabled by ``scan_en``. ``scan_en`` high shifts the 16 chains from ``scan_in[k]`` to ``scan_out[k]`` on the rising edges of ``clk`` and ``apb_pclk``, which the tester drives in phase at 100 MHz. The chain order is delivered with the netlist. The TAP, its instruction register and the reset synchronizers are not on the chains.

Resets
------

Each reset is asserted low at any time. ``rst_n`` and ``apb_presetn`` are synchronized to their clocks on both edges, so that every output changes on a clock edge. When a synchronized reset takes effect, the registered ready and valid outputs of its domain are cleared first, and the logic behind them one cycle later, so that no port accepts a transfer while the logic behind it is in reset. ``jtag_trst_n`` clears the TAP directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domains see
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the whole ``clk`` domain: pipeline, punt queue, fill sequencer, contexts, counters, BIST state and results, the ``clk`` side of every crossing. After release, a sweep writes zero to all 256 tag words, and ``cmd_ready`` and ``fill_ready`` stay low for those 256 cycles
     - An APB access that the ``clk`` side served before the reset took effect completes with what it read or did, and may complete during the reset. Any other access to a ``clk``-domain register waits, with ``apb_pready`` low, until the reset has ended, and then returns reset values. A TAP capture returns the reset BIST status. A BIST start from the TAP that the ``clk`` side took before the reset is not taken again, and one whose request reaches the ``clk`` side during the reset is taken once the reset has ended, unless Test-Logic-Reset has withdrawn it by then (1.2). Every command, fill and sub-read that is outstanding, or that is accepted in the cycles before the reset takes effect, is abandoned and gets no completion. The storage backend must be reset together with ``rst_n`` and abandon its sub-reads, because context numbers are reused after the reset.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - ``IRQ_STATUS``, ``IRQ_ENABLE``, ``apb_irq`` and the APB side of every crossing. ``apb_pready`` is low while the reset is in effect.
     - A ``clk``-domain write or start that was in progress is either done in full or not at all. Nothing else in the ``clk`` domain changes.
   * - ``jtag_trst_n``
     - 1 ``jtag_tck`` cycle
     - the TAP controller, its instruction register (to ``IDCODE``) and the TCK side of its crossing
     - A BIST start from the TAP that was in progress is either accepted in full or not at all. A running BIST run continues.

All three resets may be asserted together, in any order. At power-up the state of both domains is unknown until their own resets have taken effect, and the APB side's reset takes effect up to three ``apb_pclk`` cycles after ``apb_presetn`` falls. A request left by the APB side's power-up state would be served by a ``clk`` domain already out of reset, so at power-up ``rst_n`` must stay asserted for at least 48 ``clk`` cycles after ``apb_presetn`` is first asserted. The TAP's power-up state can likewise hold a BIST start, so at power-up the TAP must also be reset before ``rst_n`` is released, by ``jtag_trst_n`` or by five ``jtag_tck`` cycles with ``jtag_tms`` high. Both orders also hold when the part leaves scan test. Later resets need no such order.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a fill and commands to the same index
     - A command accepted after the cycle in which the last beat of a fill was accepted sees the new entry. A command accepted earlier sees the old entry, an invalid one or the new one, which is free, because a read held across a fill write is issued again. It never sees a mix of old and new words, because all nine words of an entry are read in one cycle.
   * - a fill and a BIST start
     - The fill in progress finishes and BIST then runs. A header offered after the start is accepted waits until BIST ends. BIST leaves every entry invalid, so firmware refills afterwards.
   * - a sub-read completion and the retire of its context
     - A completion decrements its context's outstanding count in the cycle after its handshake. The context retires once the count is zero. A completion for a context that has retired, or whose count is zero, is a stray.
   * - a miss and a full punt queue
     - The miss waits at the end of the tag compare stage, and the pipeline behind it stalls, until the queue has room. Punts leave in command order. The read completion of a punted command and its punt may leave in either order.
   * - an APB and a TAP BIST start
     - In the same ``clk`` cycle the TAP start wins. A start during a pending or running BIST is ignored and sets the sticky flag.
   * - an APB counter read and counting
     - The value is a snapshot from one ``clk`` cycle within the access.
   * - a backend-error completion and a write of 1 to ``IRQ_STATUS[3]`` (1.1)
     - The write clears the events whose delivery set the bit before the write took effect, as rule 5 of the backend error interrupt gives, with one ``apb_pclk`` cycle in which either outcome is allowed.
   * - a backend-error completion and a reset (1.1)
     - Rules 6 to 8 of the backend error interrupt give the windows in which the event may be lost.
   * - a stray completion and a new command
     - A completion that names a context that is free is dropped. A completion that arrives after the context has been reused is indistinguishable from a real one, which is why the backend must complete every sub-read exactly once and be reset with ``rst_n``.
