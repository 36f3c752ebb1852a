Top-level placement and clock tree on the one-hot netlist
=========================================================

Runs: ``make ipt-place FLOW_CORES=8`` on the RTL of commit 411558c, then ``make ipt-cts
FLOW_CORES=8`` and the later top-level stages with the partition's final views. Figures are at SS
unless stated.

Placement
---------

Three paths of cycles 5 and 7 failed the placed bar of -50 ps on the previous netlist: the
crossbar hop (-65 ps), the anchor address (-64 ps) and the router's grant into the input queues'
entries (-75 ps, 4,736 mclk endpoints). Each began with a compare of a bank number behind a
register, or carried the router's grant to every entry's enable. The RTL now decodes the bank
one-hot as the word is registered (``lkp_`` at the top's input register, the next pointer beside
each result register), and each input queue writes every arrival at its write pointer. The input
queues' entries then take clock gates, which keeps the netlist under the size bar.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous netlist
     - One-hot netlist
   * - Synthesized cells, clock gates
     - 52,868, 36
     - 52,319, 68
   * - Placed cells, SLVT share
     - 59,089, 18.0%
     - 58,149, 16.2%
   * - Crossbar hop
     - -65 ps
     - -5 ps
   * - Anchor address
     - -64 ps
     - +1 ps
   * - Inverted read
     - +59 ps
     - -2 ps
   * - mclk WNS, TNS, failing endpoints
     - -75 ps, -131.7 ns, 4,736
     - -13 ps, -0.106 ns, 33

Repair at placement started from -181 ps on 5,593 endpoints and ended at -4.9 ps on the repaired
groups (``build/ashlar_ipt/logs/place.log``). The stage took 1,567 s on 8 threads. On the new RTL
the top's bench passes its 22 items (sustained workload 4,002 requests per 1,000 cycles, as
before), and its mutant check catches 27 of 30 and 14 of 20 in control logic, the same figures as
before the change (1,530 s on 3 threads).

Clock tree
----------

Trials on the previous placed netlist (scripts of the stage's commands, SS alone) traced where
the top's insertion went. With the stage as it was, the mclk registers were reached at 630 to
800 ps (median 692 ps)::

     1   22.8   93.4   72.9   72.9 ^ mclk (in)
     1   14.7   22.8   30.1  103.0 ^ wire27847/Y (BUFx12f_ASAP7_75t_SL)
     2   14.0  153.0   84.0  187.0 ^ _93859_/Y (AO21x2_ASAP7_75t_L)
     1    2.5   18.9   52.7  239.7 ^ delaybuf_42_mclk/Y (BUFx24_ASAP7_75t_L)
     ...  six delay buffers, 155 ps, then seven tree levels
    40   27.5   34.3  119.2  726.6 ^ clkbuf_leaf_112_mclk_selected_regs/Y (BUFx24_ASAP7_75t_L)

and each partition pin at 447 to 483 ps, with a slew of 245 ps, since one leaf drove three
partitions. The causes and the stage's answers:

.. list-table::
   :header-rows: 1

   * - Cause
     - Change in ``flow/ashlar_ipt/cts.tcl``
   * - Placement put the mclk mux at the die centre, 160 um from its pin, and the tree builder
       moves a placed root driver back there
     - the mux is moved beside its pin and held FIRM while the tree is built
   * - Macro clusters of four within 333 um
     - macro clusters within 20 um, so each partition pin has its own leaf
   * - The tree builder puts each clock gate, with its subtree, on the partitions' macro tree and
       balances that tree against the registers with the partitions' insertion (4 to 5 levels
       with 72 gates; registers delayed to 700 ps)
     - the gates' subtrees are built in a session of their own (``cts_gated.tcl``), the gates are
       taken off for the main tree, then each is hung by a buffer of its own on the register
       tree net whose arrival is nearest the registers' mean less the gate's path
   * - An SRAM hung on a leaf of 40 sinks was clocked up to 100 ps after its registers
     - each SRAM has a buffer of its own, fed from the net that feeds its nearest leaf

Two tool faults were met on the way. A buffer of the flow's own behind the mux stops the tree
builder (CTS-0105, the tree is then not built), and a second tree build in one session stopped
with CTS-0065; with the gates' subtrees built beforehand the builder crashed placing dummy loads
(signal 11 in ``placeDummyCell``), so the main build places none. The held mux is released before
the hold stage's legalization, after one run stopped at ``DPL-0033`` on the two muxes.

Arrivals at SS on ``build/ashlar_ipt/cts_setup.odb`` (after the tree and setup repair, before
hold repair):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min (ps)
     - Median (ps)
     - Max (ps)
   * - mclk registers without a gate
     - 7,478
     - 448
     - 499
     - 558
   * - mclk registers behind a gate
     - 2,427
     - 527
     - 580
     - 617
   * - clock gate pins
     - 72
     - 443
     - 495
     - 530
   * - ``fakeram_256x64`` clock pins
     - 8
     - 486
     - 503
     - 523
   * - ``fakeram7_2048x39`` clock pins
     - 8
     - 478
     - 531
     - 539
   * - partition ``mclk`` pins
     - 8
     - 306
     - 345
     - 353

