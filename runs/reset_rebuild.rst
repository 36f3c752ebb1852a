Run 15: reset handshakes, register names and host budgets through the views
===========================================================================

Two RTL mends, each found by a failing case of repeated or overlapping resets, and three flow
changes: the top's synthesis keeps every register's name, the top's constraints count the host
budgets from the partitions' mean ``pclk`` arrival when the partitions are read as views, and flat
timing stitches the boundary nets of both levels into one. Both levels were rebuilt from synthesis
at 3de49dc (run 15). The partition is signed off there. The top ends 6.6 ps short of setup at SS,
and flat timing reads its ``mclk`` window 12.9 ps wider than the limit. A third RTL change
(aa9257e) followed for the four-state reset check, and neither layout carries it.

Reset handshake of the asynchronous FIFO
----------------------------------------

A host reset asserted again one cycle after its release made the link's ingress FIFO replay old
requests. The write half's reset request is released by the read half's acknowledgement. The
acknowledgement of the first handshake was still high when the second pulse raised the request
again, so the write half dropped it at once. The read half, which had seen the request fall and
rise, lowered its acknowledgement for one cycle and raised it again. The write half took that gap
for the end of the handshake, accepted a request, re-entered reset and cleared its pointer, while
the read half had already taken the advanced pointer through its synchronizer. It then read old
words.

Each half now raises a new request only once it sees the other half's acknowledgement low
(``ashlar_async_fifo.sv``, 3de49dc). A reset that comes back while the old acknowledgement is
still seen keeps its half stopped and asks again after it falls. If the reset has ended by then,
the pointers that the last handshake cleared have not moved.

The bench's ``reset_host`` now moves link 5's ``pclk`` onto ``mclk``'s edges, fills its ingress
FIFO with ``rsp_ready`` low, and sweeps 221 shapes of two ``host5_rst_n`` pulses in quarter cycles
(first low 4 to 8 cycles, high 1 to 4, second low 4 to 6), each starting a tenth of a cycle ahead
of a ``pclk`` edge. On the RTL before 3de49dc 21 shapes fail, among them 8/1/4 and 5.25/3/4
(``port 5 response tag 281 code 4 block 0 attr 0 matches no outstanding lookup``). At this RTL all
221 pass, with 7,033 requests accepted and 3,053 answered on link 5.

Result after overlapping resets
-------------------------------

With no command pending, ``mrst_n`` followed by ``ahb_hresetn`` ended with result 5. While
``mrst_n`` was active the ``mclk`` side copied the request toggle, and the ``fclk`` reset's clear of
that toggle then looked like a new command for one cycle, which the abort branch took. A toggle
change that comes with ``fclk_reset_seen`` now aborts nothing (``ashlar_command_sync.sv``, 3de49dc).

The bench's ``reset_ahb`` adds four cases after the four cut-off ones: one or two finished inserts,
then the same overlap with either reset first, after which STATUS must read exactly 0. On the RTL
before 3de49dc the case with one CMD write and ``mrst_n`` first fails (``result 5, STATUS 0000000a,
expected 0``). The four cut-off cases still end with 5.

Register names in the top's synthesis
-------------------------------------

Run 14b's top failed sign-off's ``rtl`` check: 127 flops of the final netlist and 102 RTL registers
had no partner. Two causes were found in the synthesized netlist:

- ``synth`` packed small arrays into fewer, wider words. The crossbar's ``start_wait``, eight words
  of four bits, came out as two words of sixteen, so ``start_wait[2]`` to ``start_wait[7]`` had no
  flop of that name and the bits of ``start_wait[0]`` and ``[1]`` meant others.
- Each queue's read pointer came out twice, once under its name and once as an unnamed flop with
  the same inputs, made by ``synth``'s memory passes for the queue's read port (64 copies, in the
  input queues and both kinds of bank). Flops that ``dffunmap`` and ``clockgate`` rebuild also kept
  generated names.

