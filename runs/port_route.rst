Partition clock tree, routing and first sign-off
================================================

Runs: ``flow/scripts/cts.tcl``, ``route.tcl``, ``eco.tcl`` and ``finish.tcl`` at four threads, on the
placed partition of ``port_place.rst``, each stage started by hand with ``openroad -no_init -exit``
in a trial build folder. The ``make`` targets of ``flow/finish.mk`` were only checked with a dry run.

Clock tree
----------

The first tree used the clock gates as synthesis mapped them (``ICGx1_ASAP7_75t_R``)::

     187.68  257.05 latency   69.36 skew      (mclk, SS)
      92.96  114.87 latency   21.91 skew      (pclk, SS)
    [INFO RSZ-0032] Inserted 1425 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree builder takes the 80 gates as sinks of a tree of their own and balances it against the
register tree. Each ICGx1 drove 41 to 48 flops unbuffered, so the gated registers came last. Hold
repair also stopped at the resizer's instance limit, which counts instances, not area. The gates
are now swapped to ``ICGx4_ASAP7_75t_L`` before the tree, so the builder buffers below each gate,
and the instance limit is 20%. The 8% area budget is read from the stage's report instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - ICGx1
     - ICGx4
   * - mclk insertion at SS (ps)
     - 188 to 257
     - 175 to 238
   * - mclk skew at SS / TT / FF (ps)
     - 69 / 49 / -
     - 63 / 46 / 36
   * - Hold after repair (ps)
     - -5.9, stopped
     - +7 at FF
   * - Hold buffers
     - 1,425, stopped
     - 1,892

Routing
-------

The first detailed route stopped on ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``. The
second routed clean in 36 minutes and then lost its result at fill
(``[ERROR DPL-0050] No fillers found for SLVTN``), because only RVT fillers were listed and the
database was written after fill. Fillers of all three threshold flavors are now listed, and the
routed database is saved before fill.

The third run took 32.8 minutes. Global routing had no overflow (M2 40%, M3 53%, M4 15%, M5 14% of
capacity), and detailed routing went from 5,926 markers to 0 in five iterations. The antenna check
found nothing, which it cannot do otherwise, because the ASAP7 LEF has no antenna rules.

ECO stage
---------

The scripted ECO read the routed database, added 100 hold buffers against a 10 ps margin and
rerouted their 200 nets. Detailed routing then printed about 1,000 lines of
``Error: checkConnectivity break``, on nets the patch had not touched as well, and crashed with a
segmentation fault after 14.6 minutes. The cause is not found. Because no endpoint fails on the
routed database, the final database is the routed one, and the ECO stage is open.

Result
------

The routed partition has 18,770 cells (3,314 um2, 56.4% utilization, 13.8% SLVT). Hold buffers
take 144.6 um2, 4.4% of the cell area against 8%. Sign-off's own extraction and timing gave these
worst slacks, with TNS 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +78.9
     - +27.1
   * - func
     - TT
     - +206
     - +14.8
   * - func
     - FF
     - +268
     - +4.7
   * - shift
     - SS
     - +4,878
     - +5.6
   * - shift
     - TT
     - +4,909
     - +5.9
   * - shift
     - FF
     - +4,925
     - +2.9

Insertion with extracted wires is 172 to 237 ps for ``mclk`` (skew 65 ps at SS, 47 at TT, 39 at
FF) and 84 to 106 ps for ``pclk`` (skew 22 ps at SS). The ``mclk`` skew lies between gated
branches (victim-cache registers latest, tracker registers earliest), and it leaves only about
35 ps of the flat 100 ps for the top's tree. It is not fixed.

The first whole sign-off run on this database passed lock, placement, size (15,158 of 52,000
cells), structure, design, equiv (with ``scan_en`` at 0), lvs, grid, electrical, parasitics,
corners and slack (30 of 30). It failed crossings on one item::

    fail other/host_rst_n: host_rst_n: matches no crossing that an earlier entry has not taken
    note: mode shift only shifts scan chains, and was not searched

The ``shift`` entry for the reset pin matched nothing, because shift mode is not searched for
crossings. The entry is removed at both levels. The run was stopped before drc, routing, clocks
and the later checks had finished. The DRC deck's raw output already showed markers (for example
``V4.M5.AUX.2`` 468 times and ``M4.S.5`` 272 times), which are not yet sorted into those of a stock
block and the rest.

Not done here: Liberty views at TT and FF, the netlist without fill cells, and the ECO.

Second whole sign-off run
-------------------------

A second whole run on the same routed database, with the crossing entry removed, passed 22 checks:
lock, placement, size, structure, design, equiv, grid, lvs, routing, crossings, electrical,
parasitics, slack, corners, constrained, clocks, exceptions, sdc, power, ir, coverage and drc
(3 of 3). It failed these:

* gatesim, 0 of 18. Every run stops on an assertion of ``ashlar_inverted_bank.sv`` at the first
  clock edges, while the reset synchronizer still holds its random start value.
* rtl, ``2495 of 4521 registers' next states differ from the RTL``, because the routed netlist was
  built before the RTL fixes of ``bench_design_faults.rst``.
* bench, on pending rows that those fixes had made stale, and record, because no whole run has been
  recorded yet. Mutants were 24 of 30 and 12 of 20, as in CI.

The partition must be rebuilt from the current RTL before these figures stand for it.