The partitions' own trees take 172 to 231 ps, so their flops follow at about 480 to 580 ps. The
mean register arrival fell from 699 ps to 520 ps, and fclk was balanced to 535 ps with 16 root
buffers. Flat over both levels the spread is still about 140 ps and the latest flops are at
617 ps, against 100 ps and 595 ps. The gated registers come about 80 ps after the others: the
stage takes 50 ps for a gate's buffer with its input wire and 70 ps for the gate with its
subtree, where the traced paths give about 117 ps and 85 ps, because the feeding nets are the
long upper-level nets. That nominal delay is the next change to the stage.

Clock gate feeds by measured arrival
------------------------------------

Commit 127572f changed how each gate is hung. A first try with the traced delays (117 ps and
85 ps) and passes that moved each gate by its registers' measured offset diverged: the worst
gated offset went 128, 201, 178, 201 ps over four passes and the mclk mean rose to 579 ps,
because each gate's buffer stood at the gate and added its stub of up to 60 um to an upper tree
net, which delayed every register below that net. The buffer (now ``BUFx12f``) stands beside
the feeding net's driver instead, and a pass keeps a move only where it is expected to bring
the gate's registers nearer the ungated mean. On the same placed database the worst offset then
went 170, 75, 39, 34 ps. In the run below (the floorplan of commit a5ef26e, ``make ipt-cts
FLOW_CORES=8``) the eight passes gave 129, 128, 42, 29, 28, 37, 29 and 29 ps, with one or two
gates still moving between two nets at the end.

Arrivals at SS on ``build/ashlar_ipt/cts.odb`` of that run (placement parasitics, after setup
and hold repair):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min (ps)
     - Median (ps)
     - Max (ps)
   * - mclk registers without a gate
     - 7,384
     - 462
     - 505
     - 616
   * - mclk registers behind a gate
     - 2,427
     - 482
     - 515
     - 545
   * - fclk registers
     - 94
     - 508
     - 512
     - 518
   * - clock gate pins
     - 68
     - 364
     - 419
     - 437
   * - ``fakeram_256x64`` clock pins
     - 8
     - 494
     - 530
     - 533
   * - ``fakeram7_2048x39`` clock pins
     - 8
     - 510
     - 543
     - 558
   * - partition ``mclk`` pins
     - 8
     - 306
     - 344
     - 351

The gated registers now sit within the ungated ones. The latest registers are the 288 of
``u_pass_stage2`` at the east edge (615 ps), farthest from the mclk pin on the west edge; the
rest of the ungated registers end by about 560 ps. With the partitions' own trees (172 to
231 ps) their flops fall at about 480 to 580 ps, so flat insertion reaches about 616 ps and
the spread about 150 ps, against 595 ps and 100 ps. After the bounded repairs (setup at SS,
hold at SS and FF, 5,741 hold buffers) the stage report reads:

.. list-table::
   :header-rows: 1

   * - Check
     - Previous gate hanging
     - Measured gate feeds
   * - Setup at SS, mclk
     - -64 ps, 1,912 endpoints
     - -52 ps, 2,512 endpoints
   * - Setup at SS, crossbar hop / anchor address / inverted read
     - -35 / -58 / -43 ps
     - -28 / -19 / -24 ps
   * - Hold at FF, mclk
     - -95 ps, 869 endpoints
     - -68 ps, 711 endpoints
   * - Hold at FF, to the partitions
     - -45 ps, 338 endpoints
     - -45 ps, 342 endpoints

The hold repair ends with ``RSZ-0064`` (unable to repair all hold checks within the margin),
bounded at 1,500 iterations; before it the worst endpoint was a partition's scan input
(``u_port1/scan_in[0]``, -105 ps).

Repair after the tree
---------------------

Setup is repaired at SS alone in the tree's session (``repair_timing -repair_tns 0 -max_passes
100``) and hold at SS and FF in a session of its own (``-max_iterations 600``). Loaded with all
three corners, the same repair had not finished its first pass after five minutes, while at SS
alone a pass took about six seconds. The HB delay cells are freed for hold repair alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Setup at SS, worst and failing endpoints
     - -101.7 ps, 4,713
     - -51.9 ps, 3,808
   * - Hold at SS and FF, worst and TNS
     - -119.1 ps, -86.6 ns (5,505 endpoints)
     - -96.3 ps, -23.3 ns (6,058 buffers)

On ``build/ashlar_ipt/cts.odb`` with placement parasitics, by path group (SS setup, FF hold)::

    setup at SS by path group (ns, propagated clocks)
      crossbar_hop    WNS   -0.035  TNS    -0.592  failing    43 of    88 endpoints
      anchor_address  WNS   -0.058  TNS    -1.625  failing    55 of    64 endpoints
      inverted_read   WNS   -0.043  TNS    -0.386  failing    20 of  1079 endpoints
      mclk            WNS   -0.064  TNS   -32.735  failing  1912 of 30426 endpoints
    hold at FF by path group (ns, propagated clocks)
      to_partitions   WNS   -0.045  TNS    -7.766  failing   338 of   824 endpoints
      mclk            WNS   -0.095  TNS   -14.717  failing   869 of 30426 endpoints

