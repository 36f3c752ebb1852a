Specification
=============

Ashlar-IPT is the hashed inverted-page-table translator of an eight-host CXL
memory pool controller. It maps the 64 MB blocks of each host's physical address
space onto the 16,384 blocks of a shared pool. Each host link has its own port
partition, which hashes the request key and answers recent translations from a
victim cache of its own. Misses go to the top level, which holds the hash anchor
table and the inverted table in sixteen SRAM macros and walks their chains.
Software inserts and deletes mappings over AHB-Lite while lookups run. A 288-bit
DRAM read-return bus passes through the block on ``mclk``.

What you can see at the ports, and every outcome you need to verify the design,
is given in the interface description. This document describes how the design
is built, clocked, reset, tested and laid out. It is implemented in ASAP7 at a
1.0 GHz ``mclk``, as two hardened levels: the port partition ``ashlar_port``,
placed eight times as ``u_port0`` to ``u_port7``, and the top level
``ashlar_ipt``.

Keys and the hash
-----------------

The key of a request is ``{owner, HPA[51:26]}``, 29 bits, where the owner is the
number of the host link (``port_id``). Every port hashes its keys with one
combinational stage:

.. code-block:: text

   rotl(x, n) = ((x << n) | (x >> (29 - n))) & (2^29 - 1)
   a = k ^ rotl(k, 5) ^ rotl(k, 18)
   h = a ^ rotl(a, 11) ^ rotl(a, 23)

The bucket is ``h[12:0]`` and the stored tag is ``h[28:13]``.

A rotation by n is a multiplication by x^n in the ring GF(2)[x]/(x^29 + 1), so the
two rounds multiply the key by 1 + x^5 + x^18 and by 1 + x^11 + x^23. Over GF(2),
x^29 + 1 factors into (x + 1) and the 29th cyclotomic polynomial, which is
irreducible of degree 28 because 2 has order 28 modulo 29. Neither factor of the
mix has a root at 1 (each has three terms), and neither is a multiple of the
cyclotomic polynomial (their degrees are below 28). Both are therefore units of
the ring, and the mix is a bijection of the 29-bit keys. Two consequences follow:

* The bucket and the tag together are the whole hash, so a stored tag identifies
  its key exactly within a bucket. A lookup can never match another key's entry.
* You can build any number of keys in one bucket by inverting the mix. The
  reference model does this by Gaussian elimination over GF(2).

Port partition
--------------

A request flows through the partition in this order:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Ingress FIFO
     - 8 x 64 asynchronous FIFO with Gray pointers, ``pclk`` to ``mclk``
   * - Hash
     - The mix above, one stage
   * - Victim cache
     - Fully associative, ``VICTIM_ENTRIES`` entries of key, block, writable bit
       and attributes. One compare port serves lookups and a second serves fills.
       An invalidation takes the lookup port for one cycle.
   * - Tracker
     - 16 outstanding misses. Each entry holds the slot its response lands in,
       so the top never waits for a host.
   * - Egress
     - Merges hit and miss responses into an 8 x 32 asynchronous FIFO,
       ``mclk`` to ``pclk``. The order between responses is free.

``VICTIM_ENTRIES`` is a parameter of ``ashlar_port``, set to 48. Any value from
16 to 48 is allowed, and the value was chosen at the trial synthesis because it
moves the partition's size more than any other choice. At the SS corner, 16, 32
and 48 entries gave 11,032, 14,841 and 16,182 cells, so even 48, the top of the
range, stays well below the 26,000 cells of the estimate (see runs/). The
parameter is never overridden at instantiation, so all eight partitions are one
hardened block.

