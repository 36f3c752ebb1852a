Top level: crossbar start arbiter, shift-mode hold, and the channels between partitions
=====================================================================================

Two runs of the top from synthesis, on the partition's unchanged final views. Figures are at SS
unless stated; "extracted" means the ECO stage's own extraction of the routed database.

The failures that the previous sign-off run left (runs/top_closure.rst) and what this round did
about each:

.. list-table::
   :header-rows: 1

   * - Failure on the previous top
     - Cause found
     - Change
   * - setup -105 ps, 1,973 endpoints
     - almost every failing path ran from an inverted bank's skid count through the crossbar to
       the probe queues and skids; the start arbiter of each destination took requests already
       cut by that destination's hop requests
     - RTL (commit 3315bc4): the start arbiter chooses among the starts alone, and the hops
       withhold its grant and its turn at the last gate; each skid queue keeps a registered valid
       flag
   * - shift-mode hold -52 ps at FF at the host response outputs
     - in shift mode a partition's pclk registers get sclk through their mux and their own short
       tree, well ahead of the top's registers, against whose mean arrival the host ports are
       timed; the flow repaired the functional mode alone
     - ``cts_shift.tcl`` delays the scan clock into each pclk mux, and ``cts_shift_hold.tcl``
       repairs hold in shift mode after the functional repair
   * - IR drop 5.11% on VDD
     - the partitions' grid halo of 2.16 um ended on a row rail (runs/top_closure.rst)
     - halo 2.025 um
   * - IR drop 3.06% on VSS
     - up to 21 clock-gate buffers on a few sites
     - each gate buffer is legalized with 12 sites of padding on each side
   * - 8 slew pins over 0.32 ns
     - repair buffers on rerouted nets; the ECO's repair_design saw none over the limit
     - the ECO repairs slew and capacitance with 15% and 10% margins

RTL change and its proof
------------------------

``scripts/rtl_equiv.sh 418596e`` proves the new crossbar and skid queue equivalent to those of
commit 418596e with Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``): 1,464
pairs in the crossbar, the round-robin masks among them, and 49 in the skid queue, all proven.
It first checks a crossbar whose start arbiter moves its mask on a withheld grant, which fails
with 64 unproven pairs. Signoff's bench at the top passes 22 of 22 items, coverage reads 99.19%
of lines and 98.20% of branches, and the top's mutants item passes.

Run 7: the RTL change and the new stages, channels open
-------------------------------------------------------

``make ipt-handoff FLOW_CORES=12`` on commit 20006e4 (working tree at the time).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 52,397 cells, 79 s
   * - placement
     - setup +2 ps at SS with ideal clocks (previous netlist -21 ps), 59,141 cells, SLVT 13.9%,
       778 s
   * - clock tree, first try
     - fclk came 618 ps after mclk (1,147 ps against 529 ps): the balance chain took its step from
       the first root buffer, which added only 6 ps because it relieved the mux of the root wire,
       and so extrapolated to the limit of 40 buffers; the stage let a late clock pass. Stopped,
       fixed (step from the second buffer, FLW-0024 on a clock more than 30 ps late), rerun.
   * - clock tree
     - 16 root buffers put fclk at 535.1 ps against 529.2 ps; setup -49 ps (1,609 endpoints)
   * - cts_shift
     - 7 delay cells; partition 4 from -21.4 ps to +33.8 ps at FF. Partitions 2 and 3 missed on
       both sides (outputs -8.6 and -26.7 ps, inputs -18.7 and -36.4 ps), where no clock arrival
       holds both
   * - cts_hold, cts_shift_hold
     - 4,436 functional hold buffers (RSZ-0064 remains); then 501 shift endpoints, 901 HB cells,
       worst shift hold from -79.7 ps to +10.0 ps on placement estimates. ``cts_shift_hold`` was
       added after this run's first tree and run by hand on its ``cts_hold.odb`` with the
       stage's own command, and the stamp renewed
   * - global route
     - setup -134 ps (2,017 endpoints, TNS -82.9 ns), no overflow after 12 rounds, 1,126 mm
   * - detailed route
     - 0 violations, stage 1,772 s
   * - extracted, before the ECO
     - setup -345 ps (3,345 endpoints, TNS -328 ns), 260 slew or capacitance violations
   * - ECO
     - stopped with FLW-0031: one M2 spacing marker between ``net22696`` and the edge of
       ``u_port6``, kept through every router round