The stage's own report stopped once on ``TT is not the name of a scene``, since the hold session
loads SS and FF alone; the report now skips corners that are not loaded, and the table above
comes from ``report_stage`` run again on the written database. Two runs of the hold session were
lost before it wrote its database: one at ``DPL-0033`` on the held muxes, one at the flow's own
``check_constrained``, which counts the resets' max-delay bounds and the scan clock pin as
unconstrained, where sign-off's early run passes them. The top's stages leave that check to
sign-off. The hold session that wrote the database ran on 12 threads, the others on 8.

Scan chains
-----------

``make scan-shift-ipt CHECK_TOP_NETLIST=build/ashlar_ipt/place.v`` on the placed top netlist and the
partition's final netlist passes all 40 chains: the top's eight chains hold 1,238 to 1,239 flops
(one lockup latch, in chain 7), the partitions' 1,120 to 1,121, a spread of 9.6% over all 40.

Routing
-------

The first routing run of the session (on the previous floorplan) reached no overflow in global
routing after 26 extra rounds, then stopped at pin access in detailed routing::

    [ERROR DRT-0073] No access point for u_port0/core_ready (ashlar_port).
    ... the same for u_port1, u_port3, u_port4, u_port5 and u_port7

The partition's flow puts its pins on its own M5 tracks (all 208 pins at 12 nm past a multiple
of the 48 nm pitch). The top placed the partitions on the 54 nm site grid alone, so in three of
the four columns their pins stood 30, 18 and 0 nm past the top's M5 tracks, and only column 2
(x = 168.048 um, a multiple of 432 nm) was on them. The floorplan now puts each partition's x
origin on a multiple of both (0.432 um), with a column pitch of 79.056 um, which makes the
channels between partitions 11.556 um. Placement on that floorplan read -37 ps at SS (crossbar
hop -37 ps, anchor address -17 ps, 1,511 mclk endpoints), within the placed bar of -50 ps.

The same run's global routing read setup -1,615 ps at SS (6,657 mclk endpoints) on
global-route parasitics, against -59 ps on placement estimates. Scripts on a copy of the
previous clock tree database (``global_route`` alone, then ``estimate_parasitics
-global_routing``) traced it:

- On the previous placed database, with congestion allowed and no rounds of overflow removal,
  18,005 of the 23,900 overflow stood in GCells of no horizontal capacity along the partition
  rows' pin edges, and the largest part of the rest where the hub's column meets the south row
  (x 140 to 200 um, y 80 to 120 um).
- After the 30 rounds, 787 nets with more than 80 um of wire had over twice their bounding
  box; one of 56 um carried 50 fF, and each such net cost up to 450 ps.

.. list-table::
   :header-rows: 1

   * - Global routing of the previous tree database
     - Setup at SS
     - Nets over twice their box
     - Time
   * - stock layer assignment
     - -1,139 ps
     - 787
     - about 32 min
   * - ``-resistance_aware``
     - -236 ps
     - 355
     - 39 min
   * - ``-critical_nets_percentage 30``
     - -1,460 ps
     - 880
     - 33 min
   * - ``-use_cugr``
     - -2,956 ps, 42,307 overflow left
     - -
     - 1 min

Resistance-aware layer assignment moved the long runs to M6 and M7 (M7 usage 7.7% to 13.9%) and
cut the wire by 8%. The top's settings now give it to the route stage (commit a5ef26e).

A floorplan with the anchor columns turned to face outward (pins toward the channels beside the
inverted pairs, instead of toward the hub) was placed and globally routed as a trial. It placed
as well (-9 ps), but with no rounds of overflow removal its overflow outside the pin edges rose
from 5,895 to 15,884, in the channels beside the anchor group, so the hub stays as specified.

Routing run on the track-grid partitions
----------------------------------------

``make ipt-route FLOW_CORES=12`` on the floorplan and tree of commit a5ef26e, with
``-resistance_aware``. Global routing reached no overflow after its rounds of overflow removal,
in about 50 minutes beside a CI run (usage 18.7%; M6 28.8%, M7 12.9%; 1,112 mm of wire), and
read, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - After the tree (placement estimates)
     - Global route
   * - Setup at SS, mclk
     - -52 ps, 2,512 endpoints
     - -94 ps, 1,543 endpoints, TNS -23.9 ns
   * - Setup at SS, crossbar hop / anchor address / inverted read
     - -28 / -19 / -24 ps
     - -27 / -35 / -39 ps
   * - Hold at FF, mclk
     - -68 ps, 711 endpoints
     - -61 ps, 469 endpoints
   * - Hold at FF, to / from the partitions
     - -45 / -18 ps
     - -41 / -27 ps

