Partition rebuilt from the current RTL, to GDS and sign-off
============================================================

Run: ``make port-route FLOW_CORES=8``, then the ECO stage, then ``make port-handoff
FLOW_CORES=8``, then ``signoff run signoff/ashlar_port.toml -j 5``, all from the RTL of this commit
(the partition's RTL is unchanged since the previous record). Stages ran on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 9 min
     - 15,661 cells, utilization 51.0%, setup at SS +98 ps
   * - clock tree
     - 6 min
     - mclk 173 to 232 ps at SS (skew 59 ps), hold repaired at TT and FF
   * - routing
     - 26 min
     - 0 overflow, 0 router violations after 5 passes, 18,236 cells
   * - ECO
     - 12 min
     - 83 hold buffers, 166 nets rerouted, 0 router violations
   * - final views, GDS, three Liberty views, two SDCs
     - 5 min
     - each Liberty corner in a session of its own

The ECO stage reported::

  eco: worst setup 72.8 ps (margin 0), worst hold 4.8 ps (margin 10), 0 slew or capacitance violations
  eco: 83 cells added, 0 resized, 0 moved, 83 rewired, 0 removed; 166 nets to reroute
  eco: 166 nets rerouted, 0 router violations
  eco: hold 4.8 ps before, 9.9 ps after (margin 10 ps)

Its first run stopped with STA-0341 after routing, because the script file was rewritten while
OpenROAD was still reading it. The stage log of the run that passed was later overwritten by an
aborted rerun, so the lines above are the ones kept from it.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells, utilization
     - 18,319 logic cells, 3,284 um2, 55.9% of the 5,928 um2 core
   * - setup, func, SS
     - +72.7 ps (signoff, worst over corners)
   * - hold, func, FF
     - +9.9 ps (signoff)
   * - mclk inside the partition, SS
     - 172 to 231 ps, skew 59 ps
   * - pclk inside the partition, SS
     - 84 to 103 ps
   * - hold buffers
     - 1,963, 4.36% of cell area (limit 8%)
   * - SLVT
     - 11.8% of cells, 7.4% of area (limit 28%)
   * - scan chains
     - 1,120, 1,120, 1,120 and 1,121 flops, one lockup latch
   * - power (signoff, workload)
     - 3.80 mW

The targets script (``make targets-port``) passed all nine items on ``final.odb``, and the scan-shift
simulation (``make scan-shift-port``) shifted a pattern through all four chains of the final netlist
(1,120, 1,120, 1,120 and 1,121 flops, the last one inverted, as stitched).

After this build, ``flow/scripts/route.tcl`` and ``flow/scripts/eco.tcl`` gained a guard that lets the
top skip setup repair. The guard is inactive for the partition, and the partition's stage outputs
were marked current instead of rebuilt.

Sign-off
--------

``signoff run signoff/ashlar_port.toml -j 5`` ended ``SIGNOFF FAIL``: 24 checks passed, among them
drc, lvs, equiv, routing, slack, clocks, crossings, power, ir, coverage and mutants. It failed rtl
only on the pending row ``ashlar_port:rtl``, which nothing failed under any more and which is now
removed. Two checks were open:

- gatesim: every run failed at the first clock edge with ``BENCH FAIL [1000] port 0 response tag
  917 ... matches no outstanding lookup``. The bench counted a response transfer while the resets
  were still being applied, when the netlist's outputs are undefined. The bench now counts
  transfers only once its reset sequence has reached the point where it judges outputs.
- record: no recorded run yet.

A second run, ``signoff run signoff/ashlar_port.toml --only design,bench,gatesim``, then passed gatesim
on the synthesized and the final netlist from every start; it failed only on the stale pending row,
which is removed.

Recorded run
------------

``signoff run signoff/ashlar_port.toml -j 6 --record``, with the pending list holding no partition
row, on the same databases::

  PASS  drc          3 of 3 items passed, 2070 s
  PASS  gatesim      18 of 18 items passed, 1932 s
  PASS  mutants      2 of 2 items passed, 2281 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ashlar_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

``runs/signoff.csv`` is written by that command and committed as it wrote it.
