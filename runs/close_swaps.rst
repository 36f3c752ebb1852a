Run 16: both levels at aa9257e, threshold swaps in the top's closing ECO
========================================================================

Both levels were laid out again at the RTL of aa9257e, the FIFO halves' acknowledgement after their
own reset, with four changes to the top's closing ECO and one new bench check. Three of the ECO
changes came from reading run 15's close logs and were tried on run 15's databases before the run
(bbba655). The fourth, a slew repair in the touch-up, came from this run's first sign-off.

Swapped cells held in place
---------------------------

The balance step of run 15 reported 22 cells resized, where it had only swapped thresholds. A dump
of every cell before and after the step showed why: ``legalize_changed`` locked only cells whose
record was unchanged, so each swapped cell was legalized again, and the placer flipped some
(``R180`` to ``MX``) and moved a padded clock buffer one row. Their nets then counted as changed, went
on placement estimates and were rerouted, among them leaf nets of the register tree such as
``clknet_5_21__leaf_mclk_selected_regs``, which the estimates read up to 40 ps late.
A cell that differs from its record only by its threshold flavour now counts as unchanged, stays
locked, and keeps its wires.

Setup won back inside the balance step
--------------------------------------

Run 15's balance step undid every swap of the late groups behind ``clkbuf_4_12_0`` and
``clkbuf_5_26__f`` (setup into them 16.3 to 9.7 ps and 6.7 to 2.3 ps, under the 12 ps margin), tried
them again for each of their late registers, and left the window at 111.1 ps. The step now swaps
data-path cells of the paths into such a group to SLVT, slowest stage first, until setup into the
group is back at its margin or its value before (at most 40 swaps a group), and undoes all of it
otherwise. A group whose swap was undone is not tried again, and groups of up to 600 registers are
taken (400 before), since the loss is now won back. Where the latest register still ends after the
window, the window's early end moves up by the difference, so the partitions' feeding buffers are
swapped to slower flavours and the partitions start later.

On run 15's skew-step database (SS, 2 threads, 610 s):

.. list-table::
   :header-rows: 1

   * - Balance step on run 15's ``close_skew.odb``
     - Run 15's step
     - This step
   * - Flat ``mclk`` window in the step's session
     - 409.4 to 520.5 ps (111.1 ps)
     - 420.8 to 515.8 ps (95.0 ps)
   * - Cells swapped, resized
     - 30, 22
     - 73, 0
   * - Nets left to reroute
     - 46
     - 6

Threshold swaps in the touch-up
-------------------------------

Run 15's closing setup step reached +15.2 ps on placement estimates and -6.4 ps once its changes
were rerouted, and no later step repaired setup on extracted wires. The touch-up now repairs hold
where it is short of 5 ps, reroutes and extracts the changed nets, and then swaps the cells of every
path short of 3 ps of setup to SLVT (``setup_swaps``), keeping a swap only if its endpoint gains
0.5 ps and hold keeps its margin. On run 15's ``close_route.odb`` (3 threads, 3,320 s, most of it
routing) it went from -6.6 ps to +7.8 ps with two swaps, ``_90277_`` (``AND3x1``, the four failing
endpoints of run 15) and ``_51633_`` (``OA211x2``), with hold +5.1 ps at FF after the reroute.

Boundary hold margin
--------------------

The closing ECO's 12 ps boundary hold margin rested on flat timing reading hold out of the
partitions worse than the views, which the stitched boundary nets of run 14b no longer show (1.1 ps
better at FF). Into the partitions flat timing read hold 5.9 ps worse on average. The margin is now
12 ps into the partitions and none out of them.

Slew repair in the touch-up
---------------------------

The first sign-off of this run's top, stopped once it had failed, failed ``electrical``: six pins over the 320 ps slew limit at SS
(``_64884_/A2`` at 329.6 ps), with almost the same figure at FF, so the wire set it. They hang on
``net23062``, a ``BUFx6f`` (SLVT) driving 18 loads 85 um away, 31.7 fF and 6.75 kOhm in sign-off's
SPEF. The functional ECO repairs slew on the placement estimates of the nets that it changes and
then reroutes every net, and this one came out long. The touch-up now runs ``repair_design
-slew_margin 5`` on the extracted wires ahead of its hold check, and reroutes and extracts what it
changed. On this run it found 4 slew violations, inserted 2 buffers and rerouted 28 nets.

Victim fills from every tracker entry
-------------------------------------

