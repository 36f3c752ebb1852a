Interface
=========

Ashlar-IPT (``ashlar_ipt``) translates host-physical addresses of eight CXL hosts
into 64 MB blocks of a shared memory pool. Each host has its own link, on its own
clock, that carries translation requests in and responses out. Software keeps the
translation tables over an AHB-Lite slave, and a 288-bit DRAM read-return bus
passes through the block on ``mclk``. This page gives everything that you can see
at the top-level ports: the ports, the transfers and their codes, the registers,
the latency and throughput, and the outcome wherever two requests meet on one key,
tag or register. The internal design is described in the design specification.

In the tables, ``p`` stands for a host link number from 0 to 7.

Ports
-----

Every port is a scalar or a packed vector.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``mclk``
     - in
     - 
     - Memory clock, 1.0 GHz
   * - ``fclk``
     - in
     - 
     - AHB-Lite clock, 500 MHz, synchronous to ``mclk`` at 1:2
   * - ``pclk0`` to ``pclk7``
     - in
     - 
     - Host link clocks, asynchronous to every other clock. Each may run at
       any frequency up to 1.0 GHz, with any phase. A link accepts one
       request per ``pclkp`` cycle only while ``pclkp`` is no faster than
       ``mclk``, because its lookups run on ``mclk``.
   * - ``sclk``
     - in
     - 
     - Scan shift clock, 100 MHz, used only while ``scan_mode`` is 1
   * - ``mrst_n``
     - in
     - async
     - Reset of the ``mclk`` domain, active low
   * - ``ahb_hresetn``
     - in
     - ``fclk``
     - Reset of the AHB-Lite slave, active low, released in step with ``fclk``
   * - ``host0_rst_n`` to ``host7_rst_n``
     - in
     - async
     - Reset of host link ``p``, active low
   * - ``hostp_req_valid``
     - in
     - ``pclkp``
     - Request valid
   * - ``hostp_req_ready``
     - out
     - ``pclkp``
     - Request ready
   * - ``hostp_req_data[63:0]``
     - in
     - ``pclkp``
     - Request word, see `Requests`_
   * - ``hostp_rsp_valid``
     - out
     - ``pclkp``
     - Response valid
   * - ``hostp_rsp_ready``
     - in
     - ``pclkp``
     - Response ready
   * - ``hostp_rsp_data[31:0]``
     - out
     - ``pclkp``
     - Response word, see `Responses`_
   * - ``dram_in_valid``
     - in
     - ``mclk``
     - Read-return beat valid
   * - ``dram_in_data[287:0]``
     - in
     - ``mclk``
     - Read-return beat
   * - ``dram_out_valid``
     - out
     - ``mclk``
     - ``dram_in_valid`` delayed by two cycles
   * - ``dram_out_data[287:0]``
     - out
     - ``mclk``
     - ``dram_in_data`` delayed by two cycles
   * - ``ahb_hsel``
     - in
     - ``fclk``
     - Slave select
   * - ``ahb_haddr[11:0]``
     - in
     - ``fclk``
     - Byte address
   * - ``ahb_htrans[1:0]``
     - in
     - ``fclk``
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - ``fclk``
     - Write when 1
   * - ``ahb_hsize[2:0]``
     - in
     - ``fclk``
     - Transfer size, only 2 (word) is legal
   * - ``ahb_hwdata[31:0]``
     - in
     - ``fclk``
     - Write data
   * - ``ahb_hready``
     - in
     - ``fclk``
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - ``fclk``
     - Slave ready
   * - ``ahb_hrdata[31:0]``
     - out
     - ``fclk``
     - Read data
   * - ``ahb_hresp``
     - out
     - ``fclk``
     - 0 OKAY, 1 ERROR
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``sclk`` for every flop, 0 in functional mode
   * - ``scan_en``
     - in
     - ``sclk``
     - Shift enable, 0 in functional mode
   * - ``scan_in[39:0]``
     - in
     - ``sclk``
     - Scan chain inputs
   * - ``scan_out[39:0]``
     - out
     - ``sclk``
     - Scan chain outputs

