Top-level trial synthesis and placement
=======================================

Runs: ORFS synthesis of ``ashlar_ipt`` with the partition and the SRAMs read as Liberty cells, then
``flow/ashlar_ipt/floorplan.tcl``, ``pdn.tcl`` and ``place.tcl`` at four threads. The partition's
views were written by ``flow/scripts/views.tcl`` from the placed partition, one corner a session,
so they are placement-stage views with ideal clocks (67.5 x 92.88 um). The RTL is that of the
first row of ``top_cell_count.rst``.

Synthesis
---------

::

    60783 8.85E+04 cells
     9700  2828.52   DFFHQNx1_ASAP7_75t_L
        8 2.68E+04 fakeram7_2048x39
        8  5.5E+03 fakeram_256x64

The first netlist read the partition's RTL as a black box and carried a parameter on every
instance, which OpenROAD refused (``[ERROR STA-0171] synth.v line 399006, syntax error``). The
partition is now read only through its Liberty view, as the SRAMs are. The top's own logic is
60,759 cells, 5,921 of them buffers that placement removes, against 18,000 planned and the ceiling
of 36,000 (see ``top_cell_count.rst``).

Floorplan and power grid
------------------------

The die is 325.08 x 411.75 um, above the 389.8 um that two partition heights, 24 um of gaps and the
180 um band need. The north row is placed R0 and the south row MX. The band holds the inverted
banks in mirrored pairs facing 12 um channels, with the anchor group of two columns of four in the
middle. Every channel is 12.0 um wide, except the west and east strips of 10.5 um.

* The first grid run stopped with ``[ERROR PSM-0069] Check connectivity failed on VDD``. Tie cells
  placed at the floorplan stage sat beside the partitions' strap pins, off every row. Tie repair
  moved to the start of placement.
* The first placement stopped at ``[ERROR DPL-0033] detailed placement checks failed``. A 2.16 um
  blockage around each partition covered the end caps of rows already cut with a 1.08 um halo. One
  1.08 um halo now serves every macro.
* Routability-driven placement reported ``Number of overflowed tiles: 148397 (36.21%)`` in five
  rounds without change, because the estimate sees the partitions open only on M7. It is off at the
  top. Congestion is judged at global routing instead.

scan_en
-------

The first placement was ruled by ``scan_en``, which the flow's SDC timed at 500 ps into the mclk
cycle while leaving it free, so one pin drove 9,700 scan-enable pins in one cycle
(``Found 17088 endpoints with setup violations``, worst -1,945 ps). The flow's variant now gives it
an input delay and a 10-cycle multicycle path, as the partition's does. The sign-off SDCs hold it
constant in both modes.

Placement
---------

Placement took 1,981 s. It removed 6,005 synthesis buffers, inserted 7,741, and repaired setup
from -222.5 ps to -30 ps. The placed top has 67,029 cells of its own (9,333 um2, 26% of the rows,
16.8% SLVT).

Setup at SS with ideal clocks, 5% derate and 10% on the SRAMs:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - Crossbar hop (to inverted address)
     - -0.018
     - -0.075
     - 11 of 88
   * - Anchor address
     - -0.021
     - -0.161
     - 26 of 64
   * - Inverted read
     - 0.061
     - 0
     - 0 of 551
   * - Anchor read
     - 0.228
     - 0
     - 0 of 424
   * - From partitions
     - 0.263
     - 0
     - 0 of 568
   * - To partitions
     - 0.091
     - 0
     - 0 of 824
   * - mclk, all
     - -0.030
     - -6.202
     - 669 of 20,101
   * - fclk
     - 0.057
     - 0
     - 0 of 222

The worst crossbar hop runs from ``g_anchor[2].u_bank.credit_count[0]`` through 22 cells to
``addr_in[6]`` of inverted bank 6, arriving at 937.8 ps against 920 ps required. The plan estimated
835 ps. About 100 ps is the two repeaters of the long run, and the rest is arbitration and the
address mux. The worst mclk path is inside a per-port input queue (-30.5 ps). Hold with ideal
clocks is +8 ps at TT and -2 ps on three endpoints at FF.

Early sign-off first failed on 16 unconstrained outputs (``host*_rsp_data[27]`` and ``[28]``).
These reserved bits are tied low inside the partition, so its view has no arc for them. Both mode
SDCs now set them constant with that reason, and early sign-off then passed lock, placement,
exceptions, constrained and sdc.

Not judged here: the clock tree, routing, hold repair and IR drop. The placed top's stage no longer
calls the flow's own unconstrained-endpoint check, which lists the nine asynchronous reset inputs
bounded only by ``set_max_delay`` and the unused ``sclk``. Early sign-off judges them instead.
