Integration
===========

Ashlar-IPT is delivered as one hard macro, ``ashlar_ipt``, that contains eight
copies of the hardened port partition ``ashlar_port`` and sixteen SRAM macros.
It is built in ASAP7 and routed on M1 to M7, so you can route over it on M8 and
above. This page tells you how to connect it in the chip. The ports, transfers
and registers are specified in the interface description.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Port
     - Source
     - Period
     - What you must provide
   * - ``mclk``
     - Memory PLL, the DDR5-8000 controller clock (1:4)
     - 1.0 ns
     - The main clock of the block
   * - ``fclk``
     - The same PLL
     - 2.0 ns
     - Rising edges aligned with every second ``mclk`` rising edge. Balance it
       with ``mclk`` as one group, because paths between them are timed in both
       directions.
   * - ``pclk0`` to ``pclk7``
     - Receive clock of host link ``p``
     - 1.0 ns or more
     - Any frequency up to 1.0 GHz and any phase. Each is treated as
       asynchronous to every other clock. A link accepts one request per
       ``pclkp`` cycle only while ``pclkp`` is no faster than ``mclk``,
       because its lookups run on ``mclk``.
   * - ``sclk``
     - Test pin
     - 10 ns
     - Scan shift only

The flat insertion targets are 595 ps for ``mclk`` and ``fclk`` and 350 ps for
the ``pclk`` clocks, measured from the block's clock pins to its flops.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Connection
   * - ``mrst_n``
     - The memory controller's reset. It may be asserted and released
       asynchronously and is synchronized inside. Keep ``mclk`` running and the
       pin low for at least four ``mclk`` cycles.
   * - ``ahb_hresetn``
     - The AHB-Lite bus reset (HRESETn). Assertion may be asynchronous, release
       must be synchronous to ``fclk``, as AHB-Lite defines. It is timed as an
       ``fclk`` input with the AHB-Lite budget.
   * - ``host0_rst_n`` to ``host7_rst_n``
     - The reset of each host link. Asynchronous, synchronized inside on its
       ``pclk``. Hold it low for at least four cycles of that ``pclk``.

The resets are independent, so you can reset one host link, the memory side or
the bus alone. After every release of ``mrst_n`` the block clears its tables
for about 2,100 ``mclk`` cycles, and software must wait for STATUS.busy to read 0
before its first command.

Ties in functional mode
-----------------------

* ``scan_mode`` and ``scan_en`` must be 0. ``scan_in`` may be left at any known
  level.
* ``ahb_hready`` must carry the bus's HREADY. If the block is the only slave on
  its bus, connect ``ahb_hready`` to ``ahb_hreadyout``.
* ``ahb_haddr`` carries the low 12 bits of the address. Decode the block's 4 KB
  region into ``ahb_hsel``.
* ``dram_in_valid`` must be at a known level from the start of reset, because
  the pass-through has no reset.

Port budgets
------------

The budgets are input and output delays relative to the named clock at the
block's pins, with a ``BUFx4_ASAP7_75t_R`` driving each input and a 10 fF load
on each output.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Pin edge
   * - ``hostp_*`` of links 0 to 3
     - ``pclkp``
     - 450 ps
     - 450 ps
     - north
   * - ``hostp_*`` of links 4 to 7
     - ``pclkp``
     - 450 ps
     - 450 ps
     - south
   * - ``dram_in_*``
     - ``mclk``
     - 550 ps
     - 
     - west
   * - ``dram_out_*``
     - ``mclk``
     - 
     - 550 ps
     - east
   * - ``ahb_*``
     - ``fclk``
     - 1.0 ns
     - 0.9 ns
     - west
   * - ``scan_*`` of chains 0 to 7, in shift mode
     - ``sclk``
     - 2.0 ns
     - 2.0 ns
     - west
   * - ``scan_*`` of partition ``p``, in shift mode
     - ``sclk``
     - 2.0 ns
     - 2.0 ns
     - beside host link ``p``

