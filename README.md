# Ashlar-IPT

Ashlar-IPT is the hashed inverted-page-table translator of an eight-host CXL memory pool. Each host has its own
port partition, which hashes the request key, answers recent hits from a victim-entry cache and sends misses to the
top level. The top level walks the hash anchor table (eight 256x64 SRAM banks) and the inverted table (eight
2048x39 banks) chain by chain, and software maintains the tables over AHB-Lite. A 288-bit DRAM read-return bus
passes through on `mclk`. The target is ASAP7 at 1.0 GHz, as one port partition (`ashlar_port`) placed eight times
and a top level (`ashlar_ipt`).

![Routed port partition](runs/ashlar_port_route.png)

The picture shows the routed port partition (runs/port_final.rst), 67.5 by 92.9 um, which is placed eight times
at the top. The partition is routed, streamed to GDS and signed off: `signoff run signoff/ashlar_port.toml --record` ends
`SIGNOFF PASS ashlar_port: 26 passed` (runs/port_final.rst, figures in runs/signoff.csv).

![Routed top level, before its ECO](runs/ashlar_ipt_route.png)

The top level is routed with no router violations, repaired by its ECO stage, streamed to GDS and written out as
hand-off views, but it misses setup by 761 ps at SS on extracted parasitics, and it is not signed off
(runs/top_closure.rst). Nets in the junction of the hub with the south partition row are routed several times their
bounding box, which global routing already showed (-233 ps). The design as a whole is not signed off.

## Targets and results

Figures come from the runs named in the last column (records in runs/), on the commit that adds this table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, all ports | at least 3,980 requests per 1,000 cycles | 4,002 | bench `test=workload` |
| Bench runs | all pass, under 40 s | 9 of 9 pass at both levels, about 10 s of simulation | `make function` |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and 15 of 20; top 27 of 30 and 14 of 20 | `make mutants` |
| Coverage | 90% of lines and branches | partition 99.0% / 98.0%, top 99.2% / 98.2% | `make coverage` |
| Four-state reset check | no control output unknown after reset | passes on the RTL; fails as it should with `mrst_n` never asserted | `scripts/xcheck.sh` |
| Partition cells | 26,000 estimated | 15,719 at synthesis, 18,319 routed, with `VICTIM_ENTRIES` = 48, the top of its range | runs/port_final.rst |
| Top's own cells | 18,000 estimated, sign-off size bar 54,000 | 52,319 at synthesis with 68 clock gates; 58,182 placed, 64,486 after the clock tree, 67,326 after the ECO | runs/top_closure.rst |
| Partition timing, signed off | setup and hold met at SS, TT and FF in both modes | setup +72.7 ps, hold +9.9 ps (FF), TNS 0 | runs/port_final.rst |
| Partition hold buffers | at most 8% of cell area | 4.36% | runs/port_final.rst |
| Partition utilization | 58% | 55.9% routed | runs/port_final.rst |
| Partition SLVT share | at most 28% | 11.8% of cells, 7.4% of area | runs/port_final.rst |
| Partition clock trees | flat mclk 595 ps / 100 ps, pclk 350 ps / 80 ps | inside the partition: mclk 172 to 231 ps, skew 59 ps; pclk 84 to 103 ps (SS) | runs/port_final.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, among them drc, lvs, equiv, rtl, gatesim, slack, clocks, power and ir; power 3.80 mW on the workload | runs/port_final.rst |
| Scan chains | 4 per partition, 8 at top, within 10% | 1,120 to 1,121 per partition chain, 1,238 to 1,239 per top chain; spread over all 40 chains 9.6%; the shift simulation passes all 40 chains on the placed top netlist with the final partition netlists | runs/top_closure.rst |
| Top placed setup at SS | WNS no worse than -50 ps | -13 ps with the SRAM pins on the M4 tracks (crossbar hop -13 ps, mclk -9 ps) | runs/top_closure.rst |
| Top after the clock tree | setup and hold met | setup -53 ps at SS (1,633 endpoints), hold -81 ps at FF inside mclk (463 endpoints) and -45 ps into the partitions, after bounded repair | runs/top_closure.rst |
| Top at global route | setup and hold met | no overflow after 28 of 30 rounds; setup -233 ps at SS (4,289 endpoints), hold -72 ps at FF | runs/top_closure.rst |
| Top routed, after the ECO | setup and hold met on extracted parasitics | 0 router violations; setup -761 ps at SS (4,610 endpoints, TNS -584.6 ns), hold -34 ps at FF (before the ECO: -574 ps and -56 ps) | runs/top_closure.rst |
| Top targets on the final database | hold buffers 10%, SLVT 28%, channels 12 um, chains, pins, orientation, layers | all ten items pass: hold buffers 6.27% of cell area, SLVT 17.1% of cells, channels 11.556 to 11.792 um | `make targets-ipt` |
| Top clock insertion at SS | flat mclk and fclk at most 595 ps, skew 100 ps | at the clock tree, placement parasitics: top registers 438 to 575 ps, partition pins 299 to 346 ps (their flops about 471 to 577 ps), fclk 509 to 517 ps; flat insertion about 577 ps, spread about 139 ps | runs/top_closure.rst |
| Top sign-off | SIGNOFF PASS | not reached; on the final database slack, electrical, clocks (clock slew 101 ps at TT against 60 ps), ir (drop 3.01% against 2%) and lvs (wells, a 'tool:' row) fail, 22 other groups pass apart from old pending rows, and drc finds 404 M4 spacing markers at SRAM pin edges | runs/top_closure.rst |
| Flat timing and scan shift on the final databases | as specified | func mode at SS and FF: setup -761 ps, hold -33.5 ps (FF), mclk insertion 514 ps, mclk skew 127.9 ps against 100 ps, fclk and pclk within limits; all 40 chains shift | `make flat-timing-func-SS flat-timing-func-FF scan-shift-ipt` |

