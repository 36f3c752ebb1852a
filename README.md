# Ashlar-IPT

Ashlar-IPT is the hashed inverted-page-table translator of an eight-host CXL memory pool. Each host has its own
port partition, which hashes the request key, answers recent hits from a victim-entry cache and sends misses to the
top level. The top level walks the hash anchor table (eight 256x64 SRAM banks) and the inverted table (eight
2048x39 banks) chain by chain, and software maintains the tables over AHB-Lite. A 288-bit DRAM read-return bus
passes through on `mclk`. The target is ASAP7 at 1.0 GHz, as one port partition (`ashlar_port`) placed eight times
and a top level (`ashlar_ipt`).

![Placed top level with its eight partitions and sixteen SRAMs](runs/ashlar_ipt_place.png)

The picture shows the placed top level (runs/top_place.rst): partitions in rows of four on the north and south
edges, and the band of inverted banks in mirrored pairs with the anchor group in the middle. The design is not
signed off. The partition is routed and streamed to GDS with timing met at every corner (runs/port_route.rst), and the
top level is placed with ideal clocks. The top has no clock tree, routing or GDS yet.

## Targets and results

Figures come from the runs named in the last column (records in runs/), on the commit that adds this table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, all ports | at least 3,980 requests per 1,000 cycles | 4,002 | bench `test=workload` |
| Bench runs | all pass | 9 of 9 pass at both levels, 13 s of simulation | `make function` |
| Mutants | 85% of 30, 70% of 20 in control | top: passes both bars; partition: 24 of 30 and 12 of 20, open | `make mutants` |
| Four-state reset check | no control output unknown after reset | passes on the RTL; fails as it should with `mrst_n` never asserted | `scripts/xcheck.sh` |
| Partition cells | 26,000 estimated | 16,092 placed with `VICTIM_ENTRIES` = 48, the top of its range | runs/port_trial_synthesis.rst |
| Top's own cells | 18,000 estimated, 36,000 ceiling | 46,427 at Yosys synthesis; 67,029 placed on the earlier RTL | runs/top_cell_count.rst, runs/top_place.rst |
| Partition placed setup at SS | WNS no worse than -50 ps | +91 ps, TNS 0 | runs/port_place.rst |
| Top placed setup at SS | WNS no worse than -50 ps | -30 ps; crossbar hop -18 ps | runs/top_place.rst |
| Partition utilization | 58% | 51.5% at placement, 56.4% routed | runs/port_place.rst, runs/port_route.rst |
| Scan chains | 4 per partition, 8 at top, within 10% | 1,120 to 1,121 per partition chain; about 1,212 per top chain | runs/port_place.rst, runs/top_place.rst |
| Early sign-off | every group that `--early` runs | passes at both levels | runs/port_place.rst, runs/top_place.rst |
| Partition routed timing | setup and hold met at SS, TT and FF in both modes | setup +78.9 ps (SS), hold +4.7 ps (FF), TNS 0 | runs/port_route.rst |
| Partition hold buffers | at most 8% of cell area | 4.4% | runs/port_route.rst |
| Partition clock trees | flat mclk 595 ps / 100 ps, pclk 350 ps / 80 ps | inside the partition: mclk 172 to 237 ps, skew 65 ps; pclk 84 to 106 ps, skew 22 ps (SS) | runs/port_route.rst |
| Partition LVS, equivalence, grid | pass | pass in the first sign-off run; DRC not yet judged | runs/port_route.rst |
| Top hold, insertion, skew, IR drop, DRC, LVS | as specified | not measured | |

## Open items

Every open sign-off item is listed in `signoff/pending`. The main ones are these:

- The partition's mutants fall short of both bars. The survivors lie in the victim cache's free-entry choice and
  fill filter, the tracker's flush and older-miss logic, and the FIFO reset handshake, and need sharper bench
  checks.

- The top's own logic is far above its estimate and the ceiling of 36,000 cells. ASAP7 has no enable flop, so each
  queued bit costs a hold mux, and the queues and skid registers alone come to about 30,000 cells
  (runs/top_cell_count.rst). Clock gates on queue entries and a probe context table are the next cuts.
- The partition's ECO stage crashes in detailed routing on the reloaded routed database, and its `mclk` skew of
  65 ps at SS leaves little of the flat 100 ps for the top's tree (runs/port_route.rst).
- The top has no clock tree, routing or GDS yet, and no whole sign-off run has finished at either level.
- The RTL differs from the specification in a few details. A table clear writes at once instead of waiting for
  earlier lookups. An `ahb_hresetn` clears the request toggle instead of loading it. A
  probe credit returns when its result is finished, not with the response. A chain start waits while any hop
  targets its queue.

## Tools

The project needs the installed tools `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off),
Verilator, Yosys, OpenROAD, OpenSTA, Icarus Verilog, KLayout and OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7
platform with its fakeram macros. `make model` also needs the Debian package `rumur`.

## Tests

The test command is `make ci`, which `.ci/run` calls after checking the tools. It runs these steps:

- `make lint`, a Verilator lint of the whole design.
- `make model-test`, the reference model's self-test.
- `make function`, which is `signoff run --only lock,design,bench` at both levels.
- `make xcheck`, the four-state reset simulation of the RTL in Icarus.
- `make mutants`, which is `signoff run --only mutants` at both levels.
- `make flow-ci`, which synthesizes, floorplans and places `ashlar_port` and runs the floorplan part of
  `scripts/targets.tcl` on it. It then runs `signoff run --early` on the placed partition, and on the top's
  synthesized netlist with the partition's views.

A clean run of `make ci` takes about 30 minutes on 15 cores. The flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply (runs/port_flow_checks.rst).

## Flow

The flow runs ORFS synthesis at SS and then the project's own OpenROAD stages, each saving its database under
`build/LEVEL/`. A stage reruns only when the content of its inputs changes.

| Target | Stage |
|---|---|
| `make port-synth`, `port-floorplan`, `port-pdn`, `port-place` | partition through placement with scan |
| `make port-timing`, `port-views` | placed timing per mode, abstract and one Liberty view per corner |
| `make port-cts`, `port-route`, `port-eco`, `port-finish`, `port-handoff` | partition clock tree to hand-off views; the ECO stage crashes in detailed routing and is open |
| `make ipt-synth`, `ipt-floorplan`, `ipt-pdn`, `ipt-place`, `ipt-early` | top level through placement |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/common, rtl/port, rtl/core, rtl/top | RTL: shared wrappers, the port partition, probe pipeline and update engine, top shell |
| tests/models | behavioural models of the two SRAM macros, used in simulation in place of the kit's |
| tests/xcheck | four-state reset bench |
| tb | self-checking testbench |
| model | Python reference model and Murphi protocol models |
| constraints | SDC by level and mode, and the flow's variants |
| flow | synthesis settings and OpenROAD stage scripts by level |
| scripts | targets script and the four-state check |
| doc | specification, interface, integration notes and the design review table |
| runs | table of runs, run records and layout pictures |
| signoff | sign-off configurations, the specification's limits and the open items |