Detailed routing found access points for every pin, partitions' included, then stopped in its
first round::

    Failed to find a path between pin u_core.g_inverted\[1\].u_bank.u_sram.u_macro/rd_out[9] and source aps:
    ( 464 455 5 ) (Idx) / ( 43890 138640 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_core.g_inverted\[1\].u_bank.report_word\[9\]
      in worker of routeBox ( 39900 135660 ) ( 43890 139650 ).

42 pins failed before the stop: 32 of inverted banks 1 and 3 (``rd_out``, ``wd_in``,
``addr_in``, ``clk``) and 10 others. The fakeram pins are 24 nm squares on M4 at the pin edge.
A script on the floorplan database counted the tracks through each bank's ``rd_out[9]``: every
bank had an M5 track through it, but banks 1, 3, 5 and 6 had no M3 track, since the banks stood
on the 54 nm site grid. Banks 5 and 6 may not have been reached before the stop. The floorplan
of commit ce09ea1 puts each SRAM on the partitions' 0.432 um grid, where the same script finds
an M3 and an M5 track through the pin of every bank. That floorplan has not yet been placed,
and the cause has not been confirmed by a routing run. The route stage now saves
``route_global.odb`` after global routing, so that detailed routing can be tried again without
it.

Placement on the macro grid
---------------------------

``make ipt-route FLOW_CORES=12`` from the floorplan of commit ce09ea1. Placement read -16 ps at
SS (crossbar hop -16 ps, anchor address +1 ps, inverted read +44 ps, 14 mclk endpoints), and
the floorplan mode of ``scripts/targets.tcl`` on its database passed all eight items: channels
11.556 to 11.792 um over 17 channels, 0 of 24 macros misoriented, 0 of 1,473 pins on the wrong
edge, eight top chains of 1,238 to 1,239 flops. The placement picture in ``ashlar_ipt_place.png``
was this run's until run 14b's replaced it (``credits_views.rst``).

The clock tree stage of the same run (``build/ashlar_ipt/cts.odb``, placement parasitics, SS):
mclk registers without a gate 434 to 574 ps (median 480 ps), behind a gate 443 to 517 ps, fclk
registers 509 to 522 ps, clock gate pins 313 to 411 ps, SRAM clock pins 482 to 549 ps and
partition ``mclk`` pins 300 to 343 ps, so the partitions' flops fall at about 472 to 574 ps.
Flat insertion then reaches about 574 ps, within 595 ps, and the spread is about 140 ps against
100 ps. The gate-feed passes ended at a worst gated offset of 57 ps, with nine gates still
moving. After the bounded repairs (5,154 hold buffers) setup at SS reads -62 ps (1,793 mclk
endpoints; anchor address -46 ps) and hold at FF -80 ps inside mclk (564 endpoints, worst at a
scan input) and -45 ps into the partitions (340 endpoints). Its routing stage was stopped in global
routing, and its detailed routing was never reached.

Routing with the SRAM pins on the M4 tracks
-------------------------------------------

The machine was replaced between sessions, so every result below was rebuilt from committed
files: ``make port-handoff FLOW_CORES=8`` and ``signoff run signoff/ashlar_port.toml -j 3
--record`` (SIGNOFF PASS, 26 passed, with the same figures in ``signoff.csv`` as before), then
the top with ``make ipt-route FLOW_CORES=12``.

The macro-grid floorplan of commit ce09ea1 was routed first. Global routing reached no overflow,
and detailed routing stopped again in its first round with DRT-0255, on 63 pins: 19 of inverted
bank 1, 15 of bank 3, 21 of anchor banks 0 to 3 and 8 of cells beside them. The M3 track that the
macro grid put through each pin was not the cause, since M3 lies under the macro's M1 to M4
obstruction and gives no access. The router's own warnings named it: no track passed through
the centre of any SRAM pin (DRT-0419 on every bank), and no track crossed the pins of anchor
banks 2, 3, 6 and 7 at all (DRT-0418). The pins are 24 nm squares on M4 at 12 nm past a multiple
of 48 nm from the macro's origin, and the M4 tracks lie at 12 nm past a multiple of 48 nm. With
the y origins on the 270 nm row grid, the banks' pin centres stood 12 nm (inverted banks), 6 nm
(anchors 0, 1, 4, 5) and 24 nm (anchors 2, 3, 6, 7) off the tracks, and a via or wire on the
nearest track overhung the pin into the obstruction.

The floorplan of commit 5a99d0d puts each SRAM's y origin on a row whose pins' centres lie on
M4 tracks (a 2.16 um grid, the least common multiple of 270 and 48 nm; the anchor gap becomes
1.2 um) and stops with FLW-0042 when any SRAM pin centre is off the M4 tracks or has no M5 track
through it. Run on the previous positions, the check stopped on all 1,848 SRAM pins. The same
commit keeps the clock-gate feeds of the pass with the smallest worst offset, since the passes
cycle.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, FF hold)
     - Result
     - Time
   * - placement
     - setup -13 ps (crossbar hop; 8 mclk endpoints), 58,182 cells
     - 753 s
   * - clock tree, gate passes
     - worst gated offset 127.8 ps at the first pass, 39.4 ps after the last, 30.3 ps with the
       best pass's feeds restored
     - 262 s
   * - clock tree, bounded repair
     - setup -53 ps (1,633 mclk endpoints), hold -81 ps inside mclk (463), -45 ps into the
       partitions (330); 5,386 hold buffers, RSZ-0064 at 1,500 iterations; 64,486 cells
     - 478 s
   * - global routing
     - no overflow after 28 of 30 extra rounds; usage M2 13.6%, M3 27.0%, M4 11.4%, M5 17.1%,
       M6 30.0%, M7 14.9%; 1,146 mm; setup -233 ps (4,289 mclk endpoints), hold -72 ps
     - about 32 min
   * - detailed routing
     - no DRT-0418, DRT-0419 or DRT-0255; violations 22,461, 4,778, 3,892, 287, 63, 19, 1, 1,
       0 over nine rounds; 1,007 mm, 800,919 vias
     - about 36 min

