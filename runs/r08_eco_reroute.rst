Run 08: the ECO routed again from its guides, and sign-off
=========================================================

Run 08 took run 07's databases through detailed routing (flow files of commit 1cf7ce1, 8 threads) and ran the ECO stage of commit b1c0b19 on them, then fill, GDS, ``signoff run`` and the project's own checks (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``). The stage stamps are content hashes, and the floorplan, pin and grid stages, rebuilt from the same files at the start of the run, gave databases whose digests matched, so no earlier stage was redone. Figures at the macro pins, macro power and IR drop rest on the typical-only SRAM views and are estimates.

Cause
-----

Run 07's ECO stage kept the wires of every net that the repair left alone and rerouted 3,484 changed and neighbouring nets. Its detailed route stopped with DRT-1231 on a pin of an untouched net, and a second route in the same session held 618 markers, clock wires against VDD and VSS among them, for 60 passes (``r07_trunk_registers.rst``). The route stage itself, from the guides of global routing, had reached 0 violations on the same block in six passes.

Fix
---

The ECO is split into two stages (commit b1c0b19). ``flow/eco.tcl`` repairs on the extraction of the routed database, legalizes only the new and resized cells, routes the changed nets globally with ``global_route -start_incremental`` and ``-end_incremental``, then drops the wires of every net and keeps the guides, and writes ``5_3_eco_repair.odb``. ``flow/eco_route.tcl`` routes that database in a session of its own with the route stage's layers and settings, and rejects a result with markers, unrouted nets or a worst slack below the routed database's. The setup margin of the repair was raised from 5 to 10 ps, the margin that hold already had, to cover the reroute's change of slack.

The repair, 124 s with the extraction::

    routed: setup_ss -16.1 hold_ff -1.1 hold_ss -9.2
    [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 104 hold buffers.
    added 130, resized 0, threshold swaps 3, removed 0, nets changed 254, nets whose wires were dropped 56612

The route, 3,471 s, with 26.9 GB at its peak, ran 22,502, 3,648, 2,757, 114, 4 and 0 violations (the route stage of run 07: 22,739, 3,543, 2,652, 115, 5 and 0 in 3,373 s). On the flow's own extraction::

    slack        routed      eco
    setup_ss      -16.1     10.2
    hold_ff        -1.1      4.5
    hold_ss        -9.2      8.2

Sign-off
--------

The full run (``build/signoff/full``) passed every check and failed only on the pending row, which had nothing left to excuse::

    fail pending/slew/*: nothing fails under the pending row skien_srr:clocks:slew/*: remove the row
    SIGNOFF FAIL skien_srr (not signed off): 27 passed; failed: clocks

The row was removed (commit bb14c91), and the release run on the same database (``signoff run signoff/skien_srr.toml --release --out build/signoff/release``) gave::

    SIGNOFF PASS skien_srr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06b
     - Run 08
   * - worst setup, SS (every mode)
     - +4.9 ps
     - +10.2 ps
   * - worst hold, FF / TT / SS
     - +7.9 / +17.8 / +23.2 ps
     - +6.4 / +17.7 / +22.7 ps
   * - clock slew at registers, TT
     - 109.2 ps on one register (limit 60)
     - 42.4 ps (``u_intake.capture_bitmap[507]``), 0 of 8,465 pins over
   * - port registers against the mean, SS / TT / FF
     - 39.5 / 32.0 / 27.2 ps
     - 37.6 / 30.1 / 25.3 ps, 0 of 683 over 58.8
   * - macro clock pins against the port-register mean
     - -31.7 to +15.2 ps
     - -39.3 to +22.4 ps (``u_tag`` at SS, ``u_extent_2`` at FF), within 50
   * - worst slew, capacitance
     - 301 ps, 12.6 fF
     - 291 ps, 13.7 fF
   * - IR by sign-off, workload, VDD / VSS
     - 1.27% / 0.96%
     - 1.27% / 0.96% (8.01 / 6.06 mV)
   * - IR by sign-off, BIST window, VDD / VSS
     - 1.71% / 1.49%
     - 1.71% / 1.50% (10.8 / 9.47 mV)
   * - own IR at 1.25 times: workload, BIST, shift (VDD)
     - 10.03, 13.50, 1.52 mV
     - 10.03, 13.45, 1.52 mV
   * - power at the workload, SS
     - 45.6 mW
     - 45.57 mW
   * - utilization of the core less the keep-out
     - 53.82%
     - 53.77%
   * - SLVT share
     - 3.75%
     - 3.77%
   * - chains
     - 109 crossings, 109 lockups
     - 109 crossings, 109 lockups, 512 to 513 flops
   * - hold buffers after the tree
     - 4,800
     - 4,599 (run 07's tree)

The own checks (``scan-sim``, ``xcheck``, ``ir-bist-window``, ``ir-bist``, ``checks``) passed, 5 of 5.

Clean checkout
--------------

``make signoff THREADS=8`` in a fresh clone of commit bb14c91, with an empty build folder, ran every stage from synthesis in 8,422 s of stage time (about three hours with the sign-off run and own checks, beside other work on the machine) and ended::

    SIGNOFF PASS skien_srr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    5 passed, 0 failed
    signoff and own checks passed

Every database from global routing to ``6_final.odb`` was byte for byte that of run 08 (compared with ``cmp``), and sign-off's figures line was the same. The two GDS files differ in 1,206 bytes, which were not examined further.

Open
----

The hold margin at FF is 6.4 ps, on ``u_intake.r2_command[24]`` to ``u_intake.capture_command[24]``, against 10 ps asked of the repair. The reroute took 5.5 ps of it (10.04 ps on the repair's estimate, 4.5 ps on the flow's extraction of the new wires). The worst paths of every mode and corner are in ``r08_worst_paths.txt``.
