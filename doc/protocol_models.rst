Protocol models
===============

The update protocol and the port's lookup, fill and invalidate pipeline are
checked in Murphi with rumur before their RTL is written. There are two models,
each at the smallest size at which requests collide:

* ``model/murphi/ipt_messages.m`` holds the messages between the update engine,
  the ports and the tables, one atomic step per message.
* ``model/murphi/port_pipeline.m`` holds one port's pipeline and the top's
  anchor and inverted stages cycle by cycle, together with the engine's unlink,
  epoch drain and filter release.

You run both with ``make model`` (or ``make -C model/murphi``). The target
generates each verifier into ``build/model/``, compiles it with ``-O2 -mcx16``
on two threads and fails on any error, deadlock, unreached cover or a run longer
than five minutes. It also runs each model once with one rule of the design
taken out and fails unless the model then finds the error that rule prevents,
so every check is shown to be able to fail.

Message model
-------------

The message model has two ports, two keys in one bucket (key 0 owned by port 0,
key 1 by port 1), two inverted entries, so chains of up to two entries, and one
outstanding lookup per port. Each port may look up either key, so a probe also
walks past the other owner's entry. Entries are freed and reused across owners.

A port takes a lookup that misses its victim cache and sends a probe. The probe
reads the anchor, which tags it with the current epoch and counts it, then reads
one entry per step, and its response is taken by the port, which makes the fill
decision and retires the probe from its epoch. The engine runs inserts (entry
write, then head write) and deletes (invalidation to every port, unlink with one
write, epoch flip, drain, entry free, filter release). Invalidation, release and
their acknowledges are single-slot channels. A message that arrives where its
receiver does not expect it is an error: a second invalidation while a filter is
armed, a release without one, an acknowledge the engine is not waiting for, a
message into a full channel, or a response for an idle tracker entry.

Pipeline model
--------------

The pipeline model has one port with two tracker entries and two victim
entries, two keys in one bucket, two inverted entries in one inverted bank and
one anchor bank. Every register from the victim compare (cycle 2) to the fill
decision (cycle 11) is modelled, one rule firing per ``mclk`` cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Content in the model
   * - victim compare
     - request held while an invalidation takes the lookup port
   * - ``lkp_`` at the partition and at the top
     - tracker entry allocated at the compare
   * - anchor queue, anchor read, head register
     - epoch tagged and counted at the anchor read
   * - inverted probe queue, inverted read
     - three entries, crossbar bypass when empty
   * - result register and two skids
     - issue only while both skids are empty
   * - ``lrsp_`` at the top and at the partition
     - old-epoch count drops at the top's register
   * - fill decision
     - stored entries, older miss, filter, same-cycle invalidation
   * - ``inv_req`` and ``inv_ack``
     - one flop on each side of the boundary

The single-port macros are modelled. An engine write, or the read and write of a
head update, takes the macro for that cycle, so no probe read issues in it. The
result register loses crossbar or response-network arbitration by free choice,
at most twice in a row, which stands for the round-robin arbiters of the other
seven sources. The crossbar's start turn, which holds the hops to a bank for one
cycle after hops have held its starts back for 15, is not modelled.

The model runs in two configurations. The engine configuration has free insert
and delete commands and no other traffic. With only two probes in flight the
skids never fill, so the bank configuration replaces the engine by a fixed
two-entry chain and adds a probe of another port that can arrive at the bank
over the crossbar in any cycle, at most one at a time. Together they put three
reads behind one result register.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Ownership
     - A valid victim entry always names a key and block that the chain maps
       at that moment. A port caches only its own keys. No key has two victim
       entries. No filter is armed while the engine is idle.
   * - Data
     - A found response names a block that its key mapped to at some time while
       the lookup was outstanding. An unmapped response comes only if the key
       was unmapped at some such time. No probe reads a freed entry.
   * - Order
     - Both data checks are made against the lookup's own lifetime, so a
       lookup accepted after a delete completed never returns the deleted
       block, and one accepted after an insert never misses.
   * - Deadlock
     - Every reachable state can reach one with the engine idle and no lookup
       outstanding (a rumur liveness property), and no state is stuck.
   * - No lost read
     - A bank read whose data finds the result register and every skid full is
       an error, as is a probe queue overflow.

