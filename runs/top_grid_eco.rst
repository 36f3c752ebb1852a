Top level: row-end power pairs, shift-mode hold on routed wires, ECO on every endpoint
=====================================================================================

Run 9 is run 8 of ``top_channels.rst`` with three changes, each tried first on a copy of run 8's
routed or final top. The synthesized netlist, floorplan and placement are those of run 8, and the
clock tree came out figure for figure the same (setup -68 ps at SS on 1,487 endpoints).

Static IR drop at the row ends
------------------------------

Run 8's sign-off read 3.80% on VDD and 3.14% on VSS against 2%. Its voltage file puts every
cell under 2.5% of drop in one place: the short rows in the channel between inverted banks 4 and
5 (x = 217.7 to 225.4 um), where the mclk tree buffers ``clkbuf_3_7_0`` and ``clkbuf_5_29_0``
stand stacked at the rows' east end. Along the VDD rail at y = 236.25 um the voltage is flat
(686.4 mV) from the channel's only M5 pair at x = 219.9 um to x = 219.0 um, and falls to
673.4 mV at the row end, 5 um away. Over 99% of the cells read under 1.2%.

The grid was rebuilt on copies of run 8's final database with the signal wires taken off, so that
the routing could not block the new via stacks, and sign-off's own IR scripts of that run were
run again on each copy, with its cell powers and feed points. The copy with run 8's grid read run
8's figures exactly.

.. list-table::
   :header-rows: 1

   * - Grid on a copy of run 8's final top
     - VDD
     - VSS
   * - as built (M5 pairs every 10.8 um)
     - 26.6 mV (3.80%)
     - 22.0 mV (3.14%)
   * - M5 pairs every 5.4 um
     - 26.6 mV, the same buffers
     - 15.7 mV
   * - M5 pairs every 2.7 um
     - 12.7 mV
     - 10.9 mV
   * - M5 pairs every 10.8 um, and a pair inside each end of the rows beside every SRAM
     - 11.1 mV (1.58%), at anchor bank 3's supply pin
     - 11.0 mV (1.57%)

At a 5.4 um pitch the new VDD strap at x = 225.3 um stood beyond the rows' M2 rails and got no
vias, so the row ends were still fed from x = 219.9 um. The flow now adds a pair 2.5 um inside
each bank's west edge and 2.3 um past its east edge (``flow/ashlar_ipt/pdn.tcl``), 32 pairs in
all; a script on the copy found no M5 supply shapes of the two nets closer than 72 nm.

Shift-mode hold on the routed wires
-----------------------------------

Run 8 missed shift-mode hold by 15.2 ps at SS at six AHB-Lite inputs. In shift mode ``sclk``
reaches the ``fclk`` flops through the fclk balance chain, about 160 ps after the mean
``sclk`` arrival against which the inputs are budgeted, and the repair after the tree had held
them to 10 ps on placement estimates. The new stage ``flow/ashlar_ipt/eco_shift.tcl`` reads the
routed database and its extracted wires with the shift constraints, repairs hold at SS and FF
with the HB cells, and lists the nets it changed; the ECO then reads its database and reroutes
those nets with its own. On run 8's routed top it read -14.8 ps before and +10.0 ps after, with
258 delay cells.

ECO setup repair on every endpoint
----------------------------------

Run 8's ECO repaired setup on the worst endpoint alone (``-repair_tns 0``, 100 passes). It went
from -75.3 to -46.7 ps in 29 passes and stopped at the enable of clock gate ``_92225_``, whose
path from anchor bank 7's queue count cannot be sized further. The last phase then swapped the
threshold of cells on paths within the 50 ps margin and left 3,810 endpoints inside it.

The same ECO with ``-repair_tns 100`` was run on a copy of run 8's routed database (4 threads,
beside other runs):

.. list-table::
   :header-rows: 1

   * - ECO on run 8's routed top
     - Repair estimate
     - Rerouted and extracted
     - Time
   * - worst endpoint alone (run 8)
     - -46.7 ps, 3,810 endpoints inside 50 ps, 1,068 cells resized
     - -47.7 ps (sign-off), 588 endpoints, TNS -7.15 ns
     - 2,056 s
   * - every endpoint
     - -35.2 ps, 667 endpoints inside 50 ps, 1,917 cells resized (570 up)
     - -39.2 ps, 13 endpoints, TNS -0.16 ns; hold +3.7 ps
     - 6,285 s

The worst path left is the same clock-gate enable. The top's ECO now works on every endpoint
(``TOP_ECO_SETUP_TNS`` in ``flow/ashlar_ipt/finish.mk``). The partition passes no share and keeps
its command, so its stamps were rewritten without a rerun.