The whole route stage took 71 minutes. The routed picture was then ``ashlar_ipt_route.png``, since replaced.

The routed top is slower than its global routing. Extracted, the ECO stage read setup -574 ps
at SS (4,972 mclk endpoints, TNS -1,074 ns) and 1,032 slew or capacitance violations. A script
on ``route.odb`` found 118 nets over 50 um whose wire is more than three times their bounding
box; 63 of them lie in the junction of the hub with the south partition row (x 150 to 215 um,
y 80 to 160 um), where the router's and credit pool's logic fills the channel between
partitions 5 and 6 and the channel under the band. There, nets of 50 to 90 um were routed 330
to 450 um long. The worst path starts outside that region, at a register of inverted bank 3 whose
output net carried 80.6 fF with a slew of 1,045 ps; that net was not traced.

ECO on the routed top
---------------------

``make ipt-handoff FLOW_CORES=12`` from the routed database above (``flow/scripts/eco.tcl``, SS
and FF loaded). Extracted, the routed top read setup -574.3 ps at SS and hold -58.0 ps, with
1,032 slew or capacitance violations. The repair went as follows:

- ``repair_design`` found 266 slew and 4 capacitance violations on its estimates, inserted 125
  buffers and resized 35 cells;
- the setup repair (sizing, threshold and pin swaps alone, 100 passes on the worst endpoint)
  resized 996 cells, 967 of them by threshold, and left -111.9 ps on its estimate (942 endpoints);
- the hold repair inserted 350 buffers and ended with RSZ-0064 at -34.2 ps;
- in all, 2,840 cells were added, 1,017 resized and 3,024 rewired, and 7,765 nets were to be
  rerouted.

The first run rerouted only those nets. Its detailed routing stopped in its first round with
``[ERROR DRT-1231] Pin u_core.g_inverted\[3\].u_bank.queue\[6\]\[6\]$_DFFE_PP_/SE does not have
access point``, on a flop whose net the repair had not touched. Commit 64dbbab lets a level's
ECO destroy every signal net's wires, so that the router works from the global routing guides
alone, and the top's settings ask for it. The second run rerouted all 69,492 signal nets with no
router violations (first round 22,240, then down to 3 and 0), and the stage took 2,045 s:

.. list-table::
   :header-rows: 1

   * - Check (extracted)
     - Routed, before the ECO
     - After the ECO
   * - Setup at SS, mclk
     - -574 ps, 4,972 endpoints, TNS -1,073.6 ns
     - -761 ps, 4,610 endpoints, TNS -584.6 ns
   * - Setup at SS, crossbar hop / anchor address / inverted read
     - -375 / -58 / -44 ps
     - -177 / -36 / -35 ps
   * - Hold at FF, mclk / from the partitions / to the partitions
     - -56 / -41 / -46 ps
     - -34 / -16 / +3 ps
   * - Own cells, SLVT share
     - 64,486, 16.4%
     - 67,326, 17.1%

The repair halved the total negative slack and the hold misses, but the full reroute made the
worst path worse. The cause lies before the ECO: global routing already read -233 ps with 4,289
failing endpoints, and detailed routing put nets of the crowded hub junction several times their
bounding box. The next step is the placement in that junction (room for the router's and credit
pool's logic outside the channels between partitions 5 and 6 and under the band), judged at
global routing before detailed routing is run again.

The GDS merge then stopped on empty fakeram cells: their LEFs name a FOREIGN cell, so KLayout
read them as empty cells waiting for a layout that the kit does not ship. ``gds.py`` now takes
every macro's geometry from its LEF (commit 2c8c7dd). The top's ``mode_func`` step stopped with
STA-0392, since ``finish.tcl`` called the shared ``report_timing_groups`` with the top's list of
group names; the top now writes its own stage report there (commit 7c6d086).

Sign-off run on the routed top before its ECO
---------------------------------------------

To learn the top's sign-off failures while the ECO ran, the routed database before the ECO was
finished and streamed outside the flow (``finish.tcl`` with ``FINISH_STEP=final`` at SS on a
copy of ``route.odb``, and ``gds.py`` with the LEF geometry of the SRAMs), and ``signoff run`` was
given a copy of ``signoff/ashlar_ipt.toml`` that points ``[files]`` at those results (``-j 3``,
its own ``--out``). It is no sign-off of the flow's final database. Its groups, in the order they
ended:

.. list-table::
   :header-rows: 1

   * - Group
     - Result on the routed database before the ECO
   * - lock, placement, size, design, bench, coverage
     - pass
   * - antenna, grid, equiv, crossings, parasitics, corners, macros, power, routing, rtl, gatesim
     - pass, apart from the pending row each still had (rows now removed)
   * - structure
     - six unread inputs not listed: ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:29]``,
       each unread by design; now listed under ``[[allow]]`` (commit 7c6d086)
   * - slack
     - setup -574 ps (func, SS; 5,035 endpoints), hold -56 ps (func, FF), hold -189 ps in shift
       mode from ``scan_in[20]`` into ``u_port3``
   * - electrical
     - 1,022 pins over the 0.32 ns slew limit at SS (worst 2.16 ns), 9 to 11 over the capacitance
       limit (worst 80.6 fF)
   * - ir
     - static drop 2.91% on VDD and 3.01% on VSS against 2%, worst at the east edge (x 322.8 um)
   * - lvs
     - the wells item reports 1,344 n-wells without a tap (below)

