Run 17: the top's insertion tables under make, and make signoff from an empty build and resumed
===============================================================================================

The top's functional SDC adds, to the host-link budgets of a partition that is read as a timing view,
the partition's mean ``pclk`` insertion, from a table written beside each Liberty view
(``ashlar_port_CORNER_insertion.tcl``). Since 253a150 it takes that table from the folder of the Liberty
file that the run read (the library's ``filename`` property), and reads no environment variable.

The SDC read with the Makefile's environment
--------------------------------------------

The Makefile exports ``PORT_VIEWS`` as ``build/ashlar_port``, the folder of the views written at the
partition's placement, which the top's synthesis and placement read. A sign-off run started by
``make`` inherits it, while sign-off reads the final views from ``build/ashlar_port/views``. The SDC of
799f23e took its table folder from that variable. Read under it, with the clocks propagated, it stops
on the missing ``build/ashlar_port/ashlar_port_SS_insertion.tcl``.

Both SDCs were read in OpenROAD on this run's ``cts_shift.odb`` (the top after its clock tree), with
the partition's final views from ``build/ashlar_port/views`` at SS and ``PORT_VIEWS`` set to
``build/ashlar_port``, as a sign-off run under ``make`` reads them:

.. list-table::
   :header-rows: 1

   * - SDC
     - Result
   * - 799f23e
     - ``couldn't read file "build/ashlar_port/ashlar_port_SS_insertion.tcl": no such file or
       directory``
   * - 253a150
     - read; 88.5 ps of insertion behind ``u_port0/pclk`` and ``u_port7/pclk``, from the final view's
       table; ``host0_req_valid`` into ``u_port0`` +59.9 ps and ``host0_rsp_valid`` +186.5 ps of slack
       at placement-stage wires

``make sdc-insertion``, part of ``make ci``, holds the lookup to a one-cell view with a decoy table in
the folder that ``PORT_VIEWS`` names (``tests/sdc/partition_insertion.tcl``). It passes on the SDC of
253a150 and misses all five of its items on that of 799f23e.

make signoff from an empty build
--------------------------------

``make signoff`` ran in the project's folder on commit 253a150, with ``build`` pointing at an empty
folder, from 20:56 on 2026-12-27, with the default thread counts and nothing else beside it but two
runs of ``.ci/run`` (the second on c8796c7, which adds ``make sdc-insertion``; both passed) and the
two OpenROAD readings above.

- The partition reached its hand-off views at 22:11 (4 threads, 75 minutes). Its synthesized
  netlist, databases from floorplan to routing, final DEF and SS view are byte for byte those of
  run 16 (``runs/build_digest.txt``). Its sign-off ended ``SIGNOFF PASS ashlar_port: 26 passed``, the
  lock check included, with the figures of run 16 (``runs/signoff.csv`` unchanged): setup +64.4 ps at
  SS, hold +9.8 ps at FF, 3.62 mW.
- The top's synthesized netlist, floorplan, power grid, placement and the clock-tree stages up to
  ``cts_hold.odb`` are byte for byte run 16's. The shift-mode hold repair that ends the clock-tree
  stage (1,320 hold buffers, worst shift hold +7.9 ps after it) gave another ``cts.odb``, so the
  build parts from run 16 there. Routing took 60 minutes with no router violation.
- The functional ECO read setup -59.1 ps and hold -47.7 ps on the extracted wires before its repair
  (run 16: -59.0 and -47.7 ps). In 94 minutes it added 1,630 cells, resized 1,630, rerouted every
  signal net with no router violation, and ended at setup -16.7 ps and hold +5.1 ps (run 16: -28.4
  and -1.1 ps).
- The run was stopped at 02:06, 5.2 hours after its start, one minute into the closing ECO's setup
  step, so that the repository could land in time. The top's closing ECO, final stages, hand-off
  views, own checks and sign-off did not run.

The top's sign-off under ``make signoff``, with the checks that stopped on the missing table
(crossings, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, power and
ir), has not been run at 253a150 or later. What stands for it is the reading of both SDCs above, in
the same environment, on this build's clock-tree database, and ``make sdc-insertion``. Runs 12 and 13
ran ``make signoff`` to its end in 5.5 and 5.2 hours. This one had reached the closing ECO after
5.2 hours (the top's placement took 31 minutes beside the partition's sign-off, routing 60 and the
functional ECO 94), and the closing ECO, the final stages and the top's sign-off (63 minutes in
run 16) remained.

make signoff resumed on run 17's build
--------------------------------------

``make signoff`` was started again in the project's folder on 2026-12-28 at 03:48, on run 17's build,
with the flow files of 253a150 (the later commits change the Makefile's test targets, the tests and the
documents only). It began the top's synthesis anew and was stopped a minute later: the wildcard that
named the partition's placement views among the top's synthesis inputs had been expanded before a build
from empty wrote them, so run 17's stamps listed the LEF alone and a second ``make`` found the views and
stamped them. 1cbfc91 names the views in full, so that a build from empty and a resumed build stamp the
same inputs. The interrupted make had rewritten four stamps; their run 17 content was rebuilt from the
stamps that hash them (``cts.sha`` holds the hash of ``place.sha``, and it matched), their dates set back,
and ``make signoff TOP_PORT_VIEWS=build/ashlar_port/ashlar_port.lef`` started at 03:51, with the LEF alone
as run 17's stamps had it. Every stage up to the functional ECO stood, and make went on from the closing
ECO's setup step, with the default thread counts and nothing else beside it but the readings below and one
run of ``.ci/run`` (on 7022321; it passed).

