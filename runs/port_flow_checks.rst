Partition flow checks
=====================

The flow's stages stop on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro and an unconnected supply (``flow/common/checks.tcl``). The first placement runs with the
draft constraints tripped two of them.

Unconstrained reset input
-------------------------

The floorplan stage stopped at its first run::

    Warning: There is 1 input port missing set_input_delay.
      host_rst_n
    Warning: There is 1 unconstrained endpoint.
      u_host_reset_sync.stage_one$_DFF_P_/D
    [ERROR FLW-0012] check_setup: Warning: There is 1 unconstrained endpoint.; unconstrained;

``host_rst_n`` had only its ``set_max_delay -ignore_clock_latency``, which bounds nothing without an
arrival at the port. It now also has the host budget against ``pclk`` (450 ps in ``func``, 2.0 ns
in ``shift``). Early sign-off on the floorplan then passed.

Repair buffers without supplies
-------------------------------

The placement stage ended with::

    [ERROR FLW-0014] 602 supply pins unconnected: rebuffer2067/VDD, rebuffer2067/VSS, ...

``repair_timing`` and ``repair_design`` add cells after the only ``global_connect``. A second
``global_connect`` now follows detailed placement, ahead of the checks.

Each check on a bad input
-------------------------

Each bad input was made in a scratch copy of the build and is not committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stage
     - Tool line
     - Exit
   * - ``func`` SDC without the host output delays
     - floorplan
     - ``[ERROR FLW-0012] check_setup: Warning: There are 32 unconstrained endpoints.``
     - 1
   * - ``u_ingres_fifo.memory*`` in two exceptions
     - floorplan
     - ``[ERROR FLW-0011] 2 names in ... match nothing``
     - 1
   * - ``fakeram_256x64`` placed at (40, 60) um
     - place
     - ``[ERROR FLW-0013] 1 macro problems: bad_macro lies outside the core``
     - 1
   * - VDD of one flop disconnected
     - place
     - ``[ERROR FLW-0014] 1 supply pins unconnected``
     - 1

The misspelt name shows why the check is needed. OpenSTA only warned
(``[WARNING STA-0471] no valid objects specified for -from.``) and would have applied the max delay
to every path into those flops. The check covers names only. Whether an exception matches a path
is judged by early sign-off.