Run 9
-----

``make ipt-route FLOW_CORES=8`` at commit 656c273, then ``make ipt-handoff FLOW_CORES=8`` at
commit 6eaf4db, on the build folder of run 8. The partition's ECO, final database and views were
rebuilt first by the route make, because ``eco.tcl`` had changed, and came out with run 8's
figures (83 hold cells, setup +72.7 ps, hold +9.9 ps). Commit 6eaf4db changed ``eco.tcl`` again
but not the partition's ECO command, and the partition's stamps were rewritten without a rerun.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 8
     - Run 9
   * - placement, clock tree
     - +6 ps; -68 ps, 1,487 endpoints
     - the same
   * - global route
     - -55 ps, 214 endpoints, 7 rounds, 1,131 mm
     - -55 ps, 216 endpoints, 6 rounds, 1,132 mm, 7 min 13 s
   * - detailed route
     - 0 violations, 1,596 s
     - 0 violations, 1,670 s; 1,011 mm, 760,400 vias
   * - shift-mode hold on the routed wires
     - -
     - -11.8 ps to +10.0 ps at SS and FF, 244 delay cells, 229 s
   * - ECO before (extracted)
     - setup -75.3 ps, hold -46.5 ps
     - setup -85.0 ps, hold -55.4 ps
   * - ECO repair
     - 1,068 resized, 1,891 hold cells; -46.7 ps
     - 1,801 resized (532 up), 1,666 hold cells; -30.7 ps, 641 endpoints inside 50 ps
   * - ECO after (rerouted, extracted)
     - setup -47.7 ps (588 endpoints), hold +4.5 ps, 2,034 s
     - setup -30.5 ps (8 endpoints, TNS -0.165 ns), hold +2.1 ps, 3,768 s
   * - final database
     - 67,038 cells, SLVT 15.7%
     - 67,106 cells, cell area 9,495 um2, SLVT 15.8%

Sign-off of run 9
-----------------

``signoff run signoff/ashlar_port.toml -j 5 --record`` on the partition, with the bench of commit
72d600f, ended ``SIGNOFF PASS ashlar_port: 26 passed`` (power 3.65 mW, since the workload test now
also sweeps the victim entries). ``signoff run signoff/ashlar_ipt.toml -j 10 --record`` on run 9's
top first ended ``SIGNOFF FAIL ashlar_ipt: 26 passed; failed: ir; open: lvs, slack``, the ir group
failing only because its pending row no longer covered a failure. With the row removed, the same
command, the run recorded in ``signoff.csv``, ended ``SIGNOFF OPEN ashlar_ipt (not signed off): 27
passed; open: lvs, slack``, power 134.6 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 8
     - Run 9
   * - slack, setup at SS
     - -47.7 ps, 588 endpoints, 7.15 ns
     - -30.5 ps, 8 endpoints, 0.165 ns; worst ``_92280_`` to clock gate ``_92242_``'s enable
   * - slack, shift-mode hold at SS
     - -15.2 ps, 6 endpoints
     - -11.9 ps, 1 endpoint (``ahb_haddr[2]`` to ``write_register[0]``)
   * - ir, static drop at TT
     - VDD 26.6 mV (3.80%), VSS 22.0 mV (3.14%)
     - VDD 11.1 mV (1.58%), VSS 11.0 mV (1.57%), at anchor bank 3's supply pin
   * - lvs
     - wells, the partitions' 1,344 n-wells ('tool:' row)
     - the same
   * - mutants
     - 27 of 30, 14 of 20
     - 30 of 30, 19 of 20

The gate ``_92242_`` is clocked at 337 ps at SS and its registers at 387 to 516 ps, so its
enable has that much less time than a register's data. Seven of the eight failing endpoints are
such enables and the eighth is anchor bank 7's SRAM address (-18.7 ps), and all eight start at
anchor bank 7's queue count or at register ``_92280_``. The ECO's setup repair stopped on gate
enables in both runs. The worst path of each mode and corner is in ``top_grid_eco_paths.txt``.

The shift-mode stage did not add a cell on the remaining AHB-Lite path: it read every shift
endpoint at 10 ps or more on run 9's routed wires, worst ``u_core.g_port[0].arrival[22]`` before
its repair. The flow's own timing of the final database (shift constraints, final parasitics,
SS) reads this path at -12.2 ps, as sign-off does. The functional ECO that followed reroutes
every net, the clock nets among them, and where the 22 ps went has not been traced.

