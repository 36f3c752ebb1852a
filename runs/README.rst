Runs
====

Each row is a run that decided something. Setup figures are at SS in ns, with ideal clocks until
the clock tree is built. Hold is the worst at TT and FF. A dash marks a figure the run does not
give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, 16/32/48 victim entries
     - ``ashlar_port``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,694 / 2,229 / 2,660
     - ``port_trial_synthesis.rst``
   * - First placement, draft SDC
     - ``ashlar_port``
     - floorplan, then placement
     - -0.657
     - -
     - -
     - -
     - -
     - -
     - ``port_flow_checks.rst``, ``port_place.rst``
   * - Placement, 48 entries
     - ``ashlar_port``
     - placement
     - +0.091
     - 0
     - -0.000 (FF)
     - -
     - -
     - 3,024
     - ``port_place.rst``
   * - Module counts before and after the first cuts
     - ``ashlar_ipt``
     - Yosys synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_cell_count.rst``
   * - Trial placement, provisional partition abstract
     - ``ashlar_ipt``
     - placement, failed DPL-0033
     - -0.440
     - -
     - -
     - 36% (estimate)
     - -
     - -
     - ``top_place.rst``
   * - Placement, interim partition views
     - ``ashlar_ipt``
     - placement
     - -0.030
     - -6.202
     - -0.002 (FF)
     - -
     - -
     - 9,333
     - ``top_place.rst``
   * - Clock tree, route, fill, GDS
     - ``ashlar_port``
     - routed, ECO crashed
     - +0.079
     - 0
     - +0.005 (FF)
     - 0
     - 0 (router)
     - 3,314
     - ``port_route.rst``
   * - Nine-run bench and the mutants check's reference runs
     - both
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_design_faults.rst``
   * - Partition rebuilt on the current RTL, ECO, hand-off, whole sign-off
     - ``ashlar_port``
     - GDS, SIGNOFF PASS
     - +0.073
     - 0
     - +0.010 (FF)
     - 0
     - 0 (drc passes)
     - 3,284
     - ``port_final.rst``
   * - Clock tree trials: partition views, tree depth, clock gates
     - ``ashlar_ipt``
     - clock tree (trials)
     - -0.209
     - -
     - -
     - -
     - -
     - -
     - ``top_clock_tree.rst``
   * - Placement and clock tree, 36 clock gates, final partition views
     - ``ashlar_ipt``
     - clock tree, stopped in hold repair
     - -0.263
     - -
     - -0.147 (all)
     - -
     - -
     - 8,533 (placed)
     - ``top_clock_tree.rst``
   * - One-hot netlist: placement, clock tree rebuilt, bounded repair
     - ``ashlar_ipt``
     - clock tree, global route stopped
     - -0.064
     - -32.735
     - -0.095 (FF)
     - -
     - -
     - 9,250
     - ``top_closure.rst``
   * - Measured gate feeds, partitions on the track grid, resistance-aware global routing
     - ``ashlar_ipt``
     - global route; detailed route stopped (DRT-0255)
     - -0.094
     - -23.909
     - -0.061 (FF)
     - 0
     - -
     - 9,248
     - ``top_closure.rst``
   * - SRAM pins on the M4 tracks: routed top, before its ECO (extracted)
     - ``ashlar_ipt``
     - detailed route, 0 router violations
     - -0.574
     - -1,073.6
     - -0.058 (SS and FF)
     - 0
     - 0 (router)
     - 9,213
     - ``top_closure.rst``
   * - Same top after its ECO (every signal net rerouted), GDS, hand-off views
     - ``ashlar_ipt``
     - GDS; sign-off run not ended at this record
     - -0.761
     - -584.585
     - -0.034 (FF)
     - 0
     - 0 (router)
     - 9,443
     - ``top_closure.rst``

   * - Spread placement, per-layer derating: routed top, before its ECO (extracted)
     - ``ashlar_ipt``
     - detailed route, 0 router violations
     - -0.153
     - -90.864
     - -0.044 (FF)
     - 0
     - 0 (router)
     - 9,160
     - ``top_closure.rst``
   * - Same top after its ECO, GDS, hand-off views, recorded sign-off run (SIGNOFF OPEN)
     - ``ashlar_ipt``
     - sign-off
     - -0.105
     - -42.3
     - -0.052 (shift, FF)
     - 0
     - 0 (router, drc)
     - 9,325
     - ``top_closure.rst``

   * - New crossbar start arbiter, shift-mode clock delay and hold repair, channels open: routed
       top before its ECO (extracted)
     - ``ashlar_ipt``
     - ECO, stopped with FLW-0031 (one M2 spacing marker)
     - -0.345
     - -328
     - -
     - 0
     - 1 (router marker)
     - -
     - ``top_channels.rst``
   * - Soft blockages over the channels between partitions: global route
     - ``ashlar_ipt``
     - global route
     - -0.055
     - -2.4
     - -0.041 (FF, into the partitions)
     - 0
     - -
     - 9,315
     - ``top_channels.rst``
   * - Same top, rebuilt from committed files: after its ECO, GDS, hand-off views, recorded sign-off
       run (SIGNOFF OPEN, 26 passed)
     - ``ashlar_ipt``
     - sign-off
     - -0.0477
     - -7.15
     - -0.015 (shift, SS)
     - 0
     - 0 (router, drc)
     - 9,467
     - ``top_channels.rst``
   * - Row-end power pairs, shift-mode hold on the routed wires, ECO setup repair on every endpoint:
       after the ECO, recorded sign-off run
     - ``ashlar_ipt``
     - sign-off
     - -0.0305
     - -0.165
     - -0.012 (shift, SS)
     - 0
     - 0 (router, drc)
     - 9,495
     - ``top_grid_eco.rst``
   * - Closing ECO by clock skew at gates and SRAMs, boundary hold margin, hold touch-up:
       recorded sign-off run
     - ``ashlar_ipt``
     - sign-off
     - 0.0006
     - 0
     - 0.004 (func, FF)
     - 0
     - 0 (router, drc)
     - 9,520
     - ``top_close.rst``
   * - Closing ECO with a clock balance step (threshold swaps into the flat skew window) and
       shift-mode input hold margin: recorded sign-off run
     - ``ashlar_ipt``
     - sign-off
     - 0.0008
     - 0
     - 0.004 (func, FF)
     - 0
     - 0 (router, drc)
     - 9,523
     - ``top_close.rst`` (run 11)
   * - Rebuild from a clean checkout by ``make signoff`` (run 12)
     - ``ashlar_ipt``
     - sign-off
     - 0.0043
     - 0
     - 0.005 (func, FF)
     - 0
     - 0 (router, drc)
     - 9,521
     - ``top_close.rst`` (run 12)
   * - Rebuild by ``make signoff`` on a new machine (run 13, now the recorded top): recorded
       sign-off run
     - ``ashlar_ipt``
     - sign-off
     - 0.0005
     - 0
     - 0.004 (func, FF)
     - 0
     - 0 (router, drc)
     - 9,526
     - ``top_close.rst`` (run 13)
   * - Five lookup credits, crossbar start turn, corrected partition views: partition rebuilt
       and signed off (run 14)
     - ``ashlar_port``
     - sign-off
     - +0.071
     - 0
     - +0.010 (func, FF)
     - 0
     - 0 (router, drc)
     - 3,282
     - ``credits_views.rst``
   * - The same RTL at the top (run 14), stopped in the functional ECO
     - ``ashlar_ipt``
     - functional ECO, before its reroute
     - -0.173
     - -
     - -0.051 (func, FF, extracted, before the ECO)
     - 0
     - 0 (router)
     - -
     - ``credits_views.rst``
   * - Edge strips blocked at placement, gate taps in the tree (run 14b)
     - ``ashlar_ipt``
     - functional ECO (TNS at global route)
     - -0.045
     - -3.1
     - -0.000 (func, FF)
     - 0
     - 0 (router)
     - -
     - ``credits_views.rst``
   * - Run 14b closed by a setup step in the closing ECO, handed off and signed off
     - ``ashlar_ipt``
     - sign-off (rtl fails, lvs wells open; flat timing fails at the host inputs, -0.109)
     - +0.001
     - 0
     - +0.005 (func, FF)
     - 0
     - 0 (router), drc passes
     - 9,913
     - ``credits_views.rst``
   * - Run 15: reset handshakes, register names kept in the top's synthesis, host budgets through the views
     - ``ashlar_port``
     - sign-off (PASS, at 3de49dc)
     - +0.078
     - 0
     - +0.010 (func, FF)
     - 0
     - 0 (router), drc passes
     - 3,285
     - ``reset_rebuild.rst``
   * - Run 15 at the top
     - ``ashlar_ipt``
     - sign-off (setup fails by 6.6 ps at SS, lvs wells open; rtl passes; flat mclk skew 112.9 ps)
     - -0.007
     - -0.010
     - +0.005 (func, FF)
     - 0
     - 0 (router), drc passes
     - 9,854
     - ``reset_rebuild.rst``
   * - Run 16, partition at aa9257e
     - ``ashlar_port``
     - sign-off (SIGNOFF PASS, 26 checks)
     - +0.064
     - 0
     - +0.010 (func, FF)
     - 0
     - 0 (router), drc passes
     - 3,231
     - ``close_swaps.rst``
   * - Run 16 at the top, threshold swaps in the closing ECO
     - ``ashlar_ipt``
     - sign-off (every check passes but lvs wells, the tool row; flat mclk skew 85.9 ps)
     - +0.003
     - 0
     - +0.005 (func, FF)
     - 0
     - 0 (router), drc passes
     - 9,853
     - ``close_swaps.rst``
   * - Run 17, ``make signoff`` from an empty build at 253a150, resumed from the top's closing ECO
     - ``ashlar_port``, ``ashlar_ipt``
     - partition sign-off (SIGNOFF PASS, byte for byte run 16); top sign-off (every check passes but lvs wells, the tool row; flat mclk skew 85.4 ps)
     - +0.002
     - 0
     - +0.005 (func, FF)
     - 0
     - 0 (router), drc passes
     - 9,853
     - ``make_signoff.rst``

The layout pictures: ``ashlar_port_place.png`` and ``ashlar_port_route.png`` (the partition placed and routed,
runs 16 and 17 alike), ``ashlar_ipt_place.png`` (the top placed, with the strips between the partitions and the
die edge blocked, runs 16 and 17 alike) and ``ashlar_ipt_route.png`` (the final top of run 17, after its closing
ECO).
``ashlar_ipt_congestion.png`` is the global-routing congestion of the top's clock-tree database of
``top_channels.rst``. ``signoff.csv`` holds the figures of the recorded sign-off runs, both of run 17, and is
written by ``signoff run --record``.
