Top level: closing ECO by clock skew
====================================

Run 10 is run 9 of ``top_grid_eco.rst`` up to the functional ECO, whose database is kept as
``eco_repair.odb``, followed by a closing ECO (``flow/ashlar_ipt/eco_close.tcl``, with
``eco_skew.tcl``, ``eco_common.tcl`` and ``close_settings.tcl``) and a hold touch-up
(``eco_touch.tcl``). The netlist, placement, clock tree and routing are run 9's. Run 9's
functional ECO database was renamed rather than rebuilt, which is what the new recipe does to it.

Cause
-----

After run 9's ECO, sign-off read setup -30.5 ps at SS on 8 endpoints. Seven were enables of the
anchor queues' clock gates and one was anchor bank 7's SRAM address pin ``addr_in[6]``. Each path
crosses the die (``_92280_`` at x = 50 um to the gate at x = 218 um, or anchor bank 7's queue
count at y = 404 um down to y = 298 um and back), every cell on it was SLVT already, and the
ECO's setup repair, which sizes and swaps thresholds only, stopped there. The gates were clocked
early: ``_92242_`` at 337 ps against 387 to 516 ps at the registers, because each gate was hung
on a level-2 or level-3 net of the register tree, ahead of its own subtree.

The gates' registers had time to give. Timed on sign-off's parasitics of run 9 (own OpenROAD
session with sign-off's libraries, SPEF and SDC, which reproduced sign-off's -30.5 ps):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Their clock (ps)
     - Setup from them
     - Setup into them
     - Hold into them (SS)
   * - ``_92242_``, ``_92243_``, ``_92241_``, ``_92244_`` (anchor bank 4)
     - 33 each
     - 469 to 483
     - 528 to 566 ps
     - 87 to 96 ps
     - 20 to 27 ps
   * - ``_92225_``, ``_92227_``, ``_92226_`` (anchor bank 7)
     - 33 to 34
     - 442 to 451
     - 60, 533, 529 ps
     - 69 to 74 ps
     - 38 to 43 ps

The latest register of the top was at 515.8 ps (flat, without derates), so the gates could come
30 to 70 ps later without a register passing it.

Fix
---

The closing ECO has four steps, each an OpenROAD session at SS and FF.

- ``shift`` extracts the repaired database and repeats the shift-mode hold repair. It read
  ``ahb_haddr[2]`` at -12.2 ps (the figure of run 9's final timing) and added 41 delay cells.
- ``skew`` takes each endpoint below 12 ps at SS whose cell has a clock buffer of its own. It
  feeds that buffer from a later net of the register tree near it, or puts delay buffers
  (``BUFx4f``, about 18 ps each) in front of it. A move is kept only if the endpoint gains, the
  paths that the gate's registers or the SRAM launch keep the margin, no gated register passes
  the latest register, and an SRAM's pins keep at least -25 ps of hold for the repair.
- ``hold`` repairs hold at SS and FF to 5 ps, with 12 ps more on the paths into and out of the
  partitions (below).
- ``route`` destroys the wires of the changed nets, reroutes them and refills.

Moves kept in the skew step (setup at SS on extracted wires for unchanged nets and placement
estimates for changed ones):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before
     - Move
     - After
   * - ``_92242_``, ``_92243_``, ``_92241_``, ``_92244_``
     - -30.5, -26.7, -21.8, -17.5 ps
     - fed from ``clknet_4_11_0`` instead of ``clknet_3_7_0``, then one delay buffer each on
       the first three
     - 10.9, 18.8, 20.7, 24.1 ps
   * - ``_92225_``, ``_92227_``
     - -25.0, -18.4 ps
     - two delay buffers each (no later net within 60 um)
     - 11.1, 14.6 ps
   * - anchor bank 7 SRAM ``addr_in[6]``
     - -17.5 ps
     - two delay buffers
     - 12.5 ps
   * - anchor bank 5 SRAM ``addr_in[0]``, gates ``_92226_``, ``_92255_``, ``_92253_``,
       ``_92233_``, ``_92231_``
     - -2.6 to 5.1 ps
     - one delay buffer each
     - 16.1 to 31.1 ps

The step added 15 delay buffers and moved 12 buffers. Setup then read +2.0 ps on the step's own
estimates, the worst endpoints being register paths without a knob, and hold -38.7 ps, which the
hold step repaired with 257 buffers.

Boundary hold margin
--------------------

Flat timing of run 9 read a path out of partition 1 at FF (``lkp_hash[28]`` to
``g_port[1].arrival[28]``) at -7.7 ps, where sign-off read +3.9 ps on the partition's view.
The hold and touch-up steps therefore give the boundary paths a min-delay exception of 12 ps in
their own session only. Measured on the worst path, it lowers the hold slack by exactly 12 ps
(11.0 to -1.0 ps out of the partitions, 52.1 to 40.1 ps into them).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, extracted wires)
     - Run 9 after its ECO
     - Run 10 after the route step
   * - setup at SS
     - -30.5 ps, 8 endpoints
     - +0.6 ps (crossbar hop)
   * - hold at FF
     - +2.1 ps
     - -2.3 ps, 5 mclk endpoints (TNS -8 ps)