The n-wells that the lvs check reports all stand at x = 280.422 um and the like, the centre of a
partition. A KLayout script on the partition's GDS (``build/ashlar_port/final.gds``, layer 1/0,
merged) counted 168 n-wells, all centred at x = 33.75 um in the partition, and 8 x 168 is 1,344: the
check counts the partitions' n-wells, inside blocks that it traces only to their pins, and none
of the top's own rows. The partition's own sign-off run passes its wells item. The item stays
open as a 'tool:' row in ``signoff/pending``.

Checks on the final databases
-----------------------------

On the final databases of this run (``make targets-ipt targets-port``, ``make scan-shift-ipt``,
``make flat-timing-func-SS flat-timing-func-FF``):

- the targets script passes all ten items of the top (hold buffers 6.27% of cell area against
  10%, SLVT 17.1% of cells against 28%, channels 11.556 to 11.792 um, eight chains of 1,238 to
  1,239 flops, 32 partition chains pin to pin, no pin on the wrong edge, no macro misoriented,
  nothing above M7) and all nine of the partition;
- the scan-shift simulation passes all 40 chains on the final top netlist with the final
  partition netlists (1,120 to 1,239 flops, spread 9.6%);
- flat timing in func mode: setup -761 ps at SS and -401 ps at FF, hold +15 ps at SS and -33.5 ps
  at FF; mclk insertion 514 ps (earliest 386 ps) within 595 ps, mclk skew 127.9 ps over 42,572
  registers against 100 ps, fclk 480 ps and 31 ps, every pclk within 158 ps and 20 ps. The shift
  mode and TT sessions were not run.

Sign-off run on the final top
-----------------------------

``signoff run signoff/ashlar_ipt.toml -j 8`` on the flow's final database and GDS of this run,
started before the pending list above was rewritten, so groups that pass failed only on their
old pending rows. Groups that ended before this record, with the time into the run:

