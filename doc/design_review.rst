Design review
=============

The architecture plan was reviewed before design work by reviewers who had only
the specification and the plan, and again after the protocol rules were settled.
Each row gives the failing case they showed, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named by
their plusargs. "Planned" marks a test or run that does not exist yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``mrst_n`` pulses with the ingress pointers of port 2 at 5 and its egress
       pointers at 6. Only the ``mclk`` halves clear, so five old requests are
       replayed, ten stale responses are sent and ``req_ready`` stays high
       during reset.
     - serious
     - Each FIFO is reset as a whole, ``req_ready`` is low throughout, and an
       ``mclk`` reset drops every outstanding request without a response.
     - ``test=reset_mclk``
   * - R2
     - A host link reset frees the tracker while miss M1 walks a ten-entry
       chain. A new miss reuses entry 0, M1's late response lands in it, and
       the host gets the wrong block, which is also cached.
     - serious
     - A flushed entry stays busy until its response returns and is dropped.
     - ``test=reset_host``
   * - R3
     - A response for key K reaches the fill port in the cycle in which a
       delete's invalidation of K takes the lookup port. K is cached after its
       entry is freed. A response still in the response network can also fill
       after the filters are released.
     - serious
     - Invalidation and fill compare against each other, and the invalidation
       wins. Filters are released only after every old-epoch probe has passed
       its port's fill decision.
     - Murphi pipeline model, ``test=delete_in_flight``
   * - R4
     - The first AHB-Lite write after ``ahb_hresetn`` rises is lost in a
       two-flop reset synchronizer. A reset pass-through drops two beats after
       ``mrst_n`` rises.
     - serious
     - ``ahb_hresetn`` is released without a synchronizer (see S5), and the
       pass-through has no reset.
     - ``test=reset_ahb`` (fails, listed in ``signoff/pending``), pass-through check in every run
   * - R5
     - Eighteen keys in one bucket leave the first 17 hops deep. Its lookups
       give HOP_LIMIT and a second insert of it makes a duplicate.
     - serious
     - An insert into a chain of 16 entries is refused with chain full.
     - ``test=chain_limits``, model self-test
   * - R6
     - Bank 3's result loses the crossbar to bank 6 while its next read is at
       the SRAM. The read data lasts one cycle, so the probe, its credit and its
       tracker entry are lost, and eight such losses stop every miss.
     - serious
     - Skid registers behind each result register, with reads issued only while
       they are empty. One skid was later found too few (S1).
     - Murphi pipeline model, ``test=one_bank``
   * - R7
     - A top with 12% hold buffers and 35% SLVT cells passes sign-off, which
       judges neither.
     - serious
     - A targets script on the final databases reports hold-buffer area, SLVT
       share, chains, utilization, channels, pin sides, macro orientation and
       layers, with a pending key for each miss. CI runs its floorplan and scan
       part.
     - Targets script, floorplan part in CI, seen to fail once on a bad input
       (``runs/port_place.rst``). The final-database part is planned.
   * - R8
     - The top holds about 6,000 flops, not 4,000, so its area, hold budget and
       chains were understated, and its chains differed from the partition's by
       41%.
     - serious
     - Flops recounted, about 6,700 with the second skid register (S1). The
       chain script reports the spread over all 40 chains.
     - Trial synthesis count (``runs/top_cell_count.rst``), chain lengths in
       the targets script
   * - R9
     - The latency table left out the top-side boundary registers. The chain-
       head miss takes 12 cycles, not 10, and a registered crossbar would make a
       hop cost three.
     - minor
     - Table recounted with one spare cycle, long wires budgeted as single
       cycles, crossbar never registered.
     - ``test=latency``
   * - R10
     - Bank 0's data pins lie about 330 um of route from bank 7's address pins,
       so cycle 7 takes about 835 ps at SS.
     - minor
     - Result registers sit at the address end of each bank, and SRAM hold delay
       goes ahead of the address mux.
     - Placed timing of the top (``runs/top_place.rst``)
   * - R11
     - A one-``fclk``-cycle command strobe is seen by two ``mclk`` edges and
       runs twice. A one-``mclk``-cycle done pulse can fall between ``fclk``
       edges.
     - minor
     - Toggle handshakes, operands copied at start, ``mclk`` and ``fclk``
       listed as related clocks for the crossing check.
     - ``test=commands`` (fails on the clear command, listed in ``signoff/pending``)
   * - R12
     - With ``scan_en`` held at 1, OpenSTA passes no edge through the clock
       gates, so about 2,600 partition flops get no shift hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` free.
     - ``signoff`` shift-mode hold at FF, met in the partition
       (``runs/port_route.rst``). The top is planned.
   * - R13
     - The kit's fakeram model ORs writes into the old word, so a table clear
       cannot clear a bit in simulation.
     - minor
     - The SRAM wrapper has its own model.
     - Four-state reset simulation (``scripts/xcheck.sh``), ``test=commands``
   * - R14
     - An uncredited engine walk fills bank 3's queue while bank 3's result
       register holds a probe bound for bank 3, and the bank deadlocks.
     - minor
     - Engine walks take a credit.
     - Murphi pipeline model
   * - R15
     - A small ``fclk`` tree arrives about 450 ps before the top's ``mclk``
       flops and costs about 1,100 hold buffers.
     - minor
     - ``mclk`` and ``fclk`` are balanced as one group, and chains change
       domain once through a lockup latch.
     - Flat timing script, scan-shift simulation (planned)
   * - R16
     - The locked cell ceiling is twice the estimate, so a size check passes up
       a design of twice the estimated size.
     - minor
     - None. The cell counts are estimates, not limits, and synthesis settings
       alone move them by half. Size is set through ``VICTIM_ENTRIES``, and
       placed cells are reported against the estimates.
     - Trial synthesis count (``runs/port_trial_synthesis.rst``)
   * - R17
     - 26,000 cells at 0.12 um2 fill 66 x 92 um to 51%, not 58%.
     - minor
     - The outline is derived from the area after scan and clock tree, and
       redrawn from trial synthesis.
     - Targets script utilization (``runs/port_place.rst``)

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Bank 3's result loses arbitration in two cycles in a row. The read issued
       before the first loss lands in the skid register, and the read issued in
       the cycle of the first loss, while the skid was still empty, arrives with
       nowhere to go and is lost.
     - serious
     - Two skid registers behind each result register, for the crossbar and the
       response network, and a bank issues a read only while both are empty.
     - Murphi pipeline model, ``test=one_bank``
   * - S2
     - A reset of one side of an asynchronous FIFO clears its pointers while the
       other side still compares against them. Old words are delivered again,
       and ``req_ready`` stays high for a request that the reset half then
       drops.
     - serious
     - Entry handshake: the other half stops its handshakes and acknowledges
       before any pointer clears. ``req_ready`` and ``rsp_valid`` are low from
       the moment either side's reset is seen.
     - ``test=reset_host``, ``test=reset_mclk``
   * - S3
     - ``mrst_n`` alone clears the ``mclk`` toggle while the ``fclk`` toggle
       stays, so the engine sees a new command and repeats or invents one. A
       reset of ``fclk`` alone loses the busy state of a running command.
     - serious
     - While either reset is active each receiver copies the incoming toggle
       without acting. A command cut off by ``mrst_n`` reports result 5. After an
       ``fclk`` reset alone, STATUS.busy stays 1 until a surviving command ends.
     - ``test=reset_mclk``, ``test=reset_ahb`` (fails, listed in ``signoff/pending``)
   * - S4
     - The top's IR analysis counts only the top's cells and the SRAMs, and
       misses the partitions' current, which flows through the top's grid.
     - serious
     - Each partition's power from the sustained workload is applied at its
       supply straps in the top's analysis, and the check fails if a partition
       has zero power.
     - ``signoff`` IR check of the top (planned)
   * - S5
     - ``ahb_hresetn`` may be asserted asynchronously, so using the pin directly
       as a synchronous reset can put flops in a metastable state at assertion.
     - minor
     - The internal reset is the pin or its two-flop ``fclk`` synchronized copy,
       so assertion is synchronized and release is immediate.
     - ``test=reset_ahb`` (fails, listed in ``signoff/pending``), crossing check (planned)
   * - S6
     - A lookup accepted before a delete completes answers after it with the
       old block. If software has reused the block for another key, the host
       writes into another host's memory.
     - serious
     - None in hardware. The specification states that such responses carry
       the old block, and software drains the owner's outstanding requests for
       that key before it reuses the block.
     - ``test=delete_in_flight``

Protocol model findings
-----------------------

The findings of the Murphi models of the update protocol and of the port's
lookup, fill and invalidate pipeline are listed here, one row each, in a table
with the same columns as the tables above.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Without the same-cycle compare, a found response for key B is at the
       fill decision in the cycle in which the delete's invalidation of B takes
       the lookup port. The invalidation finds nothing stored, the fill writes
       B, and B stays cached after the unlink.
     - serious
     - The fill compares against the invalidation of the same cycle and loses,
       as R3 states. The pipeline model passes with it.
     - ``make model`` (``pipeline_fill_wins``), ``test=delete_in_flight``
   * - M2
     - If the old-epoch count drops when a found result enters its bank's result
       register, the result can lose the response network twice while the
       engine frees the entry and releases the filters. It reaches the fill
       decision one cycle after the filter has cleared and caches the deleted
       block.
     - serious
     - The count drops when the response is registered at the top's ``lrsp_``
       output, and the release path through ``inv_req``, the partition's input
       flop and the filter clear stays longer than the two cycles from there to
       the fill decision.
     - ``make model`` (``pipeline_drain_at_bank``, ``messages_drain_at_slice``),
       ``test=delete_in_flight``
   * - M3
     - With one skid, a result that loses twice in a row sees two reads arrive
       behind it, because the issue rule sees an empty skid while the first
       read is still in flight. The second read is lost.
     - serious
     - Two skid registers, and a bank issues only while both are empty, as S1
       states. The bank configuration passes with it.
     - ``make model`` (``bank``, ``bank_one_skid``), ``test=one_bank``
   * - M4
     - Without the epoch drain, a probe that read the anchor before the unlink
       reads the entry after it has been freed, so it can follow a reused entry
       into another chain.
     - serious
     - The entry is freed only after the drain. The models show that no probe
       then reads a freed entry.
     - ``make model`` (``messages_no_drain``), ``test=delete_in_flight``
   * - M5
     - Without the fill filter, a found response taken after the port's
       invalidation fills the deleted key, and the unlink leaves it stale.
     - serious
     - The filter holds the key from the invalidation until the release.
     - ``make model`` (``messages_no_filter``)
   * - M6
     - The models leave out engine walks and probe credits, so R14 is not
       covered by a model run.
     - minor
     - None in the models. The deadlock of R14 needs a testbench run with
       engine walks on a loaded bank.
     - ``test=one_bank`` (engine walks on the loaded bank)
