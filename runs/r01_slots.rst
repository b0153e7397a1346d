Run 01: sizing by SLOTS
=======================

The first synthesis of the complete RTL was run at three values of ``SLOTS`` with the project's synthesis settings (``make synth``, ORFS, corner WC, LVT first), and the 11-slot netlist was taken through the project's floorplan, grid, scan swap and global placement (``make place``, 4 threads).

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Synthesized cells
     - Cell and macro area (um2)
     - SLVT share
     - Placed cells (taps aside)
   * - 8
     - 42,322
     -
     - 8.2%
     -
   * - 11
     - 49,987
     - 18,872 after placement
     - 8.1%
     - 48,900
   * - 16
     - 59,927
     - 19,015
     - 8.7%
     -

Each slot adds about 2,200 cells, most of them in the compaction network and the slot adders. Placement swapped the flip-flops for scan flip-flops (8,177 SDFH cells), which removed the inverters that synthesis had put behind the QN outputs, and electrical repair added 3,803 buffers, so the placed count came out 2% below the synthesized one. ``SLOTS`` was set to 11, whose 48,900 placed cells lie nearest the planned 50,000 before the clock tree and hold repair add their share.

The placed 11-slot design read -225 ps of setup slack at SS with ideal clocks. The worst path started at the splitter's skid register, ran through the splitter hold, the intake stall terms and the address multiplexer, and then crossed the macro row to the tag memory's address pins:

::

   u_splitter.skid_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)      59.8
   _45139_/Y (AO21x1_ASAP7_75t_R)                                444.3   split_hold
   _48718_/Y (NOR2x2_ASAP7_75t_R)                                789.4   intake address multiplexer
   wire6861/Y (BUFx16f_ASAP7_75t_R)                             1018.7
   u_tag.u_macro/addr_in[4] (fakeram7_256x32)                   1315.7   slack -224.7

The intake was changed so that both candidate addresses (the held command's and the next command's, each already merged with the fill and sweep write address) are formed ahead of the stall, and the late hold only selects between them. The following run checks the effect.
