# Ashlar-IPT

Ashlar-IPT is the hashed inverted-page-table translator of an eight-host CXL memory pool. Each host has its own
port partition, which hashes the request key, answers recent hits from a victim-entry cache and sends misses to the
top level. The top level walks the hash anchor table (eight 256x64 SRAM banks) and the inverted table (eight
2048x39 banks) chain by chain, and software maintains the tables over AHB-Lite. A 288-bit DRAM read-return bus
passes through on `mclk`. The target is ASAP7 at 1.0 GHz, as one port partition (`ashlar_port`) placed eight times
and a top level (`ashlar_ipt`).

![Routed port partition](runs/ashlar_port_route.png)

The picture shows the routed port partition at this commit's RTL (runs/credits_views.rst, run 14), 67.5 by
92.9 um, which is placed eight times at the top. The partition is routed, streamed to GDS and signed off:
`signoff run signoff/ashlar_port.toml --record` ends `SIGNOFF PASS ashlar_port: 26 passed` (figures in
runs/signoff.csv).

![Routed top level, run 14b](runs/ashlar_ipt_route.png)

The picture shows the routed top level at this commit's RTL (run 14b, runs/credits_views.rst), with the eight
partitions in two rows and the sixteen SRAMs between them. Reading the partitions through their views, its
sign-off meets setup at SS (+1.2 ps) and hold at FF (+5.2 ps), drc, ir and power. The top is not signed off, so
the design as a whole is not signed off: its sign-off run ends `SIGNOFF FAIL ashlar_ipt (not signed off): 27
passed; failed: rtl; open: lvs`. The rtl check cannot pair 127 flops of the final netlist with the RTL, 69 of
them unnamed copies that synthesis made of the input queues' read pointers; the lvs wells item is the known
`tool:` row. The project's flat timing of both levels also fails setup at SS on the host links' inputs
(-109.0 ps), which the views hide from sign-off. Both are open items below; the rtl items are now listed in
`signoff/pending` as well.

![Global-routing congestion of the top](runs/ashlar_ipt_congestion.png)

The congestion picture is the global routing of the top's clock-tree database of the previous run, usage over
capacity per GCell, from `scripts/congestion_map.tcl` (runs/top_grid_eco.rst).

## Targets and results