## Open items

Every open sign-off item is listed in `signoff/pending`. The main ones are these:

- The routed top misses setup by 761 ps at SS after its ECO (4,610 endpoints) and hold by 34 ps at FF. Global
  routing already read -233 ps, and detailed routing put nets of the hub's junction with the south partition
  row (x 150 to 215 um, y 80 to 160 um) at three to seven times their bounding box. The next step is the
  placement there, judged at global routing. Before the ECO, 1,022 pins missed the slew limit at SS
  (runs/top_closure.rst).
- Static IR drop at the top read 2.91% on VDD and 3.01% on VSS against 2% on the routed database before the ECO,
  worst at the east edge, with each rail fed over its 51 M7 pins.
- The top's repairs are bounded (100 setup passes at SS, 1,500 hold iterations at SS and FF), because a pass at
  this level takes seconds even at one corner. Hold repair ends each time with RSZ-0064.
- Flat `mclk` skew misses its limit at the top's clock tree: the spread over both levels is about 139 ps
  against 100 ps. The latest flops are at about 577 ps, within 595 ps, on placement parasitics.
- The top's ECO reroutes every signal net, since rerouting only the changed nets stopped with DRT-1231 on an
  untouched pin. That reroute made the worst path worse (-574 to -761 ps) while it halved the total negative
  slack.
- `signoff run` on the final top fails slack, electrical, clocks, ir, drc (404 M4 spacing markers at the SRAM pin
  edges) and lvs. The lvs wells item reports 1,344 n-wells without a tap: exactly the eight partitions'
  n-wells, inside blocks that the check traces only to their pins. It stays open as a 'tool:' row in
  `signoff/pending`, and the partition's own sign-off run, which passes its wells, stands in for it.
- The top's own logic is 52,319 cells at synthesis against the estimate of 18,000. The enabled queue and skid
  registers cost a hold mux for each bit in a kit without enable flops. Clock gates cover the anchor queues,
  the input queues' entries, the update engine and the command synchronizer (68 gates), and keep the count
  under the size bar of 54,000.
- RTL freeze is not declared, since the top's timing may still call for RTL changes.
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
- `make coverage`, which is `signoff run --only coverage` at both levels.
- `make mutants`, which is `signoff run --only mutants` at both levels.
- `make flow-ci`, which synthesizes, floorplans and places `ashlar_port` and runs the floorplan part of
  `scripts/targets.tcl` on it. It then runs `signoff run --early` on the placed partition, and on the top's
  synthesized netlist with the partition's views.

A clean run of `make ci` took about 35 minutes on 15 cores, over the aim of 20, because the bench is built for
the bench, coverage and mutant checks at both levels beside the partition's flow. The flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply (runs/port_flow_checks.rst).

## Flow

The flow runs ORFS synthesis at SS and then the project's own OpenROAD stages, each saving its database under
`build/LEVEL/`. A stage reruns only when the content of its inputs changes.

| Target | Stage |
|---|---|
| `make port-synth`, `port-floorplan`, `port-pdn`, `port-place` | partition through placement with scan |
| `make port-timing`, `port-views` | placed timing per mode, abstract and one Liberty view per corner |
| `make port-cts`, `port-route`, `port-eco`, `port-finish`, `port-handoff` | partition clock tree to GDS and hand-off views, each Liberty corner in a session of its own |
| `make ipt-synth`, `ipt-floorplan`, `ipt-pdn`, `ipt-place`, `ipt-early` | top level through placement, on the views written at the partition's placement |
| `make ipt-cts`, `ipt-route`, `ipt-eco`, `ipt-finish`, `ipt-gds`, `ipt-handoff` | top level from the clock tree on, on the partition's final views |
| `make checks` | scan-shift simulation of all 40 chains, flat timing of both levels per mode and corner, and the targets script on both final databases |
| `make signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then `make xcheck checks` |

The ECO stage (`flow/scripts/eco.tcl`) extracts the routed database in a separate OpenROAD session, because
extraction rewrites every net's wiring and drops the router's patches, and then repairs, reroutes only the
changed nets and refills. It passes the routed database through when nothing needs repair.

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
| scripts | targets script, four-state check, scan-shift simulation and flat timing |
| tests/scan | bench and clock-gate model of the scan-shift simulation |
| doc | specification, interface, integration notes and the design review table |
| runs | table of runs, run records and layout pictures |
| signoff | sign-off configurations, the specification's limits and the open items |