The partition's ports are listed below. Every core-side output is driven
straight from a flop and every core-side input is captured straight into a flop,
so each boundary crossing is a full ``mclk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``mclk``, ``pclk``
     - in
     - Clocks from the top's clock muxes (``sclk`` in shift mode)
   * - ``port_id[2:0]``
     - in
     - Owner number, tied off at the top
   * - ``mrst_n``
     - in
     - ``mclk``-synchronous reset, registered at the top
   * - ``host_rst_n``
     - in
     - Host link reset pin, synchronized inside on ``pclk``
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - Four scan chains, stitched by the flow
   * - ``host_req_*``, ``host_rsp_*``
     - 
     - Host link transfers, as at the top's ``hostp_`` ports
   * - ``lkp_valid``, ``lkp_hash[28:0]``, ``lkp_id[3:0]``
     - out
     - Lookup of a miss, tagged with its tracker entry. ``lkp_valid`` stays 0
       from the third cycle in which ``mrst_n`` is 0.
   * - ``lkp_credit``
     - in
     - One-cycle pulse for each slot freed in the top's five-entry input queue
   * - ``core_ready``
     - in
     - 0 during an ``mclk`` reset and every table clear, never for fewer than
       2,048 cycles
   * - ``lrsp_valid``, ``lrsp_id[3:0]``, ``lrsp_status[1:0]``
     - in
     - Lookup response: 0 found, 1 unmapped, 2 hop limit
   * - ``lrsp_block[13:0]``, ``lrsp_writable``, ``lrsp_attr[2:0]``
     - in
     - The found entry's index, write permission and attributes
   * - ``inv_req``, ``inv_hash[28:0]``, ``inv_ack``
     - 
     - Four-phase invalidation handshake of a delete. ``inv_ack`` rises 3
       cycles after ``inv_req`` rises and falls 2 cycles after it falls. The
       fill filter follows ``inv_req``, so after an old-epoch ``lrsp_valid``
       in cycle n the top may drop ``inv_req`` in cycle n+2 at the earliest.

The port starts with five lookup credits after ``mrst_n`` and sends a lookup
only while it holds one. A credit spent in cycle n can be spent again in cycle
n+5. ``lkp_valid`` is registered at the partition's output in n+1 and at the
top's input in n+2, where the router takes it through the empty input queue.
``lkp_credit`` is registered in n+3, the partition captures it in n+4, and the
count rises in n+5. The loop is therefore five cycles long, and five credits
sustain one lookup per ``mclk`` cycle. The top's input queue for each port has
one entry for each credit, so it never overflows.

Victim cache rules
~~~~~~~~~~~~~~~~~~

A found lookup response fills the victim cache with its key, block, writable bit
and attributes, also when the host is answered NO_WRITE. The fill is dropped
when any of these holds:

* the key already has an entry,
* another miss to the same key is older in the tracker,
* the fill filter holds the key, because a delete of that key is in progress,
* an invalidation of the same key arrives in the same cycle,
* ``core_ready`` is 0.

The cache therefore never holds two entries for one key. An invalidation and a
fill of one key can meet in one cycle, so each is compared with the other as
well as with the stored entries, and the invalidation wins. A fill takes an
invalid entry if there is one and otherwise replaces entries in round-robin
order. The round-robin pointer steps with every fill, and only ``mrst_n``
resets it, so a clear leaves it where it stood. While ``core_ready`` is 0 the
port invalidates every entry and reads no request from its ingress FIFO, so a
table clear also clears every victim cache.

Tracker rules
~~~~~~~~~~~~~

A miss allocates a free tracker entry and sends ``lkp_`` with the entry's number.
A full tracker stops the ingress FIFO reads, and no other link is affected. When
the response returns, the entry's slot takes it and the egress drains slots in
any order. A host link reset marks every busy entry as flushed. A flushed entry
stays busy until its response returns, which is then dropped and frees the
entry. This keeps a late response from landing in a reused entry. An ``mrst_n``
reset frees every entry at once, because the top drops every probe in the same
reset.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Request router
     - Eight ports to eight anchor banks by bucket bits [2:0], round-robin for
       each bank, with a five-entry input queue for each port
   * - Anchor stage
     - Eight ``fakeram_256x64`` banks. The row is bucket [10:3] and the lane is
       bucket [12:11].
   * - Probe credits
     - A probe, or an update-engine walk, needs one of eight credits to leave the
       anchor stage. It returns the credit when its result is finished, without
       waiting for the response network, because a finished result needs no
       place in a probe queue. With eight-entry probe queues a hop always finds
       room, so the crossbar cannot deadlock.
   * - Inverted stage
     - Eight ``fakeram7_2048x39`` banks. The bank is entry [2:0] and the row is
       entry [13:3].
   * - Next-pointer crossbar
     - 8 x 8, never registered. Each destination queue takes one probe a
       cycle. A hop goes ahead of a chain start, and a start waits in its
       anchor bank while any hop targets its queue. After 15 such cycles in
       a row the hops to that queue wait one cycle in their result registers
       and a start goes, so no start waits longer than 16 cycles for hops.
       Hops are chosen round-robin among hops, and starts among starts.
   * - Response network
     - Eight bank slices to eight ports, one response for each port and cycle
   * - Update engine
     - Insert, delete and table clear. It walks chains through the probe
       pipeline as a ninth requester with a credit, and its SRAM accesses have
       priority over probe reads.
   * - AHB-Lite slave
     - Register file on ``fclk``
   * - Pass-through
     - Two register stages on ``mclk`` without reset, a fixed two-cycle latency

