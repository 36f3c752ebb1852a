Design faults found by the bench and the mutants check
======================================================

Runs: ``signoff run --only lock,design,bench`` at both levels with the nine-run bench, and
``signoff run --only mutants``, whose first step runs every bench run on the RTL as Yosys reads it,
with no mutant on.

Yosys and Verilator read a head write differently
-------------------------------------------------

With no mutant on, every run failed on the Yosys reading, while the same bench passed on the RTL::

    error run: with no mutant on, run test=workload of ashlar_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL [15701000] port 0 response tag 0 code 1 block 0 attr 0 matches no
    outstanding lookup; [key 0272fdb8 op 1 doomed 0 accepted at 15682853, expected code 0 block 2694 attr 6]

A differential bench ran ``ashlar_core`` as RTL and as Yosys reads it side by side on random
traffic. The update engine wrote a chain head with a part-select of variable offset on the left of
an assignment (``anchor_write_data[16 * bucket_lane +: 16] = new_lane``). Yosys turns it into a
shift by a negative amount, which its Verilog writer emits as
``vec[$signed(-{lane,4'h0}) +: 64]``, and Verilator reads that back as zero. Every head write to
lanes 1 to 3 therefore wrote zero, and only lane 0 worked. The lane is now written through a loop
of constant part-selects.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mismatching cycles, 5 seeds of 60,000 cycles
     - 57,868
     - 0
   * - Bench runs passing on the Yosys reading
     - 0 of 9
     - 8 of 9

Stale victim hits after a clear command
---------------------------------------

``test=commands`` failed::

    BENCH FAIL [6811000] port 5 response tag 134 code 0 block 1481 attr 5 matches no outstanding
    lookup; [key 15b54f83 op 1 doomed 0 accepted at 6801181, expected code 1 block 0 attr 0]

While ``core_ready`` was 0, the port neither emptied its victim cache nor stopped reading its
ingress FIFO, which the specification requires. The victim cache now has an input that clears
every entry and drops fills while ``core_ready`` is 0, and the lookup stage reads no request then.

A delete that survives ahb_hresetn
----------------------------------

``test=reset_ahb`` failed with ``ENTRY reads 00000000, expected freed block 217``. The fclk reset
cleared the pending flag of the command synchronizer and the command register of the slave, so a
delete that outlived the reset never wrote its freed block to ENTRY. The pending flag now follows
the engine's busy signal during the reset, and the completion carries whether the command was a
delete.

The two remaining errors of ``test=reset_ahb`` (``code 0, expected 1`` and ``code 1, expected 0``)
came from the bench. Its directed lookup took the record of whichever request the link accepted
next, which was a background request already on offer. A monitor showed key 0 answered unmapped at
3,733.5 ns and key ``1fbd4ee3`` answered found at 4,753.5 ns, as expected. The bench now waits for
the response to its own request.

The top's own logic grew from 46,427 to 46,522 cells with these fixes. With all nine runs passing, the
first judged mutants run caught enough at the top level (both bars met) but not in the partition
(24 of 30 and 12 of 20 in control logic).