Scan chains 0 to 7 belong to the top level. Chain ``8+4p+c`` is chain ``c``
(0 to 3) of the partition of host link ``p``. In functional mode you must hold
``scan_mode`` and ``scan_en`` at 0. Everything below assumes functional mode.

Host link transfers
-------------------

Both directions of a host link use a valid/ready handshake on ``pclkp``. A word
is transferred in a cycle in which both valid and ready are 1. A sender holds
valid and the word stable until the transfer, with one exception: a reset can
withdraw ``hostp_rsp_valid`` without a transfer (see `Resets`_).

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [51:0]
     - HPA
     - Host-physical address. Bits [51:26] are the 64 MB block number, bits [25:0] are ignored.
   * - [61:52]
     - tag
     - Returned unchanged in the response
   * - [63:62]
     - opcode
     - See below

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Opcode
     - Request
   * - 0
     - Read translate
   * - 1
     - Write translate, which also needs the entry's write permission
   * - 2, 3
     - Reserved, answered with BAD_OPCODE without a table lookup

The key of a request is ``{p[2:0], HPA[51:26]}``, 29 bits, with the owner
(the link number) in bits [28:26]. Because the owner is part of the key, a
mapping belongs to exactly one host link, and the same HPA on two links gives
two unrelated keys.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - tag
     - Tag of the request
   * - [23:10]
     - block
     - Pool block (the inverted-table entry index), 0 unless the code is OK
   * - [26:24]
     - code
     - Status code, see below
   * - [28:27]
     - 
     - 0
   * - [31:29]
     - attributes
     - The entry's software-defined attributes, 0 unless the code is OK

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - When
   * - 0
     - OK
     - A valid entry matches the key, and for a write translate the entry is writable
   * - 1
     - UNMAPPED
     - No entry on the key's chain matches
   * - 2
     - HOP_LIMIT
     - The probe read 16 entries without a match and without reaching the chain's end
   * - 3
     - NO_WRITE
     - A write translate matched an entry that is not writable
   * - 4
     - BAD_OPCODE
     - The opcode is 2 or 3
   * - 5 to 7
     - 
     - Never sent

An entry matches when it is valid, its owner is the requesting link and its
stored tag equals bits [28:13] of the key's hash. A table that software built
only through insert commands never gives HOP_LIMIT, because an insert into a chain
of 16 entries is refused.

Every accepted request gets exactly one response, unless a reset drops it. The
order of responses on one link is free, also between requests with the same key.
A host may reuse a tag that is still outstanding. Both requests are then answered,
in either order, so a checker must match a response to any outstanding request
with that tag whose expected response it equals.

A link that holds ``hostp_rsp_ready`` at 0 fills its own egress queue and then
stops accepting requests. It never delays another link or a table command.

Table commands (AHB-Lite)
-------------------------

The slave is AHB-Lite on ``fclk`` with 32-bit data. It decodes a transfer when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 in the address phase.
Address bits [1:0] are ignored. A write to CMD while STATUS.busy is 1 gets one
wait state, then OKAY for command 0 or the ERROR response below. Every other
response has no wait state.

Registers
~~~~~~~~~

Offsets are in bytes. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 9 62

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - CMD
     - RW
     - 0
     - [1:0] command: 1 insert, 2 delete, 3 clear table. A write starts the
       command. A write of 0 is ignored. A read returns the last command started.
   * - 0x04
     - KEY
     - RW
     - 0
     - [28:0] key ``{owner, HPA[51:26]}``
   * - 0x08
     - ENTRY
     - RW
     - 0
     - [13:0] pool block, [16] writable, [19:17] attributes. A delete that
       completes with result 0 writes the freed block into [13:0].
   * - 0x0C
     - STATUS
     - R
     - see text
     - [0] busy, [3:1] result of the last command, [4] clear in progress
   * - 0x10
     - PROBES
     - R
     - 0
     - [31:0] lookups received by the table (victim misses of every link), wraps
   * - 0x14
     - UNMAPPED
     - R
     - 0
     - [31:0] lookups answered UNMAPPED, wraps
   * - 0x18
     - HOPLIMIT
     - R
     - 0
     - [31:0] lookups answered HOP_LIMIT, wraps