Table layouts
~~~~~~~~~~~~~

The anchor table holds 8,192 bucket heads, four to a 64-bit word. Lane ``L`` of
a word occupies bits ``[16L+15:16L]``:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits of lane
     - Field
     - Meaning
   * - [15]
     - valid
     - The bucket has a chain
   * - [14]
     - 
     - 0
   * - [13:0]
     - head
     - Entry index of the chain head

The inverted table holds 16,384 entries. The entry index is the pool block.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [38]
     - valid
     - The entry holds a mapping
   * - [37:35]
     - owner
     - Host link of the key
   * - [34:19]
     - tag
     - ``h[28:13]`` of the key
   * - [18:5]
     - next
     - Index of the next entry on the chain, meaningless at the chain end
   * - [4:2]
     - attributes
     - Software-defined, returned to the host
   * - [1]
     - writable
     - Write translates are allowed
   * - [0]
     - end
     - Last entry of the chain

Both macros are single-port and have no write mask, so a head update is a
read-modify-write of one 64-bit word. The macro's read data is valid for one
cycle only. The kit's Verilog model of these macros ORs a write into the old
word and drives X while ``ce_in`` is low, so the SRAM wrapper has a model of its
own that writes the word and holds its output.

Probe pipeline
~~~~~~~~~~~~~~

A probe reads its anchor lane, then entries, one hop at a time. An entry matches
when it is valid, its owner is the requesting port and its tag is ``h[28:13]``.
A probe ends at a match (found), at an invalid head, at an entry with the end
flag, at an entry that is not valid (unmapped), or after reading 16 entries
without any of these (hop limit). The hop limit keeps a damaged chain from
holding a probe, a credit or a delete forever.

A result that loses arbitration for the crossbar or the response network stays
in its bank's result register. Because the bank decides to issue a read one
cycle before its data appears, a result that loses twice in a row would see two
reads arrive behind it. Each result register therefore has two skid registers
behind it, and a bank issues a read only while both are empty. The same rule
holds for the anchor banks, whose heads cross the crossbar to the inverted
banks.

Latency
~~~~~~~

A chain-head miss takes these ``mclk`` cycles, counted from the ingress read:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Ingress FIFO read
   * - 1
     - Hash
   * - 2
     - Victim compare
   * - 3
     - Tracker allocate, ``lkp_`` registered at the partition's output
   * - 4
     - ``lkp_`` registered at the top's input beside the partition
   * - 5
     - Router arbitrates, anchor address at the SRAM
   * - 6
     - Anchor read, lane select, head registered
   * - 7
     - Crossbar, inverted address at the SRAM
   * - 8
     - Inverted read, compare, result registered
   * - 9
     - Response network, ``lrsp_`` registered at the top's output beside the partition
   * - 10
     - ``lrsp_`` registered at the partition's input
   * - 11
     - Tracker update
   * - 12
     - Egress FIFO write

That is 12 cycles against the required 13. The spare cycle is kept for the
response path, whose longest wire runs about 320 um from the west slices to the
far partitions. A further hop repeats cycles 7 and 8, so it costs two cycles, and
the crossbar is therefore never registered. A victim hit is written to the
egress FIFO in cycle 3 and at the latest in cycle 6, when the merge gives way to
miss responses.

Cycles 5 and 7 arbitrate and select an SRAM address in one cycle, across the
band. To keep the compare of a bank number out of them, the bank that a request
or an unfinished result heads for is decoded one-hot in the cycle before, as the
word is registered: ``lkp_`` at the top's input register (cycle 4) and an entry's
next pointer beside its result register (cycle 8). An input queue also writes
every arrival into its free place at the write pointer, whether or not the
router takes it at once, so that the router's grant reaches only the queue's
pointers.