The top's synthesis script now runs ``proc``, ``flatten``, ``memory_collect`` and ``memory_map``
ahead of ``synth``, as sign-off's own reading of the RTL does, and names every flop after the
register bit that it drives (``splitnets``, ``rename -wire``) ahead of ``dfflibmap``
(``flow/common/synth_clock_gates.tcl``, 7212ddd). The synthesized top then had 10,217 flops
(64 fewer), 5 with generated names against 69, and 53,528 cells in the synthesis report.
``signoff run --only rtl`` on that netlist, read from the top's floorplan database, passed all
seven items in 410 s, with four compare points of ``u_core.u_epochs`` resting on random cycles.

Host budgets through the partition views
----------------------------------------

The integration notes count every port budget from the clock's mean arrival at the registers
that take the port. For ``pclkp`` those registers are inside the partition. Flat timing sees them,
147 ps after the edge at SS in run 14b. The top's constraints, read with the partitions as Liberty
views, saw none and counted from the edge, so sign-off passed ``hostp_rsp_ready`` at +126 ps
where flat timing failed it by 109 ps. With that slack, the tree stage's and the ECO's hold repairs
put five to eight hold buffers on each ``hostp_rsp_ready`` and ``hostp_req_valid`` (29 ps each at
SS), where the hold check through the view asked for about 20 ps at FF.

The partition's view step now also writes, for each corner, the mean insertion of each clock
behind its pin over clock-pin slew (``ashlar_port_CORNER_insertion.tcl``). Where a partition is a
view and the clocks are propagated, the top's functional SDC counts the host budgets from the
partition's ``pclk`` pin and adds that insertion at the pin's slew (4176d90). Input setup and
output hold then count from the registers' mean arrival, as flat timing counts them. Input hold and
output setup stay counted from the pin, which is earlier by the insertion and so the stricter
reading: sign-off restates a port delay on a view as written against the pin, and would fail an
input ``-min`` or an output ``-max`` moved by the insertion. Before the tree, and in flat timing,
the SDC still uses ``at_mean_arrival``. An early sign-off run on the synthesized top passed
``sdc``, ``constrained`` and ``exceptions`` with the new SDC.

Flat timing at the boundary
---------------------------

Flat timing was found to read both levels' wires on every boundary net already, but only because
the top's SPEF was read before the partitions' with ``-path``: read the other way round, the top's
net replaces the partition's without a warning. The partition ports' couplings were dropped in
either order (584 of 1,525 boundary nets, 46.3 fF in all, at most 0.28 fF on one net).
``scripts/stitch_spef.tcl`` now merges each boundary net of the top with the partition's net of
that pin into one net, and flat timing fails its new ``boundary_parasitics`` and ``annotation``
items on any net left off (c5c71c2). On run 14b the figures moved by 0.2 ps at most.

Compared with the top read through the partition's views on run 14b (186 partition pins of
``u_port1`` and ``u_port6`` a corner, worst slack through each pin), flat timing reads hold out of
a partition 1.1 ps better at FF (0.5 to 3.1 ps) and 1.0 ps better at SS. The 5 to 8 ps by which
flat timing used to read that hold worse, on which the closing ECO's 12 ps boundary hold margin
rests, is not there on run 14b. Into a partition, flat timing reads hold 5.9 ps worse on average
at FF (up to 33 ps) and 14.8 ps worse at SS (up to 77 ps), but the worst pin agrees within 0.1 ps
(``u_port6/mrst_n``, 65.06 ps flat, 65.15 ps through the view). Where that spread comes from in the
views was not looked into.

Partition layout and sign-off
-----------------------------

``make port-handoff FLOW_CORES=8`` rebuilt the partition from synthesis in 30 minutes. The ECO
added 78 hold buffers and rerouted 156 nets with no router violations (setup 77.8 ps, hold 0.7 ps
before and 10.0 ps after, margin 10 ps). The final partition holds 18,398 cells, 3,285.1 um2,
55.9% of its core, SLVT 15.8% of cells. Its views put the mean ``pclk`` insertion behind the pin
at 88.8 ps at SS for 40 ps of clock-pin slew.

