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

![Routed top level, after its ECO](runs/ashlar_ipt_route.png)

The top level is routed with no router violations, repaired by its ECO stage and a closing ECO that moves the
clocks of clock gates and SRAMs, streamed to GDS and written out as hand-off views (runs/top_close.rst). Sign-off
meets setup and hold at every corner in both modes, and ends `SIGNOFF OPEN ashlar_ipt: 28 passed; open: lvs`: the only open item is the lvs
wells item, a `tool:` row. It is therefore not signed off, and neither is the design as a whole. Flat timing of both
levels passes every item, `mclk` skew (93.4 ps) included, since the closing ECO balances the clock trees of both
levels into one window. These are the figures of run 13, which `make signoff` made in the project's folder
from an empty build folder on a new machine (runs/top_close.rst).

![Global-routing congestion of the top](runs/ashlar_ipt_congestion.png)

The congestion picture is the global routing of the top's clock-tree database of the previous run, usage over
capacity per GCell, from `scripts/congestion_map.tcl` (runs/top_grid_eco.rst).

## Targets and results

Figures come from the runs named in the last column (records in runs/), on the commit that adds this table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, all ports | at least 3,980 requests per 1,000 cycles | 4,002 | bench `test=workload` |
| Bench runs | all pass, under 40 s | 9 of 9 pass at both levels, about 10 s of simulation | `make function` |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 (one proved equivalent) and 16 of 20; top 30 of 30 and 19 of 20; each survivor is listed with its reason in runs/top_grid_eco.rst | `make mutants` |
| Coverage | 90% of lines and branches | partition 99.0% / 98.0%, top 99.4% / 98.5% | `make coverage` |
| Four-state reset check | no control output unknown after reset | passes on the RTL; fails as it should with `mrst_n` never asserted | `scripts/xcheck.sh` |
| Partition cells | 26,000 estimated | 15,719 at synthesis, 18,319 routed, with `VICTIM_ENTRIES` = 48, the top of its range | runs/port_final.rst |
| Top's own cells | 18,000 estimated, sign-off size bar 54,000 | 52,397 at synthesis (52,373 as sign-off counts them) with 68 clock gates; 58,960 placed, 65,078 at global route, 67,106 after the ECO | runs/top_grid_eco.rst |
| Partition timing, signed off | setup and hold met at SS, TT and FF in both modes | setup +72.7 ps, hold +9.9 ps (FF), TNS 0 | runs/port_final.rst |
| Partition hold buffers | at most 8% of cell area | 4.36% | runs/port_final.rst |
| Partition utilization | 58% | 55.9% routed | runs/port_final.rst |
| Partition SLVT share | at most 28% | 11.8% of cells, 7.4% of area | runs/port_final.rst |
| Partition clock trees | flat mclk 595 ps / 100 ps, pclk 350 ps / 80 ps | inside the partition: mclk 172 to 231 ps, skew 59 ps; pclk 84 to 103 ps (SS) | runs/port_final.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, among them drc, lvs, equiv, rtl, gatesim, slack, clocks, power and ir; power 3.65 mW on the workload | runs/port_final.rst, runs/top_grid_eco.rst |
| Scan chains | 4 per partition, 8 at top, within 10% | 1,120 to 1,121 per partition chain, 1,240 to 1,241 per top chain; spread over all 40 chains 9.8%; the shift simulation passes all 40 chains on the final netlists of both levels | runs/top_grid_eco.rst |
| Top placed setup at SS | WNS no worse than -50 ps | +6 ps at a target density of 0.45, channels between partitions blocked | runs/top_channels.rst |
| Top after the clock tree | setup and hold met | setup -68 ps at SS (1,487 endpoints); 4,401 functional and 699 shift-mode hold buffers, after which hold reads -51 ps at FF inside mclk and -45 ps into the partitions (functional repair ends with RSZ-0064) | runs/top_channels.rst |
| Top at global route | setup and hold met | no overflow after 6 of 30 rounds; setup -55 ps at SS (216 endpoints, TNS -2.2 ns), hold -50 ps at FF inside mclk and -41 ps into the partitions | runs/top_grid_eco.rst |
| Top routed, after the ECO | setup and hold met on extracted parasitics | 0 router violations; after the functional ECO setup -30.5 ps at SS (8 endpoints), hold +2.1 ps at FF; after the closing ECO and touch-up setup +0.5 ps at SS, hold +5.0 ps (flow's own timing, run 13; run 12: +4.3 and +5.1 ps; functional ECO of run 10) | runs/top_grid_eco.rst, runs/top_close.rst |
| Top targets on the final database | hold buffers 10%, SLVT 28%, channels 12 um, chains, pins, orientation, layers | all ten items pass: hold buffers 5.73% of cell area, SLVT 15.5% of 67,539 cells, channels 11.556 to 11.792 um (runs/top_close.rst, run 13) | `make targets-ipt` |
| Top clock insertion at SS | flat mclk and fclk at most 595 ps, skew 100 ps | flat over both levels on the final databases: mclk 407.8 to 501.2 ps, skew 93.4 ps over 42,588 registers; fclk 489.4 to 507.7 ps, skew 18.2 ps (99.9 ps with mclk as one group); every pclk within 145.5 ps and 12.8 ps (runs/top_close.rst, run 13) | `make flat-timing` |
| Top sign-off | SIGNOFF PASS | not reached: `SIGNOFF OPEN ashlar_ipt: 28 passed; open: lvs`; slack passes at every corner in both modes (setup +0.5 ps at SS, hold +4.1 ps at FF, shift hold +6.1 ps at SS); lvs (wells, a `tool:` row) is open; ir (1.71%), drc, electrical, clocks and power pass; power 134.6 mW | runs/top_close.rst, run 13 |
| Flat timing and scan shift on the final databases | as specified | func: setup +0.5 ps at SS, met at TT and FF; hold met at every corner (+2.1 ps at FF); shift: setup met, hold +6.1 / +16.4 / +2.1 ps (SS / TT / FF); all 40 chains shift (runs/top_close.rst, run 13) | `make flat-timing scan-shift-ipt` |

## RTL freeze

The RTL is frozen at commit 3315bc4, the crossbar start arbiter and the skid queues' registered valid flag.
A later RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/.

## Open items

Every open sign-off item is listed in `signoff/pending`. The main ones are these:

- The top's repairs are bounded (100 setup passes an endpoint, 1,500 hold iterations at SS and FF), because a
  pass at this level takes seconds even at one corner. With setup repair on every endpoint the ECO took 63
  minutes, against 34 with the worst endpoint alone. Hold repair after the tree ends each time with RSZ-0064.
- The top's build does not repeat byte for byte. `make signoff` ran to its end from a clean checkout (run 12,
  runs/top_close.rst): the partition and the top up to its clock tree came out as in the earlier working
  build, but the hold repair after the tree mirrored one instance fewer from the same database, so run 12's
  routed top differs from run 11's; a third run of that stage repeated run 12's. Run 13, on a new machine,
  mirrored as many instances as run 12, but its functional ECO changed 3,081 cells against run 12's 3,234,
  so the two builds part by that stage at the latest, and it ended with setup +0.5 ps at SS where run 12 had +4.3 ps. Its stage
  results are listed in runs/build_digest.txt (`scripts/build_digest.sh`), so that the next rebuild can be
  compared file by file. Run 13 met every item that run 12 met, and is now the recorded top.