Table updates
-------------

The update engine runs one command at a time, and copies KEY and ENTRY when the
command starts. It hashes the key with its own instance of the mix.

Insert
~~~~~~

An insert walks the key's chain through the probe pipeline. It stops with
duplicate key if an entry matches, and with chain full if the chain already
holds 16 entries. It then reads the named entry and stops with entry in use if
that entry is valid. Otherwise it writes the entry, with ``next`` set to the old
head and the end flag set if the bucket was empty, and then writes the head. A
lookup that reads the anchor before the head write misses, and one that reads it
after finds the new entry. Because no chain grows beyond 16 entries, every valid
entry lies within the hop limit.

Delete
~~~~~~

A delete runs in four steps:

1. The engine raises ``inv_req`` with the key's hash to all ports. Each port
   invalidates any matching victim entry, arms a one-key fill filter and raises
   ``inv_ack``.
2. After all eight acknowledge, the engine walks the chain and unlinks the entry
   with one write. It writes the successor and end flag into the predecessor, or
   into the head for a chain-head entry.
3. The engine flips the epoch and waits until every probe of the old epoch has
   retired. Each probe carries the epoch in which it read the anchor, and the
   engine keeps a count for each epoch.
4. The engine clears the entry's valid bit, drops ``inv_req`` and completes
   after every port has dropped ``inv_ack``.

If step 2 finds no entry, steps 3 and 4 only release the filters, and the
result is not found. An old-epoch probe can still be walking through the
unlinked entry, which is why its valid bit is cleared only after step 3.

A probe counts as retired only once its response has passed its port's fill
decision, not when it leaves its slice. The ports release their filters no
earlier than that, so a late response cannot fill the cache after the release.
An old-epoch probe can still return the deleted entry with a found status. Its
fill is dropped by the filter, but its host sees the old block, even after the
delete has completed. Software must therefore wait until the owner's
outstanding requests for that key have been answered before it inserts another
key into the freed entry.

Table clear
~~~~~~~~~~~

A table clear runs after every ``mrst_n`` release and for command 3. The engine
drops ``core_ready`` and at once writes zero into every row of all sixteen
banks, without waiting for lookups already sent. The inverted banks take 2,048
cycles, in parallel with the 256 rows of the anchor banks. The engine then
raises ``core_ready``. Its writes go ahead of probe reads, so a lookup already
sent keeps its old outcome only if its last read came before the clear, and
otherwise reads a cleared row and ends unmapped. While ``core_ready`` is 0,
every port empties its victim cache and reads no request.

Command crossing
----------------

The AHB-Lite registers run on ``fclk`` and the engine on ``mclk``. The two clocks
are synchronous at 1:2 and timed both ways, so data crosses without
synchronizers. Commands and their completion cross as toggles, never as pulses,
because a 2 ns strobe is seen by two ``mclk`` edges and a 1 ns pulse can fall
between two ``fclk`` edges.

A CMD write flips the request toggle on ``fclk`` and marks the command pending.
The ``mclk`` side starts the command when the toggle differs from the last one
it took, and flips the done toggle when the command ends, with the result held
beside it. The ``fclk`` side ends the pending command when it sees the done
toggle flip. STATUS.busy is 1 while a command is pending or running, or a clear
runs. The result lives on the ``mclk`` side.

A reset of either side alone must neither repeat, invent nor lose a command. The
toggles are therefore realigned as follows:

* While ``mrst_n`` is active, the ``mclk`` side copies the request toggle into
  its taken toggle without starting a command. If a command was pending or
  running, it flips the done toggle and sets the result to 5 (aborted).
  Otherwise the result returns to 0 in the first cycle of the reset.
* While ``ahb_hresetn`` is active, the ``fclk`` side clears its request toggle
  to 0, and the ``mclk`` side copies it into its taken toggle without starting
  a command. A toggle change that this clear makes is no command, so it aborts
  nothing, even while ``mrst_n`` is active too. The ``fclk`` side keeps a
  command pending while the engine runs it, so STATUS.busy stays 1 until it
  ends.
