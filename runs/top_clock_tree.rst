Top-level clock tree trials
===========================

Runs: ``flow/ashlar_ipt/cts.tcl`` and short scripts of the same commands on placed top databases,
at SS alone, 2 to 4 threads each. None of these databases was carried on. They decided the tree
settings, the SRAM and partition clock hookup, and which flops of the top get clock gates.

Partition views from placement
------------------------------

The first trial read the partition views written at the partition's placement. There the
partition's ``mclk`` pin drives every flop of the partition directly, and its Liberty view gives the
pin 549 fF. The tree builder put four partitions on one macro-tree net of 1,120 fF (7.3 ns slew),
then balanced the register tree against it with 119 delay buffers in series::

     2 1120.4   71.1   54.9  285.7 ^ wire31026/Y (BUFx24_ASAP7_75t_SL)
              7334.5 2213.6 2499.3 ^ u_port7/mclk (ashlar_port)

The tree therefore needs the partition's views written after its clock tree (12 fF on ``mclk``),
and ``flow/ashlar_ipt/finish.mk`` reads the final views from the clock tree on. Synthesis and
placement read the placement views, whose abstract is the same file as the final one (compared
with ``diff``).

Register tree depth
-------------------

With post-tree views, the top's register tree (no clock gates, 9,607 sinks) reached its
registers at SS between 543 and 627 ps (median 574 ps), and the partition pins at 331 to 387 ps.
The tree builder's H-tree is binary, so 480 leaf clusters make nine levels of about 35 ps each.
Nine variants changed little:

.. list-table::
   :header-rows: 1

   * - Variant
     - Mean (ps)
     - Max (ps)
   * - clusters of 20 in 30 um, BUFx4 to BUFx12f
     - 547
     - 598
   * - clusters of 30 in 50 um
     - 551
     - 607
   * - clusters of 40 in 60 um
     - 538
     - 576
   * - ``-distance_between_buffers 100``
     - 554
     - 613
   * - ``-distance_between_buffers 150``, branching 150
     - 548
     - 605
   * - BUFx12f, BUFx16f and BUFx24
     - 545
     - 612
   * - two clustering levels, clusters of 30
     - 545
     - 612
   * - two clustering levels, clusters of 40
     - 542
     - 597
   * - three clustering levels, clusters of 20
     - 538
     - 608

About 200 ps of every path lies ahead of the tree: the port's driving cell (58 to 66 ps), the
port buffer (27 to 30 ps), the clock mux (72 ps as AO21x2, 84 to 101 ps as the AO21x1 that
synthesis picks) and two root buffers. The stage now upsizes the muxes and takes clusters of 40
in 60 um on BUFx12f to BUFx24.

Clock gates
-----------

Gating every enabled group of flops (182 gates, 6,967 flops) took the top from 55,338 to 40,945
cells at synthesis, but after the tree the mean register arrival rose to 676 ps, and 3,333
endpoints failed setup by up to 209 ps, the worst at the gates' enable pins. A gate's clock pin
is reached about 140 ps ahead of its flops, which sit behind the gate and a subtree of two
buffers, and the enable loses that time. Without buffers below the gates the arrival fell to
445 to 574 ps, but the clock slew at the flops reached 356 ps (limit 60 ps at TT).

The enable slack of each gate at placement, with ideal clocks, decided where gates stay:

.. list-table::
   :header-rows: 1

   * - Flops behind the gates
     - Gates
     - Enable slack at placement (ps)
   * - inverted banks' probe queues
     - 64
     - 23 to about 150
   * - skid registers of both bank kinds
     - 48
     - under 150
   * - per-port input queues
     - 32
     - under 150
   * - anchor banks' probe queues
     - 32
     - 149 to 237
   * - update engine and command synchronizer
     - 6
     - 496 to 757

Only the last two rows keep gates (``CLOCK_GATE_FLOPS`` in ``flow/ashlar_ipt/config.mk``):
36 gates on 1,211 flops, checked in a Yosys session on the same netlist. The top's own count
stays above the specification's estimate of 18,000 cells.

The balancing of ``fclk`` against ``mclk`` worked in the gated trial: 20 BUFx4 at the root of
``fclk`` brought its mean arrival to 667.6 ps against 676.4 ps.

Clock tree stage on the current netlist
---------------------------------------

Run: ``make ipt-place FLOW_CORES=6``, then the clock tree stage of ``flow/ashlar_ipt/cts.tcl`` on 8
threads with the partition's final views, run through ``flow/scripts/run_stage.sh``
with the environment that ``flow/ashlar_ipt/finish.mk`` sets (a make call would have rebuilt the partition, whose stage
scripts had just changed). Synthesis gave 52,868 cells with 36 clock gates, and placement 59,089
cells with setup at SS of -75 ps (crossbar hop -65 ps, anchor address -64 ps, 4,736 mclk
endpoints failing, TNS -131.7 ns), with ideal clocks.

The tree gave a mean register arrival of 698 ps for ``mclk`` and, with 21 buffers at its root,
696 ps for ``fclk``. At SS after the constraints were read again::

  Clock mclk
   385.19         network latency u_port6/mclk
           804.92 network latency u_core.g_inverted[0].u_bank.u_sram.u_macro/clk
  Clock fclk
   594.18         network latency u_ahb_slave.command_key[14]$_SDFF_PN0_/CLK
           703.25 network latency u_command_sync.request_toggle$_SDFFE_PN0P_/CLK

The partitions' pins are reached at 385 to 430 ps, so their flops follow at about 560 to 660 ps.
The SRAM clock pins hang on leaf buffers up to 30 um away and are reached up to 100 ps after the
leaf's registers.

Setup then failed at 7,234 endpoints, by up to 263 ps at the anchor queues' gate enables. A
first run with unbounded repair stood at its first row for over five minutes, and a bounded one
(``-repair_tns 0 -max_passes 20``) had reached -173 ps after 20 passes when it was stopped. The
stage now leaves setup unrepaired at this level. Hold repair then found 4,399 endpoints failing by
up to 147 ps at every corner, the worst at the inverted banks' SRAM data pins, and had not left its
first row after ten minutes, when the run was stopped. No clock tree database was written.

The top's timing is therefore not closed at the clock tree, and it was not routed.

Not judged here
---------------

These trials ran at SS only, without the partitions' current views in every corner and without
routing. Flat insertion and skew across both levels are measured by ``scripts/flat_timing.tcl`` on
the final databases.