Partition mutant 30 (the last term of the tracker's ``selected_busy``, entry 15, stuck at 0)
survived run 15. It stops every victim fill from a response that entry 15 carries, which changes no
answer, and only a full tracker hands out entry 15. The ``latency`` test's read-only rounds fill every
tracker entry of every link. Each round now sends its keys again on all eight links and expects
``PROBES`` not to move (c494a5f). With the mutation made by hand in a copy of the RTL, the partition's
bench fails there (8 and 9 lookups reached the table, expected 0). In this run's partition sign-off
the mutant draw reads 29 of 30 and 16 of 20, and 30 is caught by ``test=latency``.

Partition layout and sign-off
-----------------------------

``make port-handoff FLOW_CORES=8`` rebuilt the partition from synthesis in 35 minutes (23:31 to
00:06). The ECO added 80 hold buffers and rerouted 160 nets with no router violations (setup
63.9 ps, hold -4.1 ps before and 9.8 ps after, margin 10 ps). The final partition holds 18,199
cells, 3,231.3 um2, 55.0% of its core, SLVT 14.0% of cells. Its views put the mean ``pclk`` insertion
behind the pin at 88.9 ps at SS for 40 ps of clock-pin slew.

``signoff run signoff/ashlar_port.toml -j 4 --record`` ended ``SIGNOFF PASS ashlar_port: 26 passed``
(02:00 to 03:36, beside the top's build): setup +64.4 ps at SS, hold +9.8 ps at FF, 3.62 mW on the
workload, 15,672 cells at synthesis. An earlier run of the same layout, stopped before its end,
showed that the ``rtl`` check passes at this RTL, so the pending rows ``ashlar_port:rtl`` and
``ashlar_ipt:levels`` went.

Top layout
----------

``make ipt-place`` ran beside the partition's build from its placement views, and the rest of the
top in three makes (through ``eco_repair.odb``, through ``close_route.odb``, then ``ipt-handoff``),
each stamping its inputs at its start, with every top stage on 12 threads. ``ipt-handoff`` ran a
second time after the slew repair was added, from the touch-up on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 15
   * - placement (ideal clocks), setup at SS
     - -18 ps, 30 endpoints
     - -5 ps, 1 endpoint
   * - clock tree, after its repairs
     - -53 ps at SS (504 endpoints), hold -81 ps at FF; 5,282 hold buffers
     - -44 ps (1,307 endpoints), hold -70 ps; 5,182 hold buffers
   * - global route
     - no overflow, setup -32 ps at SS, hold -40 ps at FF
     - no overflow, -41 ps, hold -44 ps
   * - detailed route
     - 0 violations, 1,013 mm of wire
     - 0 violations, 1,014 mm
   * - functional ECO on the extracted wires
     - setup -59.0 ps to -28.4 ps, hold -47.7 ps to -1.1 ps; 1,630 cells added, 1,660 resized,
       every signal net rerouted
     - -57.0 ps to -9.3 ps, hold -49.1 ps to +2.4 ps
   * - closing ECO, setup step
     - -28.4 ps to +15.0 ps on placement estimates, 101 nets rerouted; -14.8 ps extracted
     - -9.3 ps to +15.2 ps, 129 nets; -6.4 ps extracted
   * - skew step
     - -17.6 ps, hold -21.9 ps (two SRAM clock moves)
     - -5.7 ps
   * - balance step, flat ``mclk`` window in its session
     - 97.1 ps to 85.9 ps (415.9 to 501.8 ps); 23 clock cells and 9 data cells swapped, none resized
     - 122.7 ps to 111.1 ps; 22 resized
   * - shift, hold and reroute steps
     - 581 nets rerouted; setup -6.6 ps, hold +5.2 ps on the extracted wires
     - 623 nets; setup -6.6 ps, hold -1.5 ps
   * - touch-up
     - slew: 2 buffers, 28 nets rerouted, setup -6.5 ps; 17 cells swapped to SLVT, setup +3.0 ps,
       hold +5.2 ps
     - hold repair, 107 nets; setup -6.6 ps, hold +5.1 ps
   * - final
     - 70,140 cells, 9,853.4 um2, SLVT 15.3% of cells
     - 70,069 cells, 9,854.1 um2, SLVT 14.8%

The functional ECO ended 19 ps worse than run 15's, and the closing setup step's estimate was 30 ps
off its extracted result, against 22 ps in run 15. The skew step kept two delay buffers on
``g_inverted[7]``'s SRAM clock that took the design from -14.8 ps to -17.6 ps. The touch-up's 17
swaps closed what the rerouted result left. Each is a data-path ``OA211x2``, ``OA222x2`` or
buffer, most of them on paths into the anchor banks' head registers.

Top sign-off and own checks
---------------------------

``signoff run signoff/ashlar_ipt.toml -j 10 --record`` on the final databases (04:12 to 05:15, beside
the top's Liberty views and the own checks) ended ``SIGNOFF OPEN ashlar_ipt (not signed off): 28
passed; open: lvs``. Setup is +3.0 ps at SS and hold +5.2 ps at FF through the partitions' views; the
``electrical`` check, which failed the first sign-off of this layout on the six slew pins above, passes
13 of 13. rtl (7 of 7), drc, ir (1.53%), power (134.9 mW on the workload), equiv, gatesim, bench (22 of
22), levels, clocks and the constraint checks pass, and synthesis counts 53,504 cells against the bar of
54,000. Mutants read 30 of 30 and 19 of 20 in control (101 survives, as before), and coverage is 99.4%
of lines and 98.5% of branches. The lvs wells item reports the same 1,344 partition n-wells as every run
before (the ``tool:`` row), so the top is not signed off.

Flat timing's worst hold at FF (+3.1 ps) is inside the top, at ``u_ahb_slave.command_key[5]``. On the
boundary it reads +39.9 ps into the partitions and +13.9 ps out of them at FF.

The own checks on the final databases (``make -k -j 3 checks CHECK_THREADS=2``, 04:12 to 04:30, beside
the top's sign-off) all pass:

- Scan shift passes all 40 chains (1,120 to 1,121 flops per partition chain, 1,277 to 1,278 per top
  chain).
- Flat timing reads every one of the 1,527 boundary nets with both wires. Functional setup is +3.0,
  +98.5 and +136.7 ps at SS, TT and FF, hold +19.8, +11.5 and +3.1 ps. Shift mode meets setup, with
  hold +11.1, +15.4 and +8.5 ps. The ``mclk`` window is 415.9 to 501.8 ps (85.9 ps), the figure that the
  balance step's session gave, since its swaps kept every wire; ``fclk`` skew is 18.4 ps, and every
  ``pclk`` is within 151.9 ps of insertion and 20.1 ps of skew.
- The targets script passes every item at both levels: partition utilization 55.0%, hold buffers
  4.45% of cell area in 1,974 buffers, SLVT 14.0% of cells; top hold buffers 6.35% of cell area in
  8,573 buffers, SLVT 15.3% of 70,140 cells, channels 11.556 to 11.792 um.

Not done in this run: one ``make signoff`` from a clean checkout; the build was made in the steps
given above.