Links 0 to 3 are on the north edge and links 4 to 7 on the south edge, each
from west to east. Each host link's clock and reset pins lie beside its data
pins. The pass-through latency is fixed at two ``mclk`` cycles.

Scan
----

In shift mode you set ``scan_mode`` to 1, which puts every flop on ``sclk``, and
drive ``scan_en``. The block has 40 chains:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Contents
   * - 0 to 7
     - The top level's flops
   * - ``8+4p+c``
     - Chain ``c`` (0 to 3) of the partition of host link ``p``

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The order of the
flops on each chain is delivered with the hand-off views.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - Setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - Hold, power and IR drop
   * - FF
     - 0.77 V
     - 0 C
     - Hold

The SRAM macros have a typical timing view only, so SRAM timing at SS and FF is
an estimate carried by a 10% derate.

Power
-----

VDD and VSS enter on the block's M7 straps, one pair every 10.8 um across the
whole die. The block's own static IR drop is held to 2.0% of the supply, the
partitions' to 1.0%, so your grid can spend the rest of the chip's budget above
the block's pins. That figure assumes that your grid feeds every M7 strap where
one of its own east-west straps crosses it, every 43.2 um, as listed in
``signoff/ashlar_ipt.sources.toml``. A sparser feed raises the block's drop. The
SRAMs are counted at 3 mW for each ``fakeram7_2048x39`` and 1.5 mW for each
``fakeram_256x64``.

Hand-off views
--------------

The Makefile builds these views from the final databases of both levels:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - The top level with the partitions and the standard cells merged. The
       SRAM cells hold only their outline, since the kit has no layout for
       them, and you merge the SRAM layouts by cell name
   * - LEF
     - Abstract of ``ashlar_ipt``: outline, pins and obstructions
   * - Liberty
     - Timing model of ``ashlar_ipt`` for SS, TT and FF, one file a corner
       (``ashlar_ipt_SS.lib`` and so on), written in the same way as the
       partition's below
   * - Netlist
     - The final Verilog netlists of ``ashlar_ipt`` and ``ashlar_port``
   * - SPEF
     - Extracted parasitics of both levels for each corner
   * - SDC
     - Constraints of the top level for the ``func`` and ``shift`` modes
   * - Partition abstracts
     - LEF, Liberty for each corner and GDS of ``ashlar_port``
   * - Scan chain map
     - ``ashlar_ipt_scan_chains.txt``: for each of the 40 chains in the order
       ``8+4p+c`` above, a line ``chain N scan_in[N] scan_out[N] flops L
       output true|inverted``, then one line for each flop in shift order,
       from ``scan_in`` on, with its polarity and full instance name

Each Liberty model is written on the extracted wires of its level. Every
clock-to-output arc holds two timing groups over clock-pin slew and load: the
late delay under ``when`` equal to the clock, and the early delay under the
opposite condition. A timer that keeps both, as OpenSTA does, takes the early
group for hold and the late one for setup. Setup and hold checks are indexed by
clock-pin and data-pin slew and include the on-chip variation derates of the
sign-off constraints (0.95 early, 1.05 late), so that you apply your own derates
to the arcs only. Inputs carry their range of pin capacitance.

The partition's check tables index the data pin's slew up to 80 ps, and a timer
extrapolates beyond the last index. Where your level drives a partition input
with a slower edge, hold into the partition read through its view can be
optimistic. On the final databases of run 17, the top drives 305 of the 784
partition inputs with more than 80 ps at SS, up to 646 ps on ``inv_hash``. At
those pins the views read up to 79.5 ps more hold slack at SS and 37.8 ps at FF
than flat timing of both levels. At inputs whose slew lies inside the tables the
two agree within 0.3 ps, and the worst pin within 0.1 ps. Keep the slew at the
partition's inputs within 80 ps, or keep that margin on hold into the partition.
The views set no ``max_transition`` on their pins, so a timer does not flag the
slower edges. ``make boundary-spread`` repeats the comparison.

Figures in the Liberty models that depend on SRAM timing rest on the macros'
typical view and are estimates.
