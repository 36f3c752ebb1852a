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
with the same result. The worst path of each mode and corner is in ``top_close_paths.txt``.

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

Left as they are
----------------

- The skew step still names each delay buffer and its output net alike; ``eco_names.tcl`` renames
  the nets afterwards.
- The new scripts repeat a few blocks of ``flow/scripts/eco.tcl`` and ``eco_shift.tcl``
  (extraction in a session of its own, rerouting at router markers). Those two scripts are read
  by the partition's and the top's earlier stages, and changing them would rerun both levels.
- Sign-off's timing of the top still reads each partition by its Liberty view, and the 12 ps
  boundary margin is taken from one flat path of run 9.
