Top-level cell count
====================

Run: Yosys 0.69 with ``read_slang``, ``synth``, ``dfflibmap`` and ``abc -D 1000`` against the ASAP7
RVT libraries at SS, the partitions and SRAMs read as black boxes, and the flow's don't-use list.
Each module was synthesized as its own top, because ``read_slang`` flattens the hierarchy, so each
figure includes the module's children. The figures are cells and flops per instance.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Before
     - After
   * - ``ashlar_ipt`` (top's own logic)
     - 1
     - 52,075 / 9,700
     - 46,427 / 9,511
   * - ``ashlar_inverted_bank``
     - 8
     - 2,832 / 537
     - 2,272 / 519
   * - ``ashlar_anchor_bank``
     - 8
     - 1,332 / 293
     - 1,331 / 293
   * - ``ashlar_input_queue``
     - 8
     - 644 / 141
     - 644 / 141
   * - ``ashlar_crossbar``
     - 1
     - 4,215 / 128
     - 4,455 / 128
   * - ``ashlar_update_engine``
     - 1
     - 2,175 / 363
     - 2,023 / 318
   * - ``ashlar_response_network``
     - 1
     - 1,986 / 272
     - 1,985 / 272
   * - ``ashlar_request_router``
     - 1
     - 1,748 / 64
     - 1,748 / 64
   * - ``ashlar_pass_stage``
     - 2
     - 578 / 289
     - 578 / 289

The changes were these:

* The crossbar delivers one probe per destination queue and cycle, a hop ahead of a chain start, so
  each eight-entry probe queue has one write port instead of two. This saved 560 cells in each
  inverted bank, and the crossbar grew by 240. The workload figure moved from 4,007 to 4,002.
* A finished lookup's status, writable bit and attributes share the bits of its tag and hop count,
  which it no longer needs (18 flops a bank).
* The update engine keeps the key's hash and owner instead of the 29-bit key, and rebuilds a matched
  entry's owner and tag from the key.

Diagnosis
---------

The top's own logic is 2.6 times the estimate of 18,000 cells and above the ceiling of 36,000. The
flops are 9,511 against about 6,000 in the plan. The plan counts the per-bank four-entry router
queues but not the per-port four-entry input queues behind the port's lookup credits (1,128
flops). The larger cause is the cell library. ASAP7 has no enable flop and no mux cell, so each
stored bit of a queue or skid register costs about 3.4 further cells for its write enable and read
select. The queues and skid registers alone come to roughly 30,000 cells.

Three cuts remain that keep every unit. A clock gate on each queue entry replaces the hold mux of
every bit. A probe context table, one slot per credit, would carry a 3-bit slot number through the
queues instead of each probe's port, id, tag and epoch (an estimated 8,000 to 10,000 cells). The
per-port and per-bank request queues could also be merged, which changes the specification.

Timing estimate
---------------

OpenROAD ``repair_design`` on the Yosys netlist of the core, RVT cells only, SS, ideal clock and no
wires, put the worst path into an inverted SRAM address (cycle 7, the crossbar hop) at about
1,120 ps. The crossbar alone takes about 790 ps. Placement with the flow's own synthesis, which
uses LVT and SLVT cells, gives a better figure (see ``top_place.rst``).