* While both are active, the ``mclk`` side clears its done toggle to 0 instead
  of flipping it, so every toggle starts from 0. A command that ``mrst_n`` cuts
  off still ends with result 5 and keeps it while both resets are active.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 28 10 10 10

   * - Clock
     - Source
     - Period
     - Relation
     - Insertion
     - Skew
     - Mode
   * - ``mclk``
     - memory PLL
     - 1.0 ns
     - main
     - 595 ps
     - 100 ps
     - ``func``
   * - ``fclk``
     - same PLL
     - 2.0 ns
     - synchronous 1:2, timed both ways
     - 595 ps
     - 100 ps
     - ``func``
   * - ``pclk0`` to ``pclk7``
     - host links
     - 1.0 ns
     - asynchronous to all
     - 350 ps
     - 80 ps
     - ``func``
   * - ``sclk``
     - test pin
     - 10 ns
     - every flop
     - 
     - 
     - ``shift``

Insertion and skew are flat figures across both levels. ``mclk`` and ``fclk``
are balanced as one group because their crossings are timed both ways in both
directions. The top delivers ``mclk`` to each partition pin early by the
partition's own insertion, so the partition's flops are clocked together with
the top's. Ten clock muxes, behind the ``ashlar_clock_mux`` wrapper, select
``sclk`` when ``scan_mode`` is 1: one for ``mclk``, one for ``fclk`` and one
beside each partition's ``pclk`` pin.

In ``shift``, ``sclk`` reaches the top's flops through the ``mclk`` and ``fclk``
trees, but a partition's ``pclk`` flops through that partition's mux and its own
short tree, so they would shift well ahead of the top's. The host ports are timed
in ``shift`` against the mean ``sclk`` arrival, and the host response outputs
would then miss hold at FF. The top therefore puts buffers on each ``pclk`` mux's
``sclk`` input, as many as its partition needs for its host outputs to hold by
25 ps at FF in shift mode (placement estimates), while its host inputs keep the
same margin. The functional path through the mux has none. After the functional
hold repair, a second repair times the ``shift`` constraints at SS and FF and adds
hold buffers only where shift mode still misses. That repair reads placement
estimates, so the ECO stage repeats it on the extracted routed wires before its
functional repair. The AHB-Lite inputs need it most, because they reach the
``fclk`` flops, whose ``sclk`` arrival is about 160 ps after the mean.

The functional ECO repairs setup by sizing and threshold swaps alone, since
rebuffering there stops on the routed nets' guides, so it cannot mend a long
wire. The closing ECO's first step therefore repairs setup once more on the
extracted wires of that result, with buffering: the crossbar's two-pin nets from
the input queues to the anchor banks, 110 to 180 um long, carry 40 to 97 ps of
wire delay once routed, which only repeaters mend. A net on which rebuffering
stops (RSZ-0074, a global route that misses a pin) is held and left to sizing,
and the repair starts again. The step reroutes its changes at once, so that the
steps after it read routed wires rather than placement estimates, which read
such nets up to about 30 ps slow. Nor can sizing mend a path whose cells are all SLVT
already. Such paths end at the clock gates of the anchor queues, whose enables
must settle about 140 ps ahead of their flops, and at the anchor SRAMs' address
pins. The closing ECO therefore also moves clock edges. Each gate and each SRAM has a clock buffer of its own, and
the closing stage feeds that buffer from a later net of the register tree, or
puts up to three delay buffers in front of it. A gate may come later only as far
as its flops' own outgoing paths allow, and none of its flops may then be clocked
after the latest flop of the tree. An SRAM may leave up to 30 ps of hold at its
pins to the hold repair that follows. That repair runs at SS and FF, with 12 ps
more margin on the paths into the partitions, because flat timing of both levels
reads hold into a partition worse than the partition's view where the top drives
an input with a slower edge than the view's check tables index (5.9 ps on average
at FF in run 14b). Out of the partitions flat timing reads hold at most 3.2 ps
worse (run 17), and those paths get no extra margin. Only the nets of changed cells are rerouted, and a cell swapped to
another threshold flavour is held in place while the changed cells are legalized,
so that its wires stay.