``ahb_hresetn`` resets CMD, KEY and ENTRY. ``mrst_n`` resets the three counters,
and the result to 0 unless it cuts a command off (result 5). STATUS.result is
undefined after the power-on resets until the first command ends. The command
handshake and the result register power up in an unknown state, so the power-on
resets may leave 0, 5 or another value.

STATUS.clear is 1 from the moment ``mrst_n`` is seen until the table clear that
follows it has ended, and during a clear command. A clear command raises it
within 3 ``mclk`` cycles after its CMD write completes, and it can fall up to
2 ``mclk`` cycles before STATUS.busy. STATUS.busy is 1 while a command is
pending or running, and whenever STATUS.clear is 1. A read of STATUS in the data
phase right after a CMD write that started a command returns busy 1.

Addresses 0x1C to 0xFFC read as 0, ignore writes and respond OKAY. A write to a
read-only register is ignored with OKAY. A read that directly follows a write to
the same register returns the value that the write left. A counter read returns
its value in one ``mclk`` cycle of the transfer. The counters count lookups
whose responses are later dropped by a host link reset as well.

Commands and results
~~~~~~~~~~~~~~~~~~~~

You write KEY and ENTRY, then CMD. A command takes KEY and ENTRY as they stand
when the CMD write completes, so you may write them again for the next command
while it runs. You poll STATUS until busy is 0 and then read the result.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Command
     - Action
   * - 1 insert
     - Maps KEY to the entry ENTRY[13:0] with the writable bit and attributes
       from ENTRY. The entry becomes the head of the key's chain.
   * - 2 delete
     - Removes the mapping of KEY from the table and from every victim cache,
       and reports the freed entry in ENTRY[13:0]
   * - 3 clear table
     - Invalidates every anchor head, every entry and every victim cache entry

An insert checks its conditions in the order of the result codes below and
stops at the first that fails. A failed command changes no table entry.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Result
     - Name
     - When
   * - 0
     - done
     - The command completed
   * - 1
     - not found
     - A delete found no entry for KEY. ENTRY is unchanged.
   * - 2
     - duplicate key
     - An insert found KEY already mapped
   * - 4
     - chain full
     - An insert found 16 entries on the chain of KEY's bucket
   * - 3
     - entry in use
     - An insert named an entry that is already valid
   * - 5
     - aborted
     - ``mrst_n`` cut the command off, or the command was written while
       ``mrst_n`` was being seen on ``mclk``
   * - 6, 7
     - 
     - Never reported

The result codes are listed in the order an insert checks them, so 4 comes
before 3.

Error responses
~~~~~~~~~~~~~~~

The slave answers with the two-cycle AHB-Lite ERROR response
(``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 and
``ahb_hresp`` 1) in exactly these cases, and changes no register:

* any decoded transfer whose ``ahb_hsize`` is not 2,
* a write of a nonzero command to CMD while STATUS.busy is 1, after its wait
  state.

A master may cancel the transfer that follows an ERROR response, as AHB-Lite
allows. Every other transfer gets OKAY.

Latency and throughput
----------------------

Each host link accepts one request per ``pclkp`` cycle, and each link's
requests, victim hits and misses alike, are looked up at one per ``mclk`` cycle.
The latencies below hold without contention, that is with no other request
waiting for the same table bank, the crossbar output or the link's response
path. Under contention no bound is given.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Request
     - Ingress read to egress write (``mclk``)
     - Pin to pin, ``pclkp`` at 1.0 GHz
   * - Victim hit, BAD_OPCODE
     - at most 6
     - at most 16
   * - Miss answered by the chain head, or an empty bucket
     - at most 13
     - at most 23
   * - Miss answered by the ``n``-th entry of the chain
     - at most 13 + 2(``n``-1)
     - at most 23 + 2(``n``-1)