The worst extracted path ran from ``u_result.valid`` of inverted bank 1 to a result register of
bank 0, through two nets of 67 and 71 fF whose drivers (a ``BUFx2`` and an ``AO21x2``) gave slews
of 383 and 405 ps. A script on ``route.odb`` found those nets at 252 um for a 30 by 61 um box and
278 um for a 21 by 72 um box, with their driving cells at (160.3, 46.2) and (162.2, 38.3) um:
inside the channel between ``u_port5`` and ``u_port6``, 60 um below the band. The marker net's
driver stood in the same channel. Counted on ``place.odb``, the six channels between neighbouring
partitions (about 11.5 by 93 um each) held 7,682 cells, 13% of the top's, placed there by global
placement at its density of 0.45. No pin of the top needs those channels, since each host link's
pins lie on the die edge beside its own partition.

Run 8: soft blockages over the channels
---------------------------------------

``make ipt-handoff FLOW_CORES=8`` in a separate checkout and build folder, with the synthesized
netlist, floorplan and grid of run 7 copied in, and ``place.tcl`` creating soft placement
blockages over the six channels (commit 45cfa5f). Global placement then stays out of them, and
legalization and the later repairs may still put a buffer there. This first run of the
configuration was cut off during its ECO stage, when its machine was replaced.

Run 8 was then repeated from committed files alone, on an empty build folder: ``make port-views
FLOW_CORES=8``, ``make port-handoff FLOW_CORES=8`` and ``make ipt-handoff FLOW_CORES=8`` at commit
37af3ea (flow and RTL as 45cfa5f). Synthesis gave the same 52,397 cells as run 7, and every figure
below up to detailed routing came out identical to the first try, so the table holds both. Its
ECO, GDS, views and sign-off are those of the repeat.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 7 (channels open)
     - Run 8 (channels blocked)
   * - placement, setup with ideal clocks
     - +2 ps
     - +6 ps (crossbar hop), +9 ps (mclk); 58,960 cells, 843 s beside run 7's ECO
   * - clock tree, setup
     - -49 ps, 1,609 endpoints
     - -68 ps, 1,487 endpoints; fclk 536.8 ps against mclk 533.6 ps
   * - cts_shift, cts_shift_hold
     - 7 cells; 901 HB cells
     - 7 cells; 409 endpoints, 699 HB cells, shift hold -68.4 to +9.8 ps
   * - functional hold buffers after the tree
     - 4,436
     - 4,401
   * - global route
     - -134 ps, 2,017 endpoints, TNS -82.9 ns, 12 rounds, 1,126 mm
     - -55 ps, 214 endpoints, TNS -2.4 ns, 7 rounds, 1,131 mm, 5 min 42 s
   * - detailed route
     - 0 violations, 1,772 s
     - 0 violations, 1,596 s
   * - ECO (extracted, margin 50 ps)
     - stopped with FLW-0031
     - before: setup -75.3 ps, hold -46.5 ps at FF, 77 slew or capacitance violations; 1,960
       cells added (1,891 of them hold buffers), 1,069 resized; every signal net rerouted
       (69,190), 0 router violations; after: setup -47.7 ps, hold +4.5 ps; 2,034 s
   * - final database
     - -
     - 67,038 own cells, cell area 9,467 um2, SLVT 15.7% of cells

After the ECO, 548 mclk endpoints still miss setup at SS (TNS -6.7 ns) and 38 of the 88 crossbar
hop endpoints (worst -48 ps). The worst path runs from ``credit_count[1]`` of anchor bank 1
through 16 stages of synthesized logic, whose cell names do not tell their unit, to the address
pins of inverted bank 1's SRAM
(``runs/top_channels_paths.txt``). The ECO's setup repair is bounded to 100 passes on the worst
endpoint (``flow/ashlar_ipt/finish_settings.tcl``) and ran once.

