Run 17: the top's insertion tables under make, and make signoff from an empty build
===================================================================================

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
