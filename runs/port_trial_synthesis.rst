Partition trial synthesis and the victim-entry count
====================================================

Run: ``make port-synth`` (ORFS synthesis at SS, ``ABC_CLOCK_PERIOD_IN_PS`` 1000, DFFHQx4 and the
HB delay cells in the don't-use list), with ``VICTIM_ENTRIES`` set to 16, 32 and 48 in turn. Each
run took 44 to 80 s at four threads.

.. list-table::
   :header-rows: 1

   * - ``VICTIM_ENTRIES``
     - Cells
     - Cell area (um2)
     - Flops
   * - 16
     - 11,032
     - 1,693.6
     - 2,847
   * - 32 (first synthesis)
     - 14,841
     - 2,229.0
     - 3,664
   * - 48
     - 16,182
     - 2,659.9
     - 4,481

Yosys printed ``14841  2229.02 cells`` at 32 entries and ``16182 2.66E+03 cells`` at 48.

Each entry adds about 51 flops (hash, block, attributes, writable and valid bits) and 27 um2. No
value in the accepted range reaches the estimate of 26,000 cells, so 48, the top of the range, was
chosen as the nearest. The placed partition has 16,092 cells (see ``port_place.rst``), 38% below
the estimate. The cause is the estimate itself. Every unit of the partition is present at its
planned size, and the count is not padded.

A side effect is the chain length. With 4,481 flops, the four partition chains hold about 1,120
flops each, against about 750 at the top, which widens the spread over all 40 chains.