The same ECO then balances the ``mclk`` trees of both levels into the flat skew
window, which flat timing judges over every register of the top and of the
partitions: the latest late arrival less the earliest early arrival, at SS and
without derates. The top's session sees each partition as its timing view, so it
measures the partition's own insertion on the partition's netlist and parasitics,
as a function of the slew at its clock pin, and adds the arrival at that pin. The
target window is 408 to 502 ps, 94 ps against the limit of 100. Registers later
than the window have the cells of their clock path swapped to SLVT from the
highest cell whose registers all begin at least 20 ps inside the window. Setup
that the earlier clock costs the paths into the registers below, clock-gate
enables included, is won back by swapping cells of those paths to SLVT, and the
swaps are kept only if the register gains and that setup keeps its margin. Where
the latest register stays after the window's end, the window's early end moves up
by the difference, so that the window keeps its width. Partitions that begin
before it have the buffers that feed only partition clock pins swapped to slower
flavours (LVT, then RVT), the nearest first, as long as no partition passes the
window's end and setup out of them keeps its margin. A threshold swap keeps every wire, which a
delay buffer in front of a pin would not: the long feeding net would go on
placement estimates, 17 ps later than its extracted wires. A top register that
still begins too early gets a delay buffer in front of its clock pin. The
shift-mode hold repair follows these moves, with 12 ps more margin on the paths
from the inputs, because flat timing takes the shift-mode port budgets from a
register nearer the mean arrival over both levels, which lay about 13 ps earlier
than the top's own.

A touch-up closes the ECO on the extracted wires of the rerouted result. It
repairs slew with a 5% margin, because the functional ECO repaired slew on
placement estimates and then rerouted every net. Where hold is short of 5 ps it
repairs hold with the same boundary margin, and it reroutes the changed nets and
extracts them. Every path then short of 3 ps of setup has its
cells swapped to SLVT, the slowest stage first. A threshold swap keeps every wire,
so the extracted parasitics still hold and nothing is rerouted, and a swap that
gains less than 0.5 ps or costs hold its margin is undone.

Crossings between ``pclk`` and ``mclk`` pass only through the asynchronous FIFOs
and reset synchronizers, which use the two-flop ``ashlar_sync`` wrapper. Their
paths are constrained with ``set_max_delay -ignore_clock_latency`` of one period
and ``set_false_path -hold``. Clock gates (``ashlar_icg``, test enable on
``scan_en``) sit on each victim entry and each tracker entry. At the top, synthesis
infers a clock gate for each entry of the anchor banks' probe queues and for the
update engine's and command synchronizer's enabled registers, and placement joins
their test enables to ``scan_en``. The other enabled registers of the top keep a
hold mux, because a gate's enable must settle about 140 ps ahead of its flops'
clock, which their enable paths cannot spare. The flow's
constraints leave ``scan_en`` free, because OpenSTA passes no clock edge through
a gate whose enable is held at 1, and the shift paths behind the gates would then
get no hold repair.

Resets
------

Every clock domain has its own reset, and every flop has a synchronous reset or
none. A reset synchronizer needs its clock running, so each reset pin must be
held low for at least four cycles of its clock.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Handling
   * - ``mrst_n``
     - Asserted asynchronously. The top synchronizes it on ``mclk`` with
       ``ashlar_reset_sync`` and sends a registered copy to each partition and
       to the core. It resets every FIFO of every port as a whole, frees every
       tracker entry, drops every probe without a response, empties every victim
       cache, resets the counters, aborts a command and starts the table clear.
       The pass-through has no reset, so its beats are not lost.
   * - ``hostp_rst_n``
     - Asserted asynchronously, synchronized on ``pclk`` inside the partition.
       It resets both of that link's FIFOs as a whole, drops every request
       between them and flushes the tracker entries. The victim cache is
       ``mclk`` state and stays valid.
   * - ``ahb_hresetn``
     - Asserted asynchronously and released in step with ``fclk``. The internal
       reset is active only while both the pin and its two-flop ``fclk``
       synchronized copy are low, so assertion is seen through the synchronizer
       and release follows the pin at once. A transfer in the first cycle after
       release is therefore taken. The reset stops no table command.