Figures come from the runs named in the last column (records in runs/), on the commit that adds this table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, all ports | at least 3,980 requests per 1,000 cycles | 4,001 | bench `test=workload` |
| Lookups of one link | one request per mclk cycle | 1,000 misses reach the table in 1,014.9 cycles, `hostp_req_ready` never low (bench `test=latency`) | runs/credits_views.rst |
| Bench runs | all pass, under 40 s | 9 of 9 pass at both levels, about 15 s of simulation | `make function` |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and 16 of 20; top 30 of 30 and 19 of 20; each survivor is listed with its reason in runs/top_grid_eco.rst, and the top's mutant 96 of this RTL is killed by a check of read-only mappings in every tracker entry (runs/credits_views.rst) | `make mutants` |
| Coverage | 90% of lines and branches | partition 99.0% / 98.0%, top 99.4% / 98.5% | `make coverage` |
| Four-state reset check | no control output unknown after reset | passes on the RTL; fails as it should with `mrst_n` never asserted | `scripts/xcheck.sh` |
| Partition cells | 26,000 estimated | 15,618 at synthesis, 18,293 routed, with `VICTIM_ENTRIES` = 48, the top of its range | runs/credits_views.rst |
| Top's own cells | 18,000 estimated, sign-off size bar 54,000 | 53,853 at synthesis as sign-off counts them (48,993 with buffers and ties aside), with 76 clock gates; 70,286 final in 9,913 um2 (run 14b) | runs/credits_views.rst |
| Partition timing, signed off | setup and hold met at SS, TT and FF in both modes | setup +70.8 ps, hold +10.0 ps (FF), TNS 0 | runs/credits_views.rst |
| Partition hold buffers | at most 8% of cell area | 4.47% in 2,013 buffers | `make targets-port` |
| Partition utilization | 58% | 55.9% routed | `make targets-port` |
| Partition SLVT share | at most 28% | 11.3% of cells, 6.9% of area | `make targets-port` |
| Partition clock trees | flat mclk 595 ps / 100 ps, pclk 350 ps / 80 ps | inside the partition, as sign-off reads them at SS: mclk 197 ps, pclk 94 ps mean insertion, skew 25 ps | runs/credits_views.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, among them drc, lvs, equiv, rtl, gatesim, slack, clocks, power and ir; power 3.62 mW on the workload | runs/credits_views.rst |
| Scan chains | 4 per partition, 8 at top, within 10% | 1,120 to 1,121 per partition chain, 1,285 to 1,286 per top chain; the shift simulation passes all 40 chains on the final netlists (run 14b) | runs/credits_views.rst |
| Top placed setup at SS | WNS no worse than -50 ps | -14 ps (84 endpoints) with the edge strips blocked (run 14b); run 14, without them: -147 ps | runs/credits_views.rst |
| Top after the clock tree | setup and hold met | not met, as in every build before its ECOs: run 14b -54 ps at SS (1,300 endpoints), hold -52 ps into the partitions; run 14 -196 ps; the build that runs 12 and 13 repeated: -68 ps (1,487 endpoints) | runs/credits_views.rst |
| Top at global route | setup and hold met | not met, as in every build before its ECOs: run 14b no overflow, setup -40 ps at SS (378 endpoints, TNS -3.1 ns), hold -48 ps into the partitions; run 14 -121 ps; the earlier build -55 ps (216 endpoints) | runs/credits_views.rst |
| Top routed, after the ECO | setup and hold met on extracted parasitics | run 14b: 0 router violations; setup -79.1 ps on the extracted wires, -45.1 ps after the functional ECO, +1.2 ps at SS and hold +5.2 ps after the closing ECO | runs/credits_views.rst |
| Top targets on the final database | hold buffers 10%, SLVT 28%, channels 12 um, chains, pins, orientation, layers | all ten items pass: hold buffers 5.93% of cell area in 8,066 buffers, SLVT 17.4% of 70,286 cells, channels 11.556 to 11.792 um (run 14b) | `make targets-ipt` |
| Top clock insertion at SS | flat mclk and fclk at most 595 ps, skew 100 ps | mclk 409.9 to 495.5 ps, skew 85.6 ps; fclk 479.4 to 496.7 ps, skew 17.3 ps; pclk within 145.4 ps, skew 15.2 ps at most (flat timing, run 14b) | runs/credits_views.rst |
| Top sign-off | SIGNOFF PASS | not signed off: `SIGNOFF FAIL ashlar_ipt (not signed off): 27 passed; failed: rtl; open: lvs` (run 14b); the rtl check fails on 127 unpaired flops, lvs on the wells `tool:` row; setup +1.2 ps at SS, hold +5.2 ps at FF, IR drop 1.53%, power 134.7 mW, drc passes | runs/credits_views.rst, runs/signoff.csv |
| Flat timing and scan shift on the final databases | as specified | not met: func setup **-109.0 ps** at SS (TNS -11.7 ns) on the host links' inputs, +87.8 / +125.1 ps at TT / FF; the top's own paths +1.2 ps at SS; hold +19.6 / +11.7 / +3.2 ps; shift: setup met, hold +18.2 / +15.7 / +9.8 ps (SS / TT / FF); all 40 chains shift (run 14b) | `make flat-timing scan-shift-ipt`, runs/credits_views.rst |

## RTL freeze

The RTL is frozen at commit 3315bc4, the crossbar start arbiter and the skid queues' registered valid flag.
A later RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/.
Three have been made since, each for a failing bench test (runs/credits_views.rst):

- c4eabdb: five lookup credits and five-entry input queues, since the five-cycle credit loop held a link's
  misses to 0.8 lookups per `mclk` cycle; and the aborted result kept through overlapping resets, since a
  command cut off by `mrst_n` while `ahb_hresetn` was also low ended with result 0.
- 6ddb117: the crossbar gives a held-back chain start every sixteenth cycle, since at one lookup per cycle a
  steady stream of hops into one inverted bank starved the update engine's walk (delete_in_flight).

## Open items

Every open sign-off item is listed in `signoff/pending`. The main ones are these:

- The top's sign-off fails its rtl check (run 14b): synthesis of this RTL left 127 flops of the final netlist
  without a partner in the RTL, among them 69 unnamed copies of the input queues' read pointers, and 102 RTL
  registers (the input queues' pointers and counts, the crossbar's `start_wait` counters, some anchor-queue
  pointers) without one, so every register and SRAM input whose cone reaches them reads as different or
  unmatched. Run 13, at the earlier RTL, passed it. The final netlist matches the synthesized one (equiv) and
  passes the bench at gate level (gatesim). Keeping the flops' names in synthesis and rebuilding the top is the
  likely mend; it was not tried. The item is listed in `signoff/pending`.
- Flat timing of both levels fails setup at SS on the host links' inputs by up to 109.0 ps (TNS -11.7 ns; every
  `hostp_rsp_ready`, and `host1_req_valid` at -15.0 ps). Port budgets count from the mean clock arrival at the
  registers. Flat timing sees the partitions' `pclk` registers, 146.6 ps after the edge at the pin; the top's
  sign-off reads the partitions as views, sees no `pclk` register, and counts from the edge, so it reads the same
  paths at +126 ps. Each of these inputs also passes five to eight hold buffers at the top, put in by the tree
  stage's and the ECO stage's hold repairs, at about 29 ps each. Mending it needs a shift-mode hold fix that
  stays off the functional path, and host budgets in the top's SDC that count from the partitions' mean `pclk`
  arrival, and then another closing ECO and sign-off (runs/credits_views.rst).
