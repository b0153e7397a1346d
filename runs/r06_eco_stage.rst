Run 06: ECO stage on the routed database
========================================

The ECO stage (``make eco``) repairs timing on the routed database and reroutes only what the repair changed. Up to run 05 it swapped the threshold flavour of cells on the worst setup path and nothing else, because resizer buffering on the routed database stopped with RSZ-0074. The stage was developed on a copy of run 05c's routed database, with repair margins raised to 15 ps of setup and 8 ps of hold so that it had work to do. The figures below come from the flow's own extraction with the flow's SDC and both corners loaded, not from sign-off, and the figures at the macro pins rest on the typical-only SRAM views and are estimates.

Cause and fix
-------------

The routed database keeps the global router's guides. ``estimate_parasitics -global_routing`` rebuilds every net's global route from them, and ``read_spef`` then replaces the estimates of all routed nets with the extraction of the routed database. Repair re-estimates only the nets that it changes, on routes that ``global_route -start_incremental`` keeps up to date. Extraction rewrites every wire without the router's patches, so the routed database is extracted by ``flow/extract.tcl`` in a session of its own and the ECO session only reads the SPEF.

After ``repair_timing -setup`` and ``-hold``, every cell that kept its footprint is set to LOCKED for ``detailed_placement`` and set back afterwards, so that only new and resized cells move. A threshold swap keeps the footprint and the wires. Each net whose pins changed, or which reaches a new or resized cell, loses its wires by ``odb::dbWire_destroy``, and ``global_route -end_incremental`` gives it new guides. ``detailed_route`` treats the wires that remain as its initial routing. The stage fails if the router leaves a marker or an unrouted net, or if the worst setup slack at SS or the worst hold slack at FF or SS comes out below the routed database's.

Results
-------

The trial used the stage's steps with the repair, legalization and incremental global routing in one session and the detailed route in a second one, at 4 threads. It predates the ``repair_design`` step that the stage has run first since commit b4c0d77 (not kept, see r06_full_pass.rst), and the rerouting of nets beside new cells that commit 813e4bf (not kept) added after DRT-1231 on run 06b. Repair reported::

    [INFO RSZ-0040] Inserted 11 buffers.
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    added 24, resized 0, threshold swaps 6, removed 0, nets rerouted 39

Legalization moved the 24 new buffers by 0.6 um at most and left the other 60,961 instances where they were. The router's markers after each pass were::

    [INFO DRT-0199]   Number of violations = 514.
    [INFO DRT-0199]   Number of violations = 369.
    [INFO DRT-0199]   Number of violations = 369.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:47:40, elapsed time = 00:58:49, memory = 23908.65 (MB), peak = 25501.82 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (run 05c)
     - After the ECO
   * - worst setup slack at SS (ps)
     - -1.6
     - +14.9
   * - worst hold slack at FF (ps)
     - +1.8
     - +7.7
   * - worst hold slack at SS (ps)
     - -0.7
     - +10.5
   * - total negative setup slack (ps)
     - -1.6
     - 0
   * - cells added, threshold swaps
     -
     - 24 buffers (11 setup, 13 hold), 6
   * - nets whose wires changed
     -
     - 198 of 57,621
   * - router markers at the end
     - 0
     - 0
   * - router time at 4 threads, peak memory
     - 56 min at 10 threads (full route)
     - 4 min of pin access and 59 min of routing, 26.1 GB

Repair aimed at +15.3 ps of setup and +8.1 ps of hold on its estimates, and the extraction of the rerouted database read 0.4 ps less on both. The final stage ran on the result without the swap list, placed its fill and found the placement clean, with the same slacks.

The router's first three passes sweep the whole die with the initial routing held, and the first two took 25 minutes each, so the reroute at 4 threads took about as long as run 05c's full route at 10 threads, although only 39 nets had lost their wires. The markers that those passes could not clear lay on wires of the initial routing (203 M1 and 165 M2 spacing), and the fourth pass cleared them by rerouting their nets. Of the 198 nets whose wires changed, 38 were among the 39 that the stage rerouted and 73 were clock nets, which are 73 of the 80 nets with the tree's non-default rule. For 110 of the 198 nets the nearest change lies more than 25 um from any new cell.

Checks seen to fail
-------------------

With every net capacitance in the routed database's SPEF halved, which made its setup slack read +56.3 ps, the stage stopped::

    Error: ... eco made slack worse (setup_ss 14.9, routed setup_ss 56.3 hold_ff -21.9 hold_ss -33.2), written to 5_3_eco_rejected.odb

With the router replaced by a stand-in that records one marker and routes nothing, it stopped with ``eco routing left 1 markers or unrouted nets``. Run on the repaired database with zero margins, it changed nothing and gave the input's figures (+14.9, +7.7 and +10.5 ps).

Not checked
-----------

The stage as committed, with ``repair_design`` and the extraction step, ran in one session on run 06b's database, whose record is ``r06_full_pass.rst``. On run 05c's copy, three such runs at 4 threads ended by SIGTERM before the router finished, the furthest after its first pass (419 markers). A route with the clock nets' non-default rules lifted, to keep the router off the clock tree, did not finish either, so the stage keeps the rules. The repair uses the flow's SDC, which covers the four modes as far as one SDC can. The mode SDCs and sign-off were not run on the ECO database.