Each model also has covers that must be reached, among them a fill meeting an
invalidation of its key in one cycle, an old-epoch probe holding the drain, a
result held with both skids full, and a freed entry reused for another key.

Results
-------

The figures below are from one run of ``make model`` on two threads. A run
marked as a counterexample is expected to fail with the error given.

.. list-table::
   :header-rows: 1
   :widths: 25 22 13 40

   * - Configuration
     - States
     - Time
     - Result
   * - ``messages``
     - 191,014
     - 3 s
     - pass
   * - ``pipeline`` (engine)
     - 1,450,242
     - 177 s
     - pass
   * - ``bank``
     - 11,004
     - 2 s
     - pass
   * - ``messages_no_filter``
     - 14,445
     - 0 s
     - counterexample, stale victim entry
   * - ``messages_no_drain``
     - 16,486
     - 0 s
     - counterexample, probe reads a freed entry
   * - ``messages_drain_at_slice``
     - 19,005
     - 0 s
     - counterexample, stale victim entry
   * - ``pipeline_fill_wins``
     - 309,246
     - 11 s
     - counterexample, stale victim entry
   * - ``pipeline_drain_at_bank``
     - 398,549
     - 11 s
     - counterexample, stale victim entry
   * - ``bank_one_skid``
     - 236
     - 0 s
     - counterexample, inverted read lost

The two threads race to the first error, so the state count of a
counterexample run varies from run to run, while a passing run gives the same
count every time. The whole target takes about five minutes including
compilation.
Most of the pipeline run is rumur's final liveness pass. A first message model
with two tracker entries per port reached 133 million states in 96 minutes
without an error, so the tracker was cut to one entry per port.

Decisions
---------

These choices were made while writing the models, and the RTL must keep them:

* The old-epoch count drops when a response is registered at the top's
  ``lrsp_`` output, not when it leaves its bank. The filter release path (the
  entry free cycle, the fall of ``inv_req``, the partition's input flop and the
  filter clear) is longer than the two cycles from that register to the fill
  decision, so the filter clears two cycles after the last old-epoch fill
  decision. A shorter release path needs a matching wait in the engine.
* The entry is freed only after the drain. An old-epoch probe can still be
  walking through the unlinked entry, and the models show that it never reads
  a freed entry, so the "entry not valid" end of a probe only serves a damaged
  chain.
* The fill compares against the invalidation in the same cycle and loses. The
  invalidation compares against stored entries only, because the fill is
  written at the end of that cycle.
* A bank decides to issue from its skids at the start of a cycle. The read in
  flight is not counted, so two skids are needed for a result that loses twice.
* The fill filter holds one key per port, since the engine runs one command at
  a time and the four-phase handshake keeps a second invalidation out until
  the release has been acknowledged.
* The data check is stricter than the specification requires. A found response
  must name a block mapped during the lookup, and this holds in both models.

Left out
--------

The models leave out parts of the design that the testbench must cover:

* Engine walks through the probe pipeline and the probe credits (design review
  R14). The engine reads the chain directly, at priority over probes.
* Skids of the anchor banks. The anchor stage issues a read only while its head
  register is empty or leaving, which is stricter than the design.
* The hop limit, chain-full refusal and tags. Keys are compared whole.
* Victim replacement, since the victim cache has one way per key.
* Host, ``mclk`` and ``fclk`` resets, table clear and the lookup credits.
* Eight ports. The message model has two, the pipeline model one, with a
  foreign probe source in the bank configuration.
* Two outstanding lookups of one key on a port in the message model, which
  the pipeline model covers with its two tracker entries.