- The new partition views extrapolate their setup checks beyond 80 ps of data slew, and no view sets
  `max_transition` on the partition's pins, so the engine's `inv_hash` broadcast (1,085 ps of slew on the
  placement estimate) is not buffered before routing.
- The partition's Liberty views (`flow/scripts/views_port.tcl`) write each clock-to-output arc as two timing
  groups, late and early, under opposite `when` conditions. OpenSTA and OpenROAD read them as intended; other
  timers were not tried. Their `mclk` clock-tree path is still written without derates, and their tables sit
  0.7 to 7.4 ps early at the grid points against a fresh timing session. The views written at the partition's
  placement, which only the top's synthesis and placement read, are written by plain `write_timing_model`.
  `flow/scripts/finish.tcl` still holds its former liberty step, which no rule calls now; it stays until that
  file next changes, since an edit reruns the partition's final stage.
- Flat timing (`scripts/flat_timing.tcl`) leaves the partition's own wire off the boundary nets, so it reads
  hold out of a partition 5 to 8 ps worse (mean, FF to SS) than the partition's views. The closing ECO's 12 ps
  boundary hold margin stands for that gap.
- The top's repairs are bounded (100 setup passes an endpoint, 1,500 hold iterations at SS and FF), because a
  pass at this level takes seconds even at one corner. With setup repair on every endpoint the ECO took 63
  minutes, against 34 with the worst endpoint alone. Hold repair after the tree ends each time with RSZ-0064.
- The top's build does not repeat byte for byte. `make signoff` ran to its end from a clean checkout (run 12,
  runs/top_close.rst): the partition and the top up to its clock tree came out as in the earlier working
  build, but the hold repair after the tree mirrored one instance fewer from the same database, so run 12's
  routed top differs from run 11's; a third run of that stage repeated run 12's. Run 13, on a new machine,
  mirrored as many instances as run 12, but its functional ECO changed 3,081 cells against run 12's 3,234,
  so the two builds part by that stage at the latest, and it ended with setup +0.5 ps at SS where run 12 had +4.3 ps.
  Run 13 met every item that run 12 met. Run 14b, at the present RTL, is now the recorded top; it was built
  stage by stage in the working build, not by one `make signoff`, so no rebuild has repeated it yet. Its stage
  results are listed in runs/build_digest.txt (`scripts/build_digest.sh`), so that the next rebuild can be
  compared file by file (runs/credits_views.rst).
- Six mutants survive the bench: the top's 101 and the partition's 6, 92, 96, 103 and 107. For each of them no
  observable difference was found (runs/top_grid_eco.rst). Partition 93 is now killed by a check that a fill
  behind a filtered fill takes the free victim entry.
- The lvs wells item reports 1,344 n-wells without a tap: exactly the eight partitions' n-wells, inside blocks
  that the check traces only to their pins. It stays open as a 'tool:' row in `signoff/pending`, and the
  partition's own sign-off run, which passes its wells, stands in for it.
- The GDS holds only the outline of each fakeram SRAM, since the kit has no layout for them and their LEF pins
  stand 24 nm from their own supply bars, under the 40 nm of M4.S.2. Sign-off takes their pins from the LEF.
- The top's own logic is 53,853 cells at synthesis as sign-off counts them (run 14b) against the estimate of
  18,000 and the size bar of 54,000. The enabled queue and skid
  registers cost a hold mux for each bit in a kit without enable flops. Clock gates cover the anchor queues,
  the input queues' entries, the update engine and the command synchronizer (76 gates), and keep the count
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
| `sh scripts/build_digest.sh` | a SHA-256 for every stage result of both levels, GDS aside (its structures carry their date), to compare two builds; runs/build_digest.txt holds run 14b's |

The ECO stage (`flow/scripts/eco.tcl`) extracts the routed database in a separate OpenROAD session, because
extraction rewrites every net's wiring and drops the router's patches, and then repairs, reroutes only the
changed nets and refills. It passes the routed database through when nothing needs repair. At the top, its
result is `eco_repair.odb`, and a closing ECO follows (`flow/ashlar_ipt/eco_close.tcl`, runs/top_close.rst). It
repairs setup once more on the extracted wires, with buffering, which the functional ECO leaves out, and reroutes
those changes at once. On the extracted result it then closes setup at clock gates and SRAMs by feeding their own
clock buffers later, balances the clock trees of both levels into the flat skew window by threshold swaps
(`eco_balance.tcl`), repeats the shift-mode hold repair, repairs functional hold, and reroutes only the changed
nets. A touch-up (`eco_touch.tcl`) then repairs hold once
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