The route step rerouted 690 nets in 1,946 s with no router violation. Placement estimates on the
changed nets had left 5 endpoints 2.3 ps short of hold at FF, so a touch-up step
(``eco_touch.tcl``) extracts the rerouted database, repairs hold to 5 ps on those wires and
reroutes again. It found 20 endpoints and added 20 hold buffers.

Net names
---------

A first sign-off run on this database (stopped after its fast checks) failed parasitics: 14 of
69,585 loaded nets had no parasitics at any corner, and gate-level simulation and IR stopped in
Yosys (``Cannot add cell _92225__clock_buffer_delay_0 because a signal with the same name was
already created``). The skew step names each delay buffer and its output net alike, so the
written netlist held a wire and a cell of one name. All 15 such nets had wires; only their names
clashed. A stage after the touch-up (``eco_names.tcl``) renames every net that shares a cell's
name, and the final database and views were written again. In that stopped run, slack already
passed apart from its pending row ("nothing fails under the pending row"), on parasitics that
lacked those 14 clock nets. The skew step itself still gives both objects one name; the rename
stage is what keeps them apart.

Sign-off
--------

``signoff run signoff/ashlar_ipt.toml -j 10 --record`` on run 10's final top (the recorded run, with
the ``ashlar_ipt:slack`` pending row removed) ends ``SIGNOFF OPEN ashlar_ipt (not signed off): 28
passed; open: lvs``. The lvs item is the partitions' 1,344 n-wells, a ``tool:`` row tried again
with the same result. The worst path of each mode and corner was in ``top_close_paths.txt`` until
later runs replaced it.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 9
     - Run 10
   * - setup at SS / TT / FF (func)
     - -30.5 ps (8 endpoints) / met / met
     - +0.6 / +98.8 / +142.7 ps
   * - hold at SS / TT / FF (func)
     - met
     - +17.8 / +9.9 / +4.1 ps
   * - hold at SS (shift)
     - -11.9 ps at ``ahb_haddr[2]``
     - +10.4 ps
   * - static IR drop at TT
     - 1.58% (VDD)
     - 1.73% (12.1 mV)
   * - power on the workload
     - 134.6 mW
     - 134.6 mW
   * - mutants (top)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20, with the bench's new partition check
   * - verdict
     - OPEN, 27 passed; open lvs, slack
     - OPEN, 28 passed; open lvs

The worst setup path at SS runs from anchor bank 1's ``credit_count[1]`` to inverted bank 0's SRAM
(crossbar hop) with 0.6 ps to spare, a register path that the skew step has no knob for. The
partition was signed off again with the bench's new check (``SIGNOFF PASS ashlar_port: 26
passed``, figures unchanged in ``signoff.csv``).

Flat timing and checks
----------------------

``make -k checks CHECK_THREADS=2`` on the final databases of run 10 (the partition is unchanged):

.. list-table::
   :header-rows: 1

   * - Session
     - Run 9
     - Run 10
   * - func SS setup
     - -30.5 ps (TNS -0.165 ns)
     - +0.6 ps
   * - func FF hold
     - -7.7 ps, partition 1's ``lkp_hash[28]`` into ``g_port[1].arrival[28]``
     - +3.0 ps
   * - shift SS / TT / FF hold
     - -27.4 / +0.4 / -7.7 ps
     - -2.6 / +8.0 / -4.4 ps, at ``ahb_haddr[2]`` (SS) and ``scan_in[4]`` (FF)
   * - flat mclk skew at SS
     - 128.8 ps (387.0 to 515.8 ps)
     - 123.1 ps (387.0 to 510.2 ps)