- The partition's sign-off ran again and ended ``SIGNOFF PASS ashlar_port: 26 passed``, with the figures of
  runs 16 and 17 (``runs/signoff.csv`` unchanged for it).
- Closing ECO at the top (log lines ``close:`` and ``touch:``): setup repair on the extracted wires from
  -16.7 to +14.9 ps on placement estimates (39 minutes with its reroute); skew moves -9.2 to -8.6 ps; the
  balance step put the flat ``mclk`` window at 415.7 to 501.1 ps (85.4 ps) with 12 threshold swaps; shift
  hold -4.0 to +10.0 ps; functional hold -20.5 to +5.0 ps with 155 cells; 581 nets rerouted in 34 minutes
  with no router violation, setup -6.6 ps and hold -0.4 ps on the extracted wires. The touch-up repaired hold
  to +5.1 ps (15 cells, 65 nets rerouted, no violation) and swapped 17 cells to SLVT, ending at setup
  +2.0 ps and hold +5.1 ps.
- The final top holds 70,153 cells of its own in 9,853.2 um2, 27.8% of its rows, SLVT 15.4% of cells.

Hold through the partition pins, views against flat timing
----------------------------------------------------------

``make checks`` in this run ran ``make boundary-spread`` (7022321) on the final
databases: flat timing of both levels writes the worst slack through every partition pin
(``boundary_pins.rpt``), ``scripts/view_boundary.tcl`` writes the same for the top read through the
partition's views, as sign-off reads it, and ``scripts/boundary_spread.py`` compares them. Over the 784
inputs and 568 outputs of the eight partitions with a hold path (flat minus views, negative where flat
timing reads less slack):

.. list-table::
   :header-rows: 1

   * - Reading
     - SS
     - FF
   * - Into a partition, least
     - -79.5 ps at ``u_port7/inv_hash[2]`` (slew 646 ps at the pin); 422 pins read worse flat
     - -37.8 ps at ``u_port7/inv_hash[3]`` (slew 618 ps); 419 pins
   * - Into a partition, inputs with at most 80 ps of slew
     - 479 pins, least -0.3 ps; 305 pins at a larger slew
     - 577 pins, least -0.3 ps; 207 pins at a larger slew
   * - Worst input, flat against views
     - 122.1 / 122.2 ps at ``u_port1/lrsp_writable``
     - 40.4 / 40.4 ps at ``u_port7/lrsp_block[3]``
   * - Out of a partition, least
     - -3.2 ps at ``u_port4/scan_out[1]``; 27 pins
     - -1.7 ps at ``u_port4/scan_out[1]``; 8 pins

The means over all inputs (+25.7 ps at SS, +17.1 ps at FF) are flat timing's gain on the host links,
whose hold budgets the views count from the partition's ``pclk`` pin.

The spread into the partitions lies at the inputs whose slew exceeds the views' check tables, which
index the data pin's slew at 0, 20, 40 and 80 ps: OpenSTA extrapolates there from the last two columns.
On run 17's functional-ECO database, ``u_port1/core_ready`` at SS read 439.1 ps through the view and
398.1 ps flat. Its top-level net reaches the partition with 372 ps of slew. The view's hold check there,
extrapolated, is 3.2 ps; flat timing has 199.6 ps of clock from the pin to ``core_ready_held``, 162.9 ps of
data from the pin to its D pin and 7.9 ps of library hold, which make 44.6 ps, 41 ps more. Inside the
tables the model itself agrees with the partition: a plain ``write_timing_model`` of the partition alone at
SS, at 20 ps of slew and without derates, put each of its 202 hold checks 8.0 ps, the clock uncertainty
that the top adds again, below the hold that a timing session of the same partition reads at that input.

The top's sign-off under make
-----------------------------

``signoff run signoff/ashlar_ipt.toml -j 6 --record`` ran under ``make signoff`` from 07:08, with
``PORT_VIEWS`` exported as ``build/ashlar_port``, beside ``make xcheck checks``, and ended at 09:20:
``SIGNOFF OPEN ashlar_ipt (not signed off): 28 passed; open: lvs``, and make exited 0. Every item that had
stopped on the missing insertion table passes: crossings, parasitics, slack (36 items), clocks, electrical,
sdc (30), constrained, exceptions, corners, power and ir. Setup +2.0 ps at SS, hold +5.1 ps at FF, 134.9 mW,
IR drop 1.53%; drc passes on 278 windows, and lvs wells reports the 1,344 partition n-wells of its
``tool:`` row, unchanged with signoff 1.6d. ``runs/signoff.csv`` holds these figures. ``make checks`` passed:
flat timing met in both modes at every corner (func setup +2.0 / +99.0 / +137.1 ps, hold +18.5 / +11.5 /
+3.1 ps at SS / TT / FF), all 40 chains shift, and both levels' targets pass. The resumed make took
5.5 hours (03:51 to 09:20).
