Run 06: the frozen outline, the macro grid, the port-register tree and the ECO stage
===================================================================================

Run 06 rebuilt the level on the outline that the specification fixes at RTL freeze, 241.38 x 160.92 um, with every change that run 05c's misses called for: each macro's own M5 straps, a tie cell for every tied pin, the clock tree balanced on the port registers (``r06_clock_tree.rst``) and an ECO stage that repairs and reroutes on the routed database. It was made in three parts, each from the stage that changed, in a clean checkout at 8 threads. The commits that this record names (8bb2017, d1658b4, b4c0d77, cff3584, 813e4bf, 519dba5) were made on a machine that was replaced before they reached the history; their files stand in commits 3e2bcf0 to 528a3df, which were made from them. The figures at the macro pins rest on the typical-only SRAM views and are estimates.

Outline and global routing
--------------------------

The outline and the grid were first judged at global routing with run 05's tree stage (commit 8bb2017). Global routing had no overflow and 20.3% of the resources, and setup and hold after its repair were +5.6 and +9.4 ps, against +6.1 and +9.8 ps on run 05's larger die. The macro straps took the M5 resource from 812k to 694k tracks, of which 10% are used.

Run 06a
-------

Run 06a (commit d1658b4) rebuilt from the floorplan with the new tree. The tree stage put the port registers within 43.5 ps of the register mean on its own estimate, and repair after the tree inserted 4,800 hold buffers (run 05c 5,223), with 174 more after global routing. Detailed routing ended with no marker after 3,516 s.

The ECO stage of that commit, which only swapped thresholds, stopped with a segmentation fault in ``sta::Properties::getProperty``. A sign-off run on the routed database without an ECO showed what was left::

    port_skew/func/SS/clk: 0.039353 ns (at most 0.0588), 0 of 683 port registers over
    fail setup/func/SS: -0.017139 ns, u_splitter.r5_base[42]$_DFFE_PP_/QN to u_splitter.g_adder[7].entry[76]$_DFF_P_/D; 4 of 17910 endpoints miss
    fail hold/func/FF: -0.001907 ns, scan_in[9] to u_resolver.owner_extent[363]$_DFF_P_/SI; 1 of 17864 endpoints miss
    fail slew/func/FF: 35 pins over; worst _56614_/C1 0.343 ns (at most 0.32)
    fail slew/func/TT: 109.35 ps (at most 60), u_resolver.owner_extent[238]$_DFF_P_/CLK; 1 of 8465 pins over
    fail SS: 10 of 57076 loaded nets have no or partial parasitics: u_extent_1_u_macro_clock_feed, ...

The port-register skew met the limit in every corner (39.4, 31.9 and 27.2 ps at SS, TT and FF), and the 125 TAP set pins had left the slew report. The ten nets without parasitics were the macro feed nets, which shared their names with the buffers that drive them, so SPEF read their nodes as the buffers' pins. The same clash stopped Yosys from reading the netlist, which failed the power, IR, equivalence and gate-level checks of that run. The tree stage now names the net apart (commit cff3584).

The one register clock pin over the 60 ps limit at TT lies 25 um into the pin channel between ``u_extent_0`` and ``u_extent_1``, at the far end of a leaf net of 25 sinks. A buffer of its own in the ECO stage was tried twice on run 06a's database. ``insert_buffer`` stopped with SIGFPE in the legalizer's ``pointOffMacro``, and a buffer built in the database left the parasitics estimator inconsistent (EST-0104). Neither is in the flow.

Run 06b and the ECO stage
-------------------------

Run 06b rebuilt from the tree stage with the names apart. Placement, the tree and routing came out as in run 06a. The ECO stage (commit b4c0d77) extracts the routed database in a session of its own, repairs slew, setup and hold at SS and FF with global routing's margins, legalizes only the new cells, and reroutes the changed nets::

    routed: setup_ss -17.1 hold_ff -1.4 hold_ss -12.2
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 66 hold buffers.
    added 95, resized 0, threshold swaps 5, removed 0, nets rerouted 187

Detailed routing of the changed nets stopped after 30 minutes::

    [ERROR DRT-1231] Pin u_intake.capture_extent\[463\]$_DFF_P_/SE does not have access point

The pin stands beside one of the new hold buffers, and its net had kept its wires, so the router had no access point for it. The stage now reroutes the signal nets of every cell within 1 um of a new or resized cell too (commit 813e4bf).

With the neighbours' nets rerouted (3,005 nets in all), detailed routing ended with no marker after 516, 31 and 0 in its last passes, and the stage reported on the flow's extraction::

    slack        routed      eco
    setup_ss      -17.1      4.9
    hold_ff        -1.4      6.8
    hold_ss       -12.2     12.6

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on run 06b failed only on pending rows that no longer had anything under them (slew, workload IR, BIST IR). With those rows removed, ``signoff run signoff/skien_srr.toml --out build/signoff/final`` at commit 519dba5 on the same database ended::

    SIGNOFF OPEN skien_srr (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
        fail slew/func/TT: 109.17 ps (at most 60), u_resolver.owner_extent[238]$_DFF_P_/CLK; 1 of 8465 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05c
     - Run 06b
   * - die
     - 243.0 x 162.0 um, 39,366 um2
     - 241.38 x 160.92 um, 38,843 um2
   * - worst setup at SS
     - +3.1 ps
     - +4.9 ps
   * - worst hold
     - +0.8 ps (shift, SS)
     - +7.9 ps (FF)
   * - port-register skew at SS, TT, FF
     - 75.9, 62.2 ps, 9 of 681 over
     - 39.5, 32.0, 27.2 ps, 0 of 683 over
   * - slew pins over 320 ps
     - 84
     - 0 (worst 301 ps)
   * - register clock pins over 60 ps at TT
     - 0
     - 1 (109.2 ps)
   * - IR drop at the workload, VDD and VSS
     - 2.52%, 2.27%
     - 1.27%, 0.96%
   * - IR drop in BIST, VDD and VSS
     - 2.52%, 2.28%
     - 1.71%, 1.49%
   * - hold buffers after the tree
     - 5,223
     - 4,800
   * - power at the workload
     - 45.0 mW
     - 45.6 mW (single-port macros raised to 2.5 mW)

The own checks passed on run 06b: scan shift through 16 chains, the four-state reset simulation, utilization 53.82%, SLVT 3.75%, chains of 512 to 513 flops with 109 lockups at 109 crossings, macro clock pins -31.7 to +3.9 ps at SS, and IR at 1.25 times of 10.03 mV (workload), 13.50 mV (BIST) and 1.52 mV (shift, activity assumed). ``make views`` and ``make views-check`` on the run 06b database passed all four view checks (timing within 2 ps of sign-off in 12 sessions, models within 3 ps of the netlist, scan from the delivered chain file, BIST both ways on the delivered netlist).

By ``make ir-layers``, the context memory's VDD drop fell from 15.87 to 8.01 mV. Its M5 share went from 5.12 to 1.49 mV and its V4 share from 2.35 to 0.06 mV, and the worst point is still the context memory, now with 2.13 mV on M9 and 2.06 mV in its own M4 stripes.

Open
----

The clock slew of ``u_resolver.owner_extent[238]`` is the one miss. It stays in ``signoff/pending``, since both ECO attempts stopped in the tools, and a change at the tree stage (a cap on a leaf net's reach into a channel) needs another routed run. The ECO stage's detailed routing sweeps the whole block, which took about 40 minutes for 187 changed nets and their neighbours. The release was not made, because ``signoff run --release`` requires nothing open.