- Six mutants survive the bench: the top's 101 and the partition's 6, 92, 96, 103 and 107. For each of them no
  observable difference was found (runs/top_grid_eco.rst). Partition 93 is now killed by a check that a fill
  behind a filtered fill takes the free victim entry.
- The lvs wells item reports 1,344 n-wells without a tap: exactly the eight partitions' n-wells, inside blocks
  that the check traces only to their pins. It stays open as a 'tool:' row in `signoff/pending`, and the
  partition's own sign-off run, which passes its wells, stands in for it.
- The GDS holds only the outline of each fakeram SRAM, since the kit has no layout for them and their LEF pins
  stand 24 nm from their own supply bars, under the 40 nm of M4.S.2. Sign-off takes their pins from the LEF.
- The top's own logic is 52,397 cells at synthesis against the estimate of 18,000. The enabled queue and skid
  registers cost a hold mux for each bit in a kit without enable flops. Clock gates cover the anchor queues,
  the input queues' entries, the update engine and the command synchronizer (68 gates), and keep the count
  under the size bar of 54,000.

## Tools

The project needs the installed tools `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off),
Verilator, Yosys, OpenROAD, OpenSTA, Icarus Verilog, KLayout and OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7
platform with its fakeram macros. `make model` also needs the Debian package `rumur`, and the congestion picture
(`scripts/congestion_map.tcl`, runs/ashlar_ipt_congestion.png) needs `xvfb`, because OpenROAD draws its heat maps
only in a window.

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

With the two levels' mutant checks side by side, a clean run of `.ci/run` took 15 minutes on 15 cores on 2026-12-24
beside a flow run, 20 minutes on 2026-12-25 (commit 120e510) beside the top's final stages and a sign-off run,
18.5 minutes later that day (commit 942cb11) beside the top's closing ECO, and 20.5 minutes on 2026-12-25
(commit 037aa0e) beside a `make signoff` from a clean checkout. The flow stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply (runs/port_flow_checks.rst).

## Flow

The flow runs ORFS synthesis at SS and then the project's own OpenROAD stages, each saving its database under
`build/LEVEL/`. A stage reruns only when the content of its inputs changes.

| Target | Stage |
|---|---|
| `make port-synth`, `port-floorplan`, `port-pdn`, `port-place` | partition through placement with scan |
| `make port-timing`, `port-views` | placed timing per mode, abstract and one Liberty view per corner |
| `make port-cts`, `port-route`, `port-eco`, `port-finish`, `port-handoff` | partition clock tree to GDS and hand-off views, each Liberty corner in a session of its own |
| `make ipt-synth`, `ipt-floorplan`, `ipt-pdn`, `ipt-place`, `ipt-early` | top level through placement, on the views written at the partition's placement |
| `make ipt-cts`, `ipt-route`, `ipt-eco`, `ipt-finish`, `ipt-gds`, `ipt-sources`, `ipt-handoff` | top level from the clock tree on, on the partition's final views; `ipt-sources` holds sign-off's supply feed points (`signoff/ashlar_ipt.sources.toml`, from `scripts/power_sources.py`) to the power grid |
| `make ipt-liberty` | the top's Liberty timing model for SS, TT and FF, from the final database and its parasitics, each corner in a session of its own; part of `ipt-handoff` |
| `make ipt-scan-map` | the map of all 40 scan chains with their flops in shift order, traced on the final databases of both levels and held to the stitch logs (`scripts/scan_chain_map.tcl`); part of `ipt-handoff` |
| `make checks` | scan-shift simulation of all 40 chains, flat timing of both levels per mode and corner, and the targets script on both final databases |
| `make signoff` | both levels from the RTL to GDS and `signoff run --record` on each, the partition's sign-off beside the top's build and the top's beside `make xcheck checks`; 5.5 hours on 15 cores in run 12, 5.2 hours in run 13 (runs/top_close.rst) |
| `sh scripts/build_digest.sh` | a SHA-256 for every stage result of both levels, GDS aside (its structures carry their date), to compare two builds; runs/build_digest.txt holds run 13's |

The ECO stage (`flow/scripts/eco.tcl`) extracts the routed database in a separate OpenROAD session, because
extraction rewrites every net's wiring and drops the router's patches, and then repairs, reroutes only the
changed nets and refills. It passes the routed database through when nothing needs repair. At the top, its
result is `eco_repair.odb`, and a closing ECO follows (`flow/ashlar_ipt/eco_close.tcl`, runs/top_close.rst). It
closes setup at clock gates and SRAMs by feeding their own clock buffers later, balances the clock trees of both
levels into the flat skew window by threshold swaps (`eco_balance.tcl`), repeats the shift-mode hold repair,
repairs functional hold, and reroutes only the changed nets. A touch-up (`eco_touch.tcl`) then repairs hold once
more on the extracted wires of that result.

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