The routed picture ``ashlar_ipt_route.png`` is this run's, taken before the ECO. The channels
between partitions hold only the partitions' pin wiring and a few buffers.

Sign-off of run 8
-----------------

``signoff run signoff/ashlar_ipt.toml -j 11 --record`` on the repeat's final top, with the
partition's final views of the same clean build, first ended ``SIGNOFF FAIL ashlar_ipt: 22
passed; failed: power, clocks, electrical, levels; open: ir, lvs, slack``. The clocks and electrical
groups failed only on their pending rows, under which nothing failed any more, and power, levels
and ir found no partition sign-off report in the build folder, which the machine's replacement
had emptied. ``signoff run signoff/ashlar_port.toml -j 4 --record`` then ended ``SIGNOFF PASS
ashlar_port: 26 passed`` with the same figures as runs/port_final.rst, the two stale rows were
removed, and ``signoff run signoff/ashlar_ipt.toml -j 14 --record``, the run recorded in
``signoff.csv``, ended ``SIGNOFF OPEN ashlar_ipt (not signed off): 26 passed; open: ir, lvs,
slack``.

.. list-table::
   :header-rows: 1

   * - Group
     - Previous top (runs/top_closure.rst)
     - Run 8
   * - slack, functional setup at SS
     - -105 ps, 1,973 endpoints, 42.3 ns
     - -47.7 ps, 588 of 21,703 endpoints, 7.15 ns
   * - slack, shift-mode hold
     - -52 ps at FF at the host response outputs, 71 endpoints
     - -15.2 ps at SS at 6 endpoints, from ``ahb_haddr`` and ``ahb_hwdata`` to the AHB-Lite slave's
       registers; the host outputs hold
   * - electrical
     - 8 slew pins at SS, worst 0.355 ns
     - every item passes; the group fails only because its pending row had nothing left to hold
   * - clocks
     - one pin at 69.1 ps of clock slew at TT, one port register 53.2 ps from the mean
     - every item passes; failed only on its stale pending row, as above
   * - lvs wells
     - 1,344 n-wells without a tap (a 'tool:' row)
     - the same 1,344; the row stays
   * - power
     - 135.9 mW
     - 135.8 mW, passes
   * - ir
     - VDD 5.11%, VSS 3.06%
     - VDD 3.80% (26.6 mV), VSS 3.14% (22 mV), against 2%; the worst cell of each rail is an mclk
       tree buffer of the selected-register tree (``clkbuf_5_29_0`` and ``clkbuf_3_7_0``), stacked at
       x = 224.26 um, y = 236.25 and 236.52 um in the band. The grid halo of 2.025 um cured the
       rail above the south partitions
   * - drc, routing, equiv, gatesim, bench, coverage, mutants, sdc, constrained, exceptions
     - pass
     - pass

The slack and ir rows of ``signoff/pending`` carry these figures. The worst setup and hold path of each mode
and corner are in ``runs/top_channels_paths.txt``, excerpted from this run's timing reports.

Own checks on the same databases
--------------------------------

``make -k scan-shift-ipt flat-timing targets-ipt targets-port``:

- Scan shift: all 40 chains shift, 1,120 to 1,241 flops, spread 9.8%; the top's eight chains hold
  1,240 to 1,241 flops.
- Targets: all ten items at the top pass: hold buffers 5.39% of the cell area (6,991 buffers,
  against 10%), SLVT 15.7% of cells, channels 11.556 to 11.792 um, 8 chains with a spread of 0.1%;
  the partition's nine items pass as before.
- Flat timing: functional setup -47.7 ps at SS; functional hold -4.4 ps at FF, on a crossing from
  ``u_port2``'s lookup register into the top's arrival register that the top, timing the
  partition by its Liberty view, sees as met; shift-mode hold -29.4, -3.9 and -4.4 ps at SS, TT
  and FF, the worst from ``ahb_haddr[2]``. Flat mclk insertion is 512.8 ps at SS (earliest
  register 389.0 ps), so the skew reads 123.8 ps against 100 ps (107.1 ps on the previous top);
  fclk and every pclk are within their limits.