``signoff run signoff/ashlar_port.toml -j 4 --record``, with the bench of 6c16674, ended
``SIGNOFF PASS ashlar_port: 26 passed`` in 80 minutes beside the top's build: setup +77.7 ps at
SS, hold +10.0 ps at FF, 3.67 mW on the workload, 15,789 cells at synthesis. Mutants read 28 of
30 and 16 of 20 in control. The draw changed with the FIFO's lines, and its survivors are 6, 30,
92, 96, 102 and 106:

- 6, tracker entry 5's request clock inverted, and 96, ``stage1_valid`` not flushed: as before
  (``top_grid_eco.rst``).
- 92 and 102, a FIFO half that ignores its own reset in ``rd_stop_next`` or ``wr_stop_next``: as
  before (there 92 and 103), the half still stops through the other half's acknowledgement.
- 106, ``update_select[0]`` stuck at 1 in the tracker's ``selected_busy``: as the former 107, the term is redundant,
  since every response names a busy tracker entry.
- 30, the whole term ``busy[i] & update_select[i]`` stuck at 0, is new in this draw and has no
  killing test. It holds ``selected_busy`` at 0, which blocks every fill of the victim cache from a
  response. Why the partition's bench runs do not see that was not looked into.

Four-state reset check after the handshake mend
-----------------------------------------------

``make xcheck`` failed at 3de49dc: ``rsp_valid`` of every link stayed unknown for all 3,000 cycles
after reset. At power-up both halves of a FIFO are in reset with their handshake flops unknown. A
half now raises its request only from a known-low acknowledgement, and each half's acknowledgement
followed the other's request, so the unknown value went round the loop and never cleared. Each
half now acknowledges only once its own reset has ended (aa9257e). With both resets active the
acknowledgements are then 0, both requests are raised, and the handshake runs as before once the
resets end, the reading half last, as the specification says. ``make xcheck`` passes again, and
the bench at both levels passes on this RTL (22 and 13 items, with the 221 pulse pairs of reset_host).

Run 15's layouts were built and signed off at 3de49dc, before this change. The next layout
carries it.

Top layout
----------

The top was rebuilt from synthesis at 3de49dc with the new synthesis script and constraints,
``make ipt-place`` and then ``make ipt-handoff`` on 12 threads, beside the partition's build and
sign-off (16:58 to 21:10).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 14b
   * - placement (ideal clocks), setup at SS
     - -5 ps, 1 endpoint
     - -14 ps, 84 endpoints
   * - clock tree, after its repairs
     - -44 ps at SS (1,307 endpoints), hold -70 ps inside ``mclk`` and -45 ps into the
       partitions at FF; 5,182 hold buffers
     - -54 ps (1,300 endpoints), hold -52 ps into the partitions
   * - global route
     - no overflow, setup -41 ps at SS (``anchor_address``), hold -44 ps at FF
     - -40 ps, hold -48 ps
   * - detailed route
     - 0 violations after 7 passes, 1,014 mm of wire
     - 0 violations, 1,004 mm
   * - functional ECO on the extracted wires
     - setup -57.0 ps to -9.3 ps, hold -49.1 ps to +2.4 ps; 1,638 cells added, every signal net
       rerouted
     - -79.1 ps to -45.1 ps, hold -61.4 ps to -0.2 ps
   * - closing ECO, setup step
     - -9.3 ps to +15.2 ps on placement estimates, 129 nets rerouted; -6.4 ps extracted
     - -45.1 ps to +6.5 ps, 270 nets
   * - closing ECO, skew and balance steps
     - -5.7 ps; flat ``mclk`` window 409.4 to 520.5 ps (111.1 ps), from 122.7 ps
     - +1.2 ps; window 409.0 to 495.4 ps (86.4 ps)
   * - closing ECO, shift, hold, reroute and touch-up
     - setup -6.6 ps at SS, hold +5.1 ps at FF on the extracted wires
     - +1.2 ps, +5.2 ps
   * - final
     - 70,069 cells, 9,854.1 um2, SLVT 14.8% of cells
     - 70,286 cells, 9,913.2 um2

