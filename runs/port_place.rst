Partition placement at 1.0 GHz
==============================

Run: ``make port-place port-timing`` with ``VICTIM_ENTRIES`` at 48. Each timing report is read in
its own session with SS, TT and FF loaded, placement parasitics and ideal clocks.

scan_en in the flow's constraints
---------------------------------

The first placement run reported ``[INFO GPL-0106] Timing-driven: worst slack -6.3772637e-10`` and
``repair_timing`` started at -657 ps on ``u_victim_cache.g_entry[25].attr[1]/SE``. It ended with
489 violating endpoints, all on scan-enable pins. The flow's SDC leaves ``scan_en`` free, so that
edges pass the clock gates, but it timed the pin as a core input, 500 ps into a 1 ns cycle across
4,545 pins. In both sign-off modes ``scan_en`` is held by case analysis, and it switches only
under the 10 ns scan clock. The flow's variant now gives it the shift budget (2.0 ns input delay,
a setup multicycle of 10 and hold of 9). The same run showed port buffering choosing
``HB3xp67_ASAP7_75t_L``, so the HB cells now stay in the don't-use list until hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Violating endpoints after repair
     - 489
     - 0
   * - Worst slack at SS
     - -657 ps
     - +91 ps

Result
------

::

    stage place
    cells 16092, flops 4481, cell area 3024.1 um2, core 5927.6 um2, utilization 51.5%
    SLVT 16.0% of cells, HB delay cells 0.0 um2

The core is 65.34 x 90.72 um, sized for 58% after the clock tree and hold repair. The four chains
hold 1,120, 1,120, 1,120 and 1,121 flops, and chain 0 passes from ``pclk`` to ``mclk`` through one
lockup latch.

Setup at SS in ns, with 30 ps uncertainty and 5% derates. TNS is 0 in every group.

.. list-table::
   :header-rows: 1

   * - Group
     - ``func``
     - ``shift``
     - Worst ``func`` path
   * - host_in
     - 0.095
     - 7.545
     - ``host_req_valid`` to ``u_ingress_fifo.wr_ready``
   * - host_out
     - 0.321
     - 7.771
     - ``u_egress_fifo.rd_valid`` to ``host_rsp_valid``
   * - core_in
     - 0.091
     - 7.591
     - ``port_id[2]`` to ``u_lookup.stage1_hash[22]``
   * - core_out
     - 0.283
     - 7.783
     - ``u_lookup.lkp_id[1]`` to ``lkp_id[1]``
   * - scan_out
     - 0.251
     - 7.751
     - ``u_egress_fifo.memory[6][22]`` to ``scan_out[3]``
   * - mclk
     - 0.249
     - 9.249
     - ``u_lookup.clear_valid`` to ``u_lookup.read_select[39]``
   * - pclk
     - 0.385
     - 4.903
     - ``u_egress_fifo.rd_binary[0]`` to ``u_egress_fifo.rd_data[17]``

The worst register path is the victim read select: ``clear_valid`` fans out to 30 loads ahead of
the 48-way compare. The worst path of all starts at the ``port_id`` strap, which is budgeted at
500 ps into the cycle. No RTL change was needed for timing.

Early sign-off on the placed database passed every group it runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 4 s
    PASS  exceptions   3 of 3 items passed, 49 s
    PASS  constrained  19 of 19 items passed, 49 s
            note: timed by set_max_delay alone, with no port budget: host_rst_n
    PASS  sdc          21 of 21 items passed, 49 s
    SIGNOFF PARTIAL ashlar_port (not signed off): 5 passed

The floorplan part of the targets script passed six of six items. A copy with one host pin moved
to the south edge and one scan input cut gave two failures and exit status 1::

    FAIL targets.ashlar_port.pin_sides 1 of 208 pins on the wrong edge host_req_valid:S
    FAIL targets.ashlar_port.scan_chains 4 chains of 812/1120/1120/1121 flops, spread 27.6% (at most 10%)

Not judged here
---------------

Clocks are ideal and hold is not repaired. Two ``core_in`` endpoints read -0.000 ns of hold at FF.
With ``scan_en`` held at 1 in ``shift``, OpenSTA passes no clock through the gates, so the shift
report covers 1,468 ``mclk`` endpoints against 8,197 in ``func``. The gated flops are left to the
whole sign-off run.

From a clean copy with an empty build folder, ``make port-place`` took 6 min 20 s at four threads
(synthesis 68 s, floorplan 37 s, power grid 59 s, placement 216 s). A second call ran no stage,
a ``touch`` of two inputs ran none, and a comment added to ``flow/scripts/place.tcl`` reran only
placement.