The first column counts from the ``mclk`` cycle in which the link's ingress FIFO
is read to the cycle in which the response is written to its egress FIFO. Each
asynchronous FIFO adds at most five cycles of its reading clock, from the write
of a word to the first cycle in which the reader can take it. The pin-to-pin
column therefore counts from the ``pclkp`` edge that accepts the request to the
first ``pclkp`` edge at which ``hostp_rsp_valid`` is 1, with ``hostp_rsp_ready``
held at 1. A miss that reaches the end of a chain of ``n`` entries without a
match has the latency of the ``n``-th entry.

Sustained workload
~~~~~~~~~~~~~~~~~~

The sustained workload offers one request every two cycles on every link, so
4,000 requests per 1,000 ``mclk`` cycles in total. Of the requests, 75% are
victim hits, and the misses are answered by entries whose mean position on their
chain is 1.5. Every ``hostp_rsp_ready`` is held at 1. The testbench counts the
responses delivered on all eight links during a window of at least 4,000
``mclk`` cycles that begins after every link has received its first 64 responses,
and prints::

    FIGURE sustained_requests_per_kcycle N

where N is the count times 1,000 divided by the window length in ``mclk``
cycles, rounded down. The target is at least 3,980, which is the offered rate
less 0.5%.

Pass-through
------------

``dram_out_valid`` and ``dram_out_data`` equal ``dram_in_valid`` and
``dram_in_data`` of exactly two ``mclk`` cycles earlier, in every cycle. The
pass-through has no reset, so beats pass unchanged while ``mrst_n`` is asserted
and across its release. ``dram_out_valid`` is known two cycles after
``dram_in_valid`` is, so you must drive ``dram_in_valid`` to a known level from
the start of reset.

Requests that meet
------------------

The table lists every case in which requests meet on one key, tag, register or
resource, with the outcome or the statement that the order is free. A command is
*complete* at the first STATUS read that returns busy 0 after its CMD write. A
lookup *overlaps* a command when it is accepted at its link before that command
is complete and its response is delivered after the CMD write.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - One HPA from two links
     - Two keys with different owners, looked up independently. Neither link
       can see the other's mapping.
   * - Two links whose keys share a bucket or a bank
     - Order of service free. Each is answered from the table as it stands.
   * - One key twice on one link
     - Both are answered, in either order, with the same outcome unless a
       command on that key overlaps them.
   * - One tag twice on one link
     - Both are answered, in either order. See `Responses`_.
   * - Lookup against an insert of its key
     - An overlapping lookup gets UNMAPPED or the new mapping. A lookup
       accepted after the insert is complete gets the new mapping.
   * - Lookup against a delete of its key
     - An overlapping lookup gets the old mapping or UNMAPPED, even when its
       response arrives after the delete is complete. A lookup accepted after
       the delete is complete gets UNMAPPED. Before you insert another key
       into the freed entry, you must wait until every lookup of the deleted
       key accepted before the delete was complete has been answered,
       because a late response still carries the freed block.
   * - Victim fill against an invalidation of one key
     - Not visible as an outcome of its own. The invalidation wins, so the
       rules for a delete above hold in every case.
   * - Lookup against a clear table
     - An overlapping lookup gets its old outcome or UNMAPPED. While a clear
       runs, ``hostp_req_ready`` is 0, from at most 4 ``pclkp`` cycles after
       STATUS.clear rises. A request accepted in those cycles is looked up
       after the clear. A lookup accepted after the clear is complete gets
       UNMAPPED.
   * - Lookup against a command on another key
     - No effect on the lookup's outcome. The lookup may take longer.
   * - Two commands
     - Commands run one at a time. A nonzero CMD write while STATUS.busy is
       1, even in the data phase right after the CMD write that started the
       command, gets an ERROR response and is ignored.
   * - Insert and delete of one key in turn
     - Each command sees the table left by the one before it.
   * - KEY or ENTRY written while a command runs
     - The running command keeps the values it took at its start. The new
       values are used by the next command.
   * - ENTRY written while a delete runs
     - If the delete completes with result 0, the freed block overwrites
       ENTRY[13:0] in the ``fclk`` cycle in which STATUS.busy falls, also
       over a write of ENTRY in that cycle. A write after that cycle keeps
       its value. Bits [19:16] keep the written value.
   * - Counter read while it counts
     - The read returns the value of one ``mclk`` cycle within the transfer.