An asynchronous FIFO is always reset as a whole, with an entry handshake. When
either half sees its own reset, it sends a reset request to the other half.
That half stops its handshakes, drops ``req_ready`` or ``rsp_valid`` at its
host-side port, and acknowledges. Only then do both halves clear their
pointers, so neither can deliver an old word or accept a request while the other
is in reset. A half raises a new request only after it has seen the other
half's acknowledgement of the last one fall, so that one reset's
acknowledgement is never taken for the next one's. A reset that is asserted
again before then keeps its half stopped, and the half asks again once the
acknowledgement has fallen. The halves are released in order once both resets have ended, the
reading half last. ``req_ready`` and ``rsp_valid`` are 0 from the moment either
side's reset is seen until the release.

Scan
----

Every flop is scanned, with all flops on ``sclk`` in the ``shift`` mode. A
partition has four chains of about 850 flops. The top has eight chains of about
840 flops (an estimate from a count of about 6,700 top flops, of which 2,560 are
in the probe queues and about 700 in the second skid registers). Chains are
within 10% of each other at each level, and the chain script also reports the
spread over all 40 chains.

A chain changes clock domain at most once, through a lockup latch: ``pclk`` to
``mclk`` in a partition, ``mclk`` to ``fclk`` at the top. Every partition chain
runs from its own scan input pin to its own scan output pin, so no chain link
crosses a partition boundary. At the top, ``scan_in[7:0]`` and
``scan_out[7:0]`` are the top's chains, and chain ``8+4p+c`` is chain ``c`` of
partition ``p``.

Floorplan
---------

The outlines below are derived from cell estimates. Trial
synthesis replaces the estimates, and the flow records the measured outlines in
``runs/``.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Figure
   * - Cells (estimate)
     - 26,000
   * - Area at synthesis, at 0.12 um2 a cell (estimate)
     - 3,100 um2
   * - Area after scan and clock tree (estimate)
     - 3,500 um2
   * - Core area at 58% utilization
     - 6,000 um2
   * - Outline
     - about 66 x 92 um

Host pins are on the outer edge and core-side pins on the inner edge, both on
M5. The partition routes signals on M1 to M6.

Top
~~~

The top has four partitions in each of a north and a south row, with the centre
band between them. ``u_port0`` to ``u_port3`` form the north row and ``u_port4``
to ``u_port7`` the south row, each from west to east. The north row is placed R0
and the south row MX, so host pins always face the die edge. Partitions stand 12
um apart and 12 um from the band. The top's input and output buffers, and the
``pclk`` muxes, sit in the strip between a partition and the die edge.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Figure
   * - Row width, 4 x 66 um plus 3 x 12 um
     - 300 um
   * - Band groups, 4 pairs of 52.7 um and the anchor group of 45.4 um
     - 256 um
   * - Band gaps, 4 x 12 um
     - 48 um
   * - Control and pass-through strips, west and east
     - about 21 um
   * - Die width
     - about 325 um
   * - Band height, 166.6 um banks with margin
     - 180 um
   * - Die height, at least 2 x 92 + 24 + 180 um, plus edge strips
     - about 410 um

A pair is bank ``2m`` (``fakeram7_2048x39``, 20.33 x 166.6 um) mirrored (FN),
a 12 um logic channel and bank ``2m+1`` upright (N). The macro has all its pins
on the left edge on M4, so both pin edges face the channel that holds the two
banks' slices. The anchor group stacks four ``fakeram_256x64`` banks
(16.72 x 42.0 um) in each of two columns, the west column FN and the east column
N, facing a 12 um hub that holds the request router and the credit pool.

From west to east the band holds:

1. the AHB-Lite slave, register file, update engine and pass-through stage 1,
2. inverted banks 0 and 1, then 2 and 3,
3. the anchor group,
4. inverted banks 4 and 5, then 6 and 7,
5. pass-through stage 2.

The longest crossbar hop runs about 330 um, from bank 0's data pins to bank 7's
address pins. The macro's data pins lie near its bottom and its address pins
near its top, so each bank's result register is placed at the address end of its
pin edge, and the vertical run from the data pins falls in cycle 8. The
pass-through runs west to east on M6 over the banks, with repeaters in the
channels, and its first and last stages sit within 20 um of their pins. The
AHB-Lite and ``dram_in_`` pins are on the west edge, ``dram_out_`` on the east
edge. No channel at the top is wider than 12 um. Every partition and SRAM stands with its x
origin on a 0.432 um grid, a multiple of both the site width and the M5 pitch, so that its
pins fall on the top's M5 tracks; the channels then come out between 11.5 and 12 um. Each
SRAM's y origin is on a row of a 2.16 um grid (270 nm rows and the 48 nm M4 pitch), which puts
the centre of every SRAM pin on an M4 track.