Checks on run 9's final databases (``make -k checks CHECK_THREADS=4``): the scan-shift
simulation passes all 40 chains (1,120 to 1,241 flops, spread 9.8%); the targets script passes all
ten top items (hold buffers 5.43% of cell area, SLVT 15.8% of cells) and all nine of the
partition. Flat timing:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func SS
     - -30.5 ps (TNS -0.165 ns)
     - +19.6 ps
   * - func TT / FF
     - +133.5 / +170.3 ps
     - +10.4 / -7.7 ps (TNS -71.1 ps), the top's response register into partition 7
   * - shift SS / TT / FF
     - met
     - -27.4 / +0.4 / -7.7 ps, host 3's request inputs into partition 3's ingress FIFO

Flat mclk reaches the registers of both levels at 387.0 to 515.8 ps at SS, a skew of 128.8 ps
against 100 ps (123.8 ps in run 8); fclk 489.4 to 508.0 ps; every pclk within 146 ps and 13 ps.
The top times each partition by its Liberty view and sees none of the flat hold misses.

Mutants
-------

The bench gained checks for the top's surviving mutants (commit 72d600f). Each was seen to fail
with its mutant switched on in sign-off's mutated netlist and to pass without it. The top now
reads 30 of 30 and 19 of 20 in control (27 and 14 before), with coverage at 99.42% of lines and
98.50% of branches.

.. list-table::
   :header-rows: 1

   * - Survivor (top, default seed)
     - Check that kills it
   * - 3, tracker ``free_select`` with ``!taken`` stuck at 1
     - first misses after reset, refilled after a delete and an insert (``latency``)
   * - 18 and 30, a victim entry's gate enable stuck at 0, ``&occupied`` stuck at 0
     - every victim entry of every link filled and hit (``workload``)
   * - 92 and 99, ``flushed & update_select`` stuck at 0
     - 16 rounds of a host reset while a deep key walks its chain (``reset_host``)
   * - 95, crossbar hop arbiter of bank 0 never moving its mask
     - a miss behind three walks in bank 0 must finish within 85 cycles (``one_bank``)
   * - 97, ``write_cancel`` compare inverted
     - fills during a 16-deep delete of another key must hit later (``delete_in_flight``)
   * - 109, egress FIFO ``wr_full_next`` stuck at 0
     - every link holding ``rsp_ready`` low must stop accepting and answer everything (``one_bank``)

Seven survivors have no killing test. For six of them the reasoning below finds no observable
difference, and for one a test was not written:

- Top 101, the update engine's ``found`` update stuck at 1 outside the chain walk: ``found`` is
  read only in the decide state and cleared at every walk issue, and outside the walk the only
  entry report is the insert's read of the named entry, after the decide state.
- Partition 6, tracker entry 5's request clock inverted: in zero-delay simulation the gated flops
  take the same stable values half a cycle early, and nothing reads entry 5's request fields in
  the cycle it is allocated.
- Partition 92 and 103, an async FIFO half ignoring its own reset: the half still stops through
  the other half's acknowledge, and nothing is written or read in the few cycles of difference,
  since the lookup, tracker and egress are in reset then.
- Partition 96, ``stage1_valid`` not flushed: a flush lasts at least 4 cycles and stage 1 always
  drains into the flushed stage 2 within it.
- Partition 107, ``selected_busy`` forced by entry 0: every response names a busy tracker entry,
  flushed entries included, so the term is redundant.
- Partition 93, the filter compare in ``fill_duplicate`` stuck at 0: not killed. The write-stage
  cancel still stops the filtered write, and the only trace is a cancelled write briefly holding
  an entry, which changes the order of later evictions. A test of exact eviction order was not
  written.

Partition 93 was killed later by a check that a fill behind a filtered fill takes the free victim
entry (commit b7a39b4), which raised the partition's control mutants to 16 of 20. Six survivors
remain, each with its reasoning above.

Congestion picture
------------------

``ashlar_ipt_congestion.png`` is the global-routing usage per GCell of run 8's clock-tree
database, routed again by ``scripts/congestion_map.tcl`` with the route stage's settings
(OpenROAD's heat map, drawn under a virtual X server, since it stays empty without a window). It
reproduced the route stage's global routing: no overflow, 1,131,026 um of wire against
1,131,186 um. Outside the macros the mean usage is 47.8% and 3.4% of GCells are at 90% or more,
in the strips between the SRAM band and the partition rows under the two middle SRAM columns
(horizontal layers 92 to 94%) and in the channel between the two anchor columns (M3 92%, M5 90%).
Partitions and SRAMs read 100% because their blocked tracks count as used.