Resets
------

Each clock domain has its own reset. Hold each reset pin low for at least four
cycles of its own clock, with that clock running. ``mrst_n`` and
``hostp_rst_n`` may be asserted and released at any time. ``ahb_hresetn`` may be
asserted at any time and must be released in step with ``fclk``, as AHB-Lite
defines. No port accepts a transfer once its reset has reached it, within the
bounds below. A request accepted before ``hostp_req_ready`` falls is dropped
with the others. The bounds below count cycles of ``pclkp`` at 1.0 GHz from the
edge at which the reset pin is first seen low or high.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``hostp_rst_n`` alone
     - Within 3 cycles ``hostp_req_ready`` and ``hostp_rsp_valid`` fall and
       stay 0. Both of the link's FIFOs are emptied. Requests outstanding on
       the link get no response, except any delivered before
       ``hostp_rsp_valid`` fell. Requests accepted after the assertion get
       none. Lookups already sent to the table still run, and their responses
       are dropped inside. The link's victim cache, the other links, the
       table and the registers are not affected.
     - ``hostp_req_ready`` rises within 16 cycles. A request in the first
       cycle with ``hostp_req_ready`` at 1 is accepted and answered. While
       dropped lookups are still running, the link has fewer free tracker
       entries, so it may accept requests more slowly, never wrongly.
   * - ``mrst_n`` alone
     - Within 10 cycles every ``hostp_req_ready`` and ``hostp_rsp_valid``
       falls and stays 0. Every outstanding request of every link is dropped
       without a response, except any delivered before ``hostp_rsp_valid``
       fell. Requests accepted after the assertion get none. Every victim
       cache is emptied and the counters are reset. A running or pending
       command ends with result 5 (aborted), and otherwise the result
       returns to 0.
       STATUS.clear and STATUS.busy read 1. AHB-Lite transfers still
       complete, and a nonzero CMD write gets ERROR.
     - The table clear runs, taking at most 2,100 ``mclk`` cycles after the
       release. STATUS.clear and STATUS.busy then fall, and a CMD write in
       the next transfer is accepted.
   * - ``ahb_hresetn`` alone
     - Within 2 ``fclk`` cycles CMD, KEY and ENTRY return to 0, and
       ``ahb_hreadyout`` is 1 with OKAY. The assertion is seen through a
       two-flop synchronizer, so a transfer in those 2 cycles can still be
       taken. After them the slave ignores transfers. A command that has
       started runs to its
       end, and a delete's write of ENTRY[13:0] during the reset is lost.
       Host links and the table are not affected.
     - A transfer in the first ``fclk`` cycle after the release is taken.
       STATUS.busy reads 1 until a command that survived the reset ends,
       and STATUS.result then gives its result. No command is repeated,
       invented or lost.

When several resets overlap, each has its own effect, and ``hostp_req_ready``
rises only after every reset that affects the link has ended and the clear that
follows ``mrst_n`` has finished. The first release of ``mrst_n`` after power-on
is followed by the same table clear, so you must wait for STATUS.busy to read 0
before the first command.