Run 9's record and README named the flat functional hold miss as the top's response register into
partition 7 and the shift miss at SS as host 3's inputs; the reports of run 9 show partition 1 into
the top and ``ahb_haddr[2]``, as in the table. The scan-shift simulation passes all 40 chains, and
the targets script passes every item (hold buffers 5.66% of the top's cell area in 7,376 buffers,
SLVT 15.7% of 67,439 cells). Before the net names were fixed, the scan-shift simulation of the
top failed to build in Verilator.

The flat shift-mode misses come from the port budgets: they are set against the mean ``sclk``
arrival, which sign-off takes over the top's registers and flat timing over the partitions'
registers as well, so flat timing's reference is earlier. The flat ``mclk`` skew is the tree's.
Timed on sign-off's parasitics of run 9, the top's registers ran from 392.9 to 515.8 ps. The latest
239 sat on the west edge under ``wire28728``, a wire-repair buffer that the tree put below the
level-5 buffer ``clkbuf_5_16_0``. Fed from the level-4 net instead, they moved the top's latest
register to 493.9 ps, while hold at SS fell to -2.1 ps (a copy of run 9's final top, not repaired
further). With partition 2's earliest register at 387.0 ps, that alone would leave about 107 ps,
so the earliest partitions would also need their clock about 10 ps later. Neither move is made yet.

Run 11: clock balance
---------------------

Run 11 is run 10 up to the functional ECO (``eco_repair.odb``), with a closing ECO in a new order
and a new step: ``skew`` (now first, and the one that extracts the repaired database), ``balance``
(``eco_balance.tcl``), ``shift``, ``hold`` and ``route``, then the touch-up and the rename stage as
before. The shift step now also asks 12 ps more hold on the paths from the inputs to the top's
registers. Everything before ``eco_repair.odb`` is run 10's (the stamps did not change).

Cause. Flat ``mclk`` skew of run 10 was 123.1 ps at SS (387.0 to 510.2 ps) against 100. A dump of
every register's arrival (flat, SS, no derates) gave:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Earliest to latest (ps)
   * - top
     - 9,828
     - 390.8 (one register on a level-5 net), then 408.8; to 494.0, except 338 registers at 501
       to 510
   * - partitions 2, 5, 1, 6
     - 4,095 each
     - 387.0, 394.6, 396.2, 400.5 to 432.4, 440.0, 441.3, 445.8
   * - partitions 3, 0, 4, 7
     - 4,095 each
     - 405.5, 417.4, 417.7, 424.5 to 451.8, 463.2, 463.7, 470.5