The channels between neighbouring partitions (about 11.5 by 93 um each) carry no
pin of the top, since each host link's pins lie on the die edge beside its own
partition. Placement sets soft blockages over these six channels, so that global
placement keeps the top's logic in the band and the edge strips, and legalization
and the later repairs may still place a buffer there.

Power grid and IR drop
----------------------

The partition has standard-cell rails on M1 and M2 and straps on M5 and M6, and
brings VDD and VSS out as M6 straps. The top has the same rails, straps on M5
and M6 every 10.8 um, and M7 straps every 10.8 um that join the partitions' M6
straps. An extra M5 pair runs along the east edge beside the pass-through's
output buffers, and another stands inside each end of the rows beside every SRAM
(2.5 um from its west edge and 2.3 um from its east edge). The rows in the channels
between banks are short, and without these pairs a row end could stand 5 um from
its nearest strap, where the clock tree's large buffers tend to sit. The SRAM macros have their supply stripes on M4 across their full
width, and the top's M5 straps over the band connect to them. The top's power
sources stand for the chip grid's feed points: one on each M7 strap wherever an
east-west strap of the chip grid crosses it, every 43.2 um, centred on the die.

The drops of the two levels add, so the 3% limit on static IR drop is shared out
as 1.0% in the partition and 2.0% at the top, measured at the typical corner
(7 mV and 14 mV of 0.70 V).
The top's analysis counts 3 mW for each ``fakeram7_2048x39`` and 1.5 mW for each
``fakeram_256x64``, 36 mW in all. It also applies each partition's own power,
taken from the sustained workload, at that partition's supply straps, because
the partitions' current flows through the top's grid. The check fails if a
partition has zero power.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Budget
     - Value and reason
   * - Setup uncertainty
     - 30 ps on ``mclk``, ``pclk`` and ``sclk``, 60 ps on ``fclk``
   * - Hold uncertainty
     - 8 ps everywhere
   * - Host ports
     - 450 ps in and 450 ps out against ``pclkp``, leaving 550 ps for the top's
       buffer strip and the partition's first or last flop
   * - Partition host ports
     - 550 ps in and out, the top's budget plus about 100 ps for the strip
       buffers and the ``pclk`` mux (estimate)
   * - Partition core-side ports
     - 600 ps in and out against ``mclk``. Each is a single flop and a short
       wire to the flop beside it at the top.
   * - Pass-through
     - 550 ps in and 550 ps out against ``mclk``
   * - AHB-Lite
     - 1.0 ns in and 0.9 ns out against ``fclk``
   * - Scan ports in ``shift``
     - 2.0 ns in and out
   * - Port drive and load
     - ``BUFx4_ASAP7_75t_R`` and 10 fF
   * - Derates
     - 5% on cells and nets, 10% on the SRAMs, which have a typical view only.
       Figures that depend on the SRAM timing are estimates.
   * - Hold buffers
     - At most 8% of the cell area in a partition and 10% at the top, taken
       from the final databases. The SRAM inputs need about 50 ps of hold at
       every corner (estimate), which goes on the short branches ahead of the
       address mux rather than on the crossbar path. The SRAM clock pins hang
       on the register tree.
   * - SLVT cells
     - At most 28% of the cells at each level
   * - Cells
     - 26,000 for each partition and 18,000 of the top's own (estimates).
       The flop count above suggests the top will be larger, so its hold-buffer
       budget is taken from its measured area.
   * - Tightest path
     - Cycle 7, crossbar to SRAM address, about 835 ps of 1,000 at SS over a
       330 um route (estimate)

Reference model
---------------

``model/ashlar_model.py`` holds the hash and its inverse, the tables, lookup,
insert, delete, clear, the victim cache rules as a set model and the register
semantics. It is not cycle accurate. Run its self-test with::

    python3 model/ashlar_model.py --self-test

You can also print the hash of a key (``--hash KEY``) and keys that share a
bucket (``--collide BUCKET --count N --owner P``).