The top ends 6.6 ps short of setup at SS on four endpoints (TNS -10.0 ps). The worst path runs
from inverted bank 4's ``u_result.valid`` through the crossbar's hop logic to bank 1's
``u_result.valid``: 909 ps of data path, launched at 488.3 ps and captured at 429.9 ps. The last
stage, a ``BUFx24`` placed by the repair, drives 24.3 fF and arrives with 104 ps of slew. The balance
step brought the flat ``mclk`` window only to 111.1 ps: the latest top registers (up to 520.5 ps,
behind ``clkbuf_5_26`` and the leaves 167 to 181) could not be swapped earlier without losing
setup into them, and swaps that would have done it were undone. Neither was mended in this run.

Host budgets on the new layout
------------------------------

With the host budgets counted from the partitions' mean ``pclk`` arrival, the tree stage's and the
ECO's hold repairs put one hold buffer on each ``hostp_req_valid`` (25.5 ps at SS), where run 14b
had five to eight. Flat timing of run 15 meets every host input at SS, the worst being
``host2_req_valid`` into ``u_port2``'s ingress FIFO at +10.1 ps (run 14b: ``host3_rsp_ready`` at
-109.0 ps). Read through the partition views with the same SDC (``sta``, SS, the final top's
SPEF), the same input reads +17.2 ps, where run 14b read +126 ps against flat timing's -109.0 ps.
The integration notes' known-miss paragraph is removed.

Top sign-off and own checks
---------------------------

``signoff run signoff/ashlar_ipt.toml -j 8 --record`` on run 15 (20:58 to 22:04, beside the top's
Liberty views and the own checks) ended ``SIGNOFF FAIL ashlar_ipt (not signed off): 27 passed; failed: slack; open: lvs``. The rtl check, which failed on run 14b, passed all seven items on the final
netlist. Setup fails at SS by 6.6 ps on four endpoints (TNS -10.0 ps), the path above; hold is met
(+5.1 ps at FF). drc (278 of 1,386 windows), ir (1.53%), power (135.2 mW on the workload), equiv,
gatesim, bench, clocks, levels and the constraint checks pass, and synthesis counts 53,504 cells
against the bar of 54,000. Mutants read 30 of 30 and 19 of 20 in control, with 101 the only
survivor, as before; coverage is 99.4% of lines and 98.5% of branches. The lvs wells item reports
the same 1,344 partition n-wells as every run before (the ``tool:`` row).

The own checks on the final databases (``make checks``, 3 threads):

- Scan shift passes all 40 chains (1,120 to 1,121 flops per partition chain, 1,277 to 1,278 per top
  chain, spread 12.4% over all 40).
- Flat timing passes its new ``boundary_parasitics`` and ``annotation`` items in every session
  (1,525 of 1,525 boundary nets with both wires). Functional setup is -6.6 ps at SS (the top's
  own path above), +103.1 ps at TT and +140.0 ps at FF; hold +14.3, +9.6 and +3.0 ps. Shift mode:
  setup met, hold +12.3, +12.0 and +8.2 ps at SS, TT and FF. The ``mclk`` skew item fails at 112.9 ps (409.3 to 522.2 ps), and
  ``fclk`` (19.8 ps) and every ``pclk`` (16.8 ps at most, insertion 149.5 ps at most) pass.
- The targets script passes every item at both levels: partition utilization 55.9%, hold buffers
  4.39% of cell area in 1,979 buffers, SLVT 15.8% of cells; top hold buffers 6.29% of cell area in
  8,499 buffers, SLVT 14.8% of 70,069 cells, channels 11.556 to 11.792 um.
- ``make xcheck`` in the same run read the working tree at 3de49dc and failed, as the section on
  the four-state check above describes; at aa9257e it passes.

Not done in this run: the layouts at aa9257e, a rerun of the closing ECO with the boundary margin
taken from the stitched flat figures, and a repair of the four setup endpoints and the ``mclk``
window.