The 338 late registers were the ten leaf buffers under the wire-repair buffer ``wire28728`` (below
``clkbuf_5_16_0``) and the gated registers of anchor bank 4's clock gates ``_92241_`` to
``_92244_``, which the skew step clocks later for their enables. Each register's early arrival is
about 20 ps below its late one at SS (the Liberty pins' capacitance ranges), and the skew figure
takes the earliest early against the latest late arrival. The partitions' clock pins hang in
pairs on four ``BUFx16f`` wire buffers, and their arrival differs by the length of the net.

Fix. The balance step (``eco_balance.tcl``, settings in ``close_settings.tcl``) works to a flat
window of 408 to 502 ps at SS. It measures the partition's own insertion on the partition's
netlist and parasitics in an OpenSTA session, at eight input slews (151.0 to 188.3 ps at an ideal
edge, 161.5 to 198.6 ps at 60 ps), and adds the arrival at each partition's pin; this read every
partition 1.6 to 2.4 ps later than flat timing did. Its moves on run 11:

- Late side: the cells of each late register's clock path, down from the highest cell whose
  registers all begin 20 ps inside the window, were swapped to SLVT: ``clkbuf_5_16_0`` and eight
  of the ten leaf buffers under ``wire28728`` (329 registers, latest 511.6 to 498.7 ps), and for
  three of the four anchor-bank-4 gates the delay buffer, the gate's clock buffer, the gate, its
  root buffer and one leaf buffer (33 registers each, latest 504 to 509 ps down to 465 to 467 ps;
  setup into them, enables included, 22.4, 14.6 and 24.2 ps after, against the margin of 12). The
  fourth gate's registers lay inside the window.
- Early side: the partitions' wire buffers ``wire28724`` to ``wire28727`` went from SLVT to RVT
  and ``clkbuf_1_1_0_mclk_selected`` from LVT to RVT. Setup out of the partitions stayed at 87 ps
  or more.
- The register ``g_anchor[7].u_bank.arriving[14]``, hung on a level-5 net, got one delay buffer
  in front of its clock pin (387.6 to 406.2 ps).

The step's own estimate of the flat window was 406.2 to 498.7 ps (92.5 ps). It changed the
flavour of 29 cells and added one buffer; the legalizer then moved 12 of the swapped clock
buffers by their padding, so their nets were rerouted, and the other 17 kept their wires. The shift step then read ``ahb_haddr[2]`` at -12.6 ps
and added 68 hold buffers, the hold step 142 (boundary margin as before), the route step rerouted
852 nets in 1,870 s with no router violation, and the touch-up found hold at -8.3 ps on the
extracted wires and added 21 buffers.

Result (flat timing of both levels, ``make -k flat-timing``, all six sessions):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - flat mclk skew at SS
     - 123.1 ps (387.0 to 510.2 ps), FAIL
     - 89.0 ps (408.8 to 497.8 ps), PASS
   * - mclk and fclk as one group at SS
     - 123.1 ps
     - 99.3 ps (fclk 489.5 to 508.1 ps, untouched)
   * - func setup at SS
     - +0.6 ps
     - +0.8 ps
   * - func hold at SS / TT / FF
     - +17.8 / +9.9 / +3.0 ps
     - +17.8 / +9.9 / +2.8 ps
   * - shift hold at SS / TT / FF
     - -2.6 / +8.0 / -4.4 ps
     - +2.4 / +12.7 / +5.1 ps
   * - scan shift, 40 chains
     - pass
     - pass
   * - targets script
     - every item passes
     - every item passes; hold buffers 5.69% of 9,523 um2 in 7,426 buffers, SLVT 15.8% of
       67,490 cells

Every item of the flat timing script now passes, so the ``flat_timing:both_levels`` row is
removed from ``signoff/pending``. fclk was left as the tree builder balanced it with ``mclk``:
taking one buffer out of its balancing chain moved its 94 registers 24 ps earlier but left setup
into them at 2.2 ps (tried on run 10's database).

Sign-off of run 11: ``signoff run signoff/ashlar_ipt.toml -j 6 --record`` ends ``SIGNOFF OPEN
ashlar_ipt (not signed off): 28 passed; open: lvs``, the same 1,344 partition n-wells as before.
Setup at SS is +0.8 ps (0.6 in run 10), hold at FF +4.1 ps, shift-mode hold at SS +2.4 ps (10.4 in
run 10, now on a ``u_command_sync`` register into the AHB slave, under the leaf buffer that the
balance step swapped), static drop 1.75% (12.3 mV), power 134.7 mW, cell area 9,523.3 um2; the
top's mutants are 30 of 30 and 19 of 20 in control, as before (survivor 101). The worst path of
each mode and corner was in ``top_close_paths.txt`` until run 12 replaced it. Sign-off's report also
gives a figure ``clock_skew_ns`` of 0.123 ns, which it does not judge. Its help on levels says that
this figure counts only the top's own registers, not the SRAMs' clock pins or the partitions'
registers, so it is no measure of the group's skew; the flat figures above are the project's.

Repeat of the closing ECO
-------------------------

After run 11, a comment of ``eco_balance.tcl`` was corrected and two procedures of ``eco_skew.tcl``
were folded into one (commit 942cb11), which changed the closing ECO's stamp. ``make ipt-handoff``
then ran the closing ECO again from ``eco_repair.odb`` on the same 4 threads: the step lists of
changed nets, the final DEF and the final netlist came out byte for byte as in run 11, so the
recorded sign-off run belongs to the database that the committed flow makes.

Run 12: rebuild from a clean checkout
-------------------------------------

``make signoff`` ran to its end on a clean clone of commit 037aa0e, in a build folder of its own,
from 09:01 to 14:31 on 2026-12-25. Since that commit the target runs the partition's sign-off
beside the top's build and the top's sign-off beside the own checks, and the top's floorplan,
power grid and placement run on 8 threads like its clock tree, routing and functional ECO, as the
working build's did (a ``private`` target setting, so that no other stage takes it). One
``.ci/run`` (20.5 minutes, passed) and one probe of the top's hold-repair stage ran beside it.

- The partition, synthesis to hand-off views, took 32 minutes. Its netlist, DEF and Liberty views
  are byte for byte those of the working build; its GDS differs only in the date records of its
  structures (1,224 bytes), and its SPEF in its date line. Its sign-off ended ``SIGNOFF PASS
  ashlar_port: 25 passed``; the lock check does not apply outside the project's folder, which
  holds the lock, and runs in CI (``make function``).
- The top's synthesized netlist and its floorplan, power-grid, placement and first three
  clock-tree databases (``cts_gated``, ``cts_setup``, ``cts_shift``) are byte for byte the working
  build's. The hold repair after the tree (``cts_hold``) is not: from the same input database,
  with the same scripts and 8 threads, it logged the same repair, but ``optimize_mirroring``
  mirrored 26,535 instances where the working build's run of 2026-12-24 mirrored 26,536 (five
  cells end with another orientation). The stage run a third time in a scratch folder gave the
  rebuild's database byte for byte, so the working build's result is the odd one out; its cause
  was not found. From there on the two builds differ.
- Routing: no router violation, as before. Functional ECO: 3,234 cells changed, setup -35.7 ps and
  hold +3.7 ps after it on the extracted wires (run 10: -30.5 and +2.1 ps).
- Closing ECO: the skew step added 11 cells (setup +5.5 ps on its estimate); the balance step
  swapped the flavour of 8 cells, resized 6 and added one (29 flavour changes in run 11); the shift
  step added 128 hold buffers (input hold from ``ahb_haddr[2]`` at -12.4 ps before), the hold step
  237; the route step rerouted 876 nets with no router violation, after which the extracted wires
  read setup +4.3 ps and hold -4.3 ps; the touch-up added 32 buffers (hold +5.1 ps after) and
  rerouted 81 nets.
- Final database: 67,484 own cells, 9,521.5 um2, SLVT 15.8% of cells; the flow's own final timing
  is met at every corner in both modes.

Own checks (``make -k -j 3 xcheck checks``, in the same run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - flat mclk skew at SS
     - 89.0 ps (408.8 to 497.8 ps)
     - 90.8 ps (409.0 to 499.7 ps), PASS
   * - fclk at SS; with mclk as one group
     - 489.5 to 508.1 ps, skew 18.6 ps; 99.3 ps
     - 489.9 to 508.3 ps, skew 18.4 ps; 99.3 ps
   * - pclk at SS
     - within 146 ps, skew 13 ps
     - within 145.5 ps, skew 12.8 ps
   * - func setup at SS / TT / FF
     - +0.8 ps, met, met
     - +4.3 / +98.7 / +142.6 ps
   * - func hold at SS / TT / FF
     - +17.8 / +9.9 / +2.8 ps
     - +17.9 / +8.5 / +2.9 ps
   * - shift hold at SS / TT / FF
     - +2.4 / +12.7 / +5.1 ps
     - +5.6 / +13.2 / +5.4 ps
   * - scan shift
     - 40 chains pass
     - 40 chains pass (4 of the partition alone)
   * - targets script
     - every item passes
     - every item passes; hold buffers 5.69% of 9,521 um2 in 7,427 buffers, SLVT 15.8% of
       67,484 cells, channels 11.556 to 11.792 um
   * - four-state reset check
     - passes
     - passes

Sign-off of run 12 (``signoff run signoff/ashlar_ipt.toml -j 6 --record``, in the same run) ends
``SIGNOFF OPEN ashlar_ipt (not signed off): 27 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults, record``. Setup at SS is +4.3 ps (run 11: +0.8 ps), hold at FF +4.9 ps (+4.1 ps), shift-mode hold at SS
+5.6 ps (+2.4 ps); static drop 1.68% (11.8 mV), power 134.6 mW, cell area 9,521.5 um2; the top's
mutants are 30 of 30 and 19 of 20 in control (survivor 101, as before). drc, electrical, clocks, ir
and power pass; lvs is open on the same 1,344 partition n-wells (the ``tool:`` row). The lock
check does not apply outside the project's folder, which is why 27 items passed against run 11's
28; it runs in CI. The worst path of each mode and corner is in ``top_close_paths.txt``, now from
this run. ``make signoff`` ended with exit 0 at 14:31, 5.5 hours after it started.

Run 12 was the recorded top until run 13: ``runs/signoff.csv`` held the figures that its ``--record``
wrote, and ``ashlar_ipt_route.png`` showed its final database.
Run 11's figures above stay as its record.

Run 13: rebuild on a new machine
--------------------------------

The machine was replaced, and its cache held no build. ``make signoff`` ran in the project's folder
on commit 36255d5, with ``build`` pointing at an empty folder, from 14:54 to 20:07 on 2026-12-25
(5.2 hours), exit 0. Nothing else ran beside it.

- The partition took 30 minutes to its hand-off views. Its sign-off ended ``SIGNOFF PASS
  ashlar_port: 26 passed``, the lock check included.
- The top's hold repair after the tree mirrored 26,535 instances, as in run 12. Its functional ECO
  changed 3,081 cells (run 12: 3,234), so the builds part by that stage at the latest. No earlier
  digest exists to say where; ``build_digest.txt`` (from ``scripts/build_digest.sh``) now lists
  every stage result of this run for the next rebuild.
- Closing ECO: the skew step added 11 cells, the balance step 1 cell with 8 resized and 11
  flavour swaps, the shift step 104 hold buffers, the hold step 238. After the route step the
  extracted wires read setup +0.5 ps and hold -9.7 ps; the touch-up added 67 buffers (hold +5.0 ps
  after) and rerouted 175 nets (run 12: 32 and 81).
- Final database: 67,539 own cells, 9,526.0 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - flat mclk at SS
     - 409.0 to 499.7 ps, skew 90.8 ps
     - 407.8 to 501.2 ps, skew 93.4 ps, PASS
   * - fclk at SS; with mclk as one group
     - 489.9 to 508.3 ps, skew 18.4 ps; 99.3 ps
     - 489.4 to 507.7 ps, skew 18.2 ps; 99.9 ps
   * - func setup at SS / TT / FF
     - +4.3 / +98.7 / +142.6 ps
     - +0.5 / +90.8 / +135.4 ps
   * - func hold at SS / TT / FF
     - +17.9 / +8.5 / +2.9 ps
     - +18.6 / +9.9 / +2.1 ps
   * - shift hold at SS / TT / FF
     - +5.6 / +13.2 / +5.4 ps
     - +6.1 / +16.4 / +2.1 ps
   * - scan shift, four-state reset check
     - pass
     - 40 chains pass; passes
   * - targets script
     - every item passes
     - every item passes; hold buffers 5.73% of 9,526 um2 in 7,481 buffers, SLVT 15.5% of
       67,539 cells
   * - top sign-off
     - OPEN, 27 passed (lock not applicable); setup +4.3, hold +4.9 ps
     - OPEN, 28 passed; open: lvs; setup +0.5 ps at SS, hold +4.1 ps at FF, shift hold +6.1 ps
       at SS
   * - static drop, power
     - 1.68%, 134.6 mW
     - 1.71% (12.0 mV), 134.6 mW

Sign-off of run 13 ends ``SIGNOFF OPEN ashlar_ipt (not signed off): 28 passed; open: lvs; not
applicable: frozen, antenna, rebuilt, faults, record``. lvs is open on the same 1,344 partition
n-wells, with the note ``traced to their pins, and not checked inside: ashlar_port``; this was the
retry of the ``tool:`` row on the new machine. The top's mutants are 30 of 30 and 19 of 20 in
control (survivor 101). The setup margin at SS is 0.5 ps, and the flat group skew of mclk and fclk is
99.9 ps against its 100 ps, so this run has less margin than run 12 on both. Run 13 is now the
recorded top: ``runs/signoff.csv``, ``ashlar_ipt_route.png`` and ``top_close_paths.txt`` are from it.

Left as they are
----------------

- The skew step still names each delay buffer and its output net alike; ``eco_names.tcl`` renames
  the nets afterwards.
- The new scripts repeat a few blocks of ``flow/scripts/eco.tcl`` and ``eco_shift.tcl``
  (extraction in a session of its own, rerouting at router markers). Those two scripts are read
  by the partition's and the top's earlier stages, and changing them would rerun both levels.
- Sign-off's timing of the top still reads each partition by its Liberty view, and the 12 ps
  boundary margin is taken from one flat path of run 9.
- The balance step works on placement estimates for the nets that earlier steps changed, and a
  delay buffer or a rewiring would put a long clock net on them too (read 17 ps late on the
  partitions' feeding nets), so it uses threshold swaps, which keep the wires. Its window (408 to
  502 ps) is a setting taken from run 10's flat figures.
- The shift step's input margin and the boundary margin share a few lines of code in
  ``eco_skew.tcl``; folding them into one procedure would rerun the closing ECO.