.. list-table::
   :header-rows: 1

   * - Group
     - Result on the final top
   * - lock, size, placement, design, bench, coverage, exceptions, constrained, sdc, mutants
     - pass (mutants after 2,334 s)
   * - antenna, structure, grid, crossings, parasitics, corners, equiv, power, macros, routing,
       gatesim, rtl
     - pass, apart from their old pending rows; rtl notes that 4 of 32,430 compare points rest on
       20,000 random cycles
   * - slack
     - setup -761 ps at SS (func; 4,667 of 21,675 endpoints), -540 ps at TT, -401 ps at FF; hold
       -34 ps at FF and -12 ps at TT (func); hold -146 ps at FF in shift mode from ``scan_in[20]``
       into ``u_port3``; two scan outputs -39 ps
   * - electrical
     - 661 pins over the slew limit at SS (worst 2.16 ns), one or two over the capacitance limit
       (58.2 fF)
   * - clocks
     - clock slew 101 ps at TT against 60 ps on 132 of 9,906 register clock pins; the other 11
       items pass
   * - ir
     - static drop 2.91% on VDD and 3.01% on VSS against 2%
   * - lvs
     - the wells item as above (1,344 n-wells, the partitions'); the other six items pass

The drc group then ended open: 404 markers of M4.S.2 (horizontal M4 spacing of 40 nm) on the 278
of 1,386 windows that the deck ran, the first at (166.80, 125.63) um, at the pin edge of anchor
bank 4; their cause is not yet traced. The other three items passed. The run ended ``SIGNOFF FAIL ashlar_ipt: 11 passed``, the failed groups being those that
failed only on their old pending rows, and levels on its old row; power reads 135.19 mW. The run
was not recorded (no ``--record``), so the record item stays open.

Causes of the routed top's failures
-----------------------------------

Scripts on the routed and final databases of the run above traced each failure of its sign-off
run. Each cause and the change that followed:

- **Setup and slew.** Routed wire per 4 um bin and layer showed M4 at 80 to 90% of its tracks,
  and M6 at 60 to 80%, in the strip under the band between x = 100 and 220 um. Of the 46,390 um
  of M4 and M6 wire in that strip, 42,900 um belonged to nets between cells placed in it, for
  example the result register of inverted bank 0 at (106, 111) um feeding eight response muxes
  at x = 147 to 199 um. The placer had filled both strips beside the band to its target density
  of 0.60 with the response network and its buffers. The nets with the worst slew (up to 2.1 ns)
  were buffered by the ECO and still ran four to seven times their box there.
- **Shift-mode hold and the worst slew pins.** The scan-clock and scan-mode nets to the ten clock
  muxes (``sclk`` through one AND gate, about 890 um each) were unbuffered: slew 2 to 3 ns at the
  far muxes. They are constant in the functional mode that the flow times, so ``repair_design``
  skipped them. In shift mode the scan clock then reached ``u_port3/pclk`` at 524 ps, against
  344 ps at the top's registers, and its scan input missed hold by 146 ps.
- **Clock slew.** The worst register clock pin sat on a leaf of 40 sinks with 103 um of wire
  behind a ``BUFx24``: the wire's resistance, not the driver, set the 101 ps.
- **IR drop.** Fed at the M7 pin shapes on the die edges, the drop read 2.9 to 3.0%. Fed where
  the spec says (the chip grid's crossings with every M7 strap, every 43.2 um), it read 3.7% on
  the same database, worst at the east edge's output buffers, which no M7 strap crossed, and in
  the channels between partitions.
- **DRC.** Every one of the 404 M4.S.2 markers is an edge pair between an SRAM signal pin and
  the same SRAM's M4 supply bar: the kit's LEF puts ``rd_out[16]`` of ``fakeram_256x64`` at x = 0
  to 0.024 um and the bars from x = 0.048 um, 24 nm apart against 40 nm. The GDS drew the LEF
  abstract into the SRAM cells, since the kit has no layout for them.

Trials on copies of the databases, each a script run outside the flow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Global routing of the tree database, every layer derated 0.25 (the run above)
     - setup -233 ps at SS (4,289 endpoints, TNS -313.7 ns), 28 rounds, 1,146 mm, 28 min
   * - The same with 0.10 on M4 and M6 and 0.15 on M5 and M7
     - -148 ps (1,796 endpoints, TNS -51.9 ns), 19 rounds, 1,059 mm, 12 min; detailed routing's
       first round left 20,642 violations against 22,461
   * - Placement at density 0.45, then tree and global routing as in the line above
     - placement -21 ps, tree -69 ps; global routing -94 ps (1,919 endpoints, TNS -32.5 ns),
       14 rounds, 1,123 mm, 9 min
   * - Placement with partial blockages (30%) over both strips and the six channels between
       partitions
     - stopped in placement with DPL-0036
   * - ``repair_design`` on the placed database with ``scan_mode`` free
     - 17 buffers on the two nets, no other change
   * - IR drop of the final database, feed points on the full-height M7 straps
     - VDD 3.66%, VSS 3.75%
   * - The same grid rebuilt with M7 every 10.8 um (pdngen on a copy)
     - VDD 2.52%, VSS 2.52%, worst at the east edge's output buffers
   * - M7 every 10.8 um and M5 every 5.4 um
     - VDD 2.51% (worst at a clock-gate buffer in a band channel), VSS 2.14%
   * - LVS of the final GDS with the SRAM cells cut to their outline
     - six of seven items pass (the wells item as before); the SRAMs are taken as their LEF pins

The flow of commit 00081d3 takes these changes: placement at a target density of 0.45,
per-layer derating for global routing, design repair with ``scan_mode`` free, leaves of 30 sinks
within 40 um, M7 straps every 10.8 um with an extra M5 pair along the east edge (rather than M5 every
5.4 um, which would take M5 tracks from the hub's column), feed points generated
from the grid (``scripts/power_sources.py``, held to ``pdn.odb`` by ``make ipt-sources``), and
SRAM cells cut to their outline in the GDS (``flow/ashlar_ipt/sram_outlines.py``).

Run on the spread placement
---------------------------

``make ipt-handoff FLOW_CORES=12`` on commit 00081d3, from the floorplan on (the partition's final
views unchanged). Placement ran beside the trials above, so its time is longer than on an idle
machine.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, FF hold)
     - Result
     - Time
   * - placement
     - setup -21 ps (426 mclk endpoints; crossbar hop -7 ps, anchor address -14 ps), 59,193 cells;
       the two scan nets to the clock muxes now buffered
     - 1,162 s
   * - clock tree
     - gate passes from 130.1 ps to 35.5 ps of worst gated offset; setup -53 ps (3,207 mclk
       endpoints), hold -28 ps inside mclk (220) and -45 ps into the partitions (334);
       3,857 hold buffers (5,386 before), RSZ-0064 at 1,500 iterations; 64,089 cells
     - 648 s
   * - global routing
     - no overflow after 12 of 30 rounds; usage M2 15.7%, M3 29.5%, M4 12.2%, M5 13.0%,
       M6 23.7%, M7 7.6%; 1,122 mm; setup -80 ps (691 mclk endpoints, TNS -10.0 ns), hold
       -42 ps into the partitions
     - 9 min
   * - detailed routing
     - violations 18,077, 2,852, 1,688, 68, 16, 16, 0 over seven rounds; 1,000 mm, 740,922 vias;
       12 nets over 50 um with more than three times their box (118 before), none in the hub's
       junction with the south row
     - route stage 2,087 s
   * - extracted, before the ECO
     - setup -153 ps (3,245 mclk endpoints, TNS -90.9 ns; crossbar hop -68 ps), hold -44 ps,
       84 slew or capacitance violations
     -
   * - ECO (every signal net rerouted)
     - 2,201 cells added, 584 resized; 68,445 nets rerouted with 0 router violations; setup
       -105 ps (1,928 mclk endpoints, TNS -41.6 ns; crossbar hop -49 ps), hold +6.4 ps, every
       group's hold met at FF; 66,290 cells, SLVT 18.5%
     - 2,138 s

Against the previous run, the route stage took half the time, and the routed top's worst setup
went from -761 ps to -105 ps and its total from -584.6 ns to -41.6 ns. On the final databases
``make targets-ipt targets-port`` passes all ten and all nine items (hold buffers 4.71% of the top's
cell area, SLVT 18.5% of cells, channels 11.556 to 11.792 um), and ``make scan-shift-ipt``
passes all 40 chains (1,120 to 1,239 flops, spread 9.6%). The routed picture,
``ashlar_ipt_route.png``, was this run's until the run of ``top_channels.rst`` replaced it.

Sign-off run on the spread placement
------------------------------------

``signoff run signoff/ashlar_ipt.toml -j 10 --record`` on the flow's final database and GDS of the
run above, with the pending list of that commit, ended ``SIGNOFF OPEN ashlar_ipt (not signed off):
24 passed; open: ir, lvs, slack, clocks, electrical`` in 2,717 s, and wrote the top's figures to
``signoff.csv`` for the first time. drc now passes: with the SRAM cells cut to their outline, no
rule outside the stock list has a marker, and lvs takes the SRAMs as their LEF pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Previous final top
     - This run
   * - slack, setup at SS (func)
     - -761 ps, 4,667 endpoints, 589 ns
     - -105 ps, 1,973 endpoints, 42.3 ns
   * - slack, hold (func)
     - -34 ps at FF, -12 ps at TT
     - met at SS, TT and FF
   * - slack, hold (shift)
     - -146 ps at FF, ``scan_in[20]`` into ``u_port3``
     - scan inputs met; host response outputs -52 ps at FF (71 of 619 port endpoints), 6
       endpoints inside the top at -0.6 ps
   * - electrical, slew at SS
     - 661 pins, worst 2.16 ns
     - 8 pins, worst 0.355 ns; TT and FF pass
   * - clocks, clock slew at TT
     - 132 of 9,906 pins, worst 101 ps
     - 1 pin, 69.1 ps; port skew 53.2 ps at 1 of 585 mclk port registers against 50 ps
   * - ir, static drop (TT)
     - 2.91% / 3.01%, fed at the M7 pins on the die edges
     - 5.11% / 3.06%, fed at the chip grid's 274 crossings a rail
   * - drc
     - 404 M4.S.2 markers inside the SRAMs
     - pass
   * - lvs
     - wells (the partitions' 1,344 n-wells, 'tool:' row)
     - the same
   * - power
     - 135.19 mW
     - 135.91 mW

The scan-clock buffering moved the shift-mode hold from the partitions' scan inputs to their host
response outputs. The scan clock now reaches the pclk muxes early, so the partitions launch in
shift mode ahead of the top's mean arrival, against which the output ports are timed. The flow
repairs the functional mode alone, which does not see either path.

The IR figure rose although the grid is denser. A script on ``pdn.odb`` counted the vias of each
rail: the row at y = 106.11 um, the first full row above the south partitions, has 19 vias to M5
where a full row has 94. The top's M5 straps stop at the partitions' grid halo of 2.16 um, which
ends exactly on that rail, so pdngen puts no via there. On this run's placement the strip's clock
buffers (``clkbuf_4_0_0_mclk_selected_regs`` among them) stand on that row, and its cells read up
to 35.8 mV. The grid was rebuilt on copies of the final database (pdngen after ``pdngen -ripup``,
then ``signoff run --only ir``), which leaves the flow's own grid untouched:

.. list-table::
   :header-rows: 1

   * - Grid on a copy of the final database
     - VDD
     - VSS
   * - as built (partition grid halo 2.16 um)
     - 5.11%, the rail at y = 106.11 um
     - 3.06%, clock-gate buffers at (224.6, 261.4) um
   * - halo 2.025 um, so the M5 straps cross that rail (97 vias on it)
     - 2.93%, clock-gate buffers at (224.6, 261.1) um
     - 3.06%, the same buffers
   * - halo 2.025 um and M5 every 5.4 um
     - 2.93%, the same buffers
     - 2.15%

What remains is local to the clock-gate buffers, which the tree stage stands beside the driver
of their feeding net, so that several ``BUFx12f`` share a few sites. Neither grid change is in the
flow yet.

Flat timing of both levels on the final databases (``make flat-timing``, all six sessions):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func SS
     - -104.9 ps (TNS -42.3 ns)
     - +11.6 ps
   * - func TT
     - +128.6 ps
     - +9.9 ps
   * - func FF
     - +163.7 ps
     - -1.4 ps (TNS -6.5 ps)
   * - shift SS / TT / FF
     - met
     - -20.2 / -34.1 / -47.2 ps, at the host response outputs

At SS, mclk reaches the registers of both levels at 395.8 to 502.9 ps, a skew of 107.1 ps
over 42,572 registers against 100 ps (127.9 ps before); fclk at 500.1 to 518.4 ps; every pclk
within 146 ps and 13 ps.
