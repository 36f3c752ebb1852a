# Ashlar-IPT

Ashlar-IPT is the hashed inverted-page-table translator of an eight-host CXL memory pool. Each host has its own
port partition, which hashes the request key, answers recent hits from a victim-entry cache and sends misses to the
top level. The top level walks the hash anchor table (eight 256x64 SRAM banks) and the inverted table (eight
2048x39 banks) chain by chain, and software maintains the tables over AHB-Lite. A 288-bit DRAM read-return bus
passes through on `mclk`. The target is ASAP7 at 1.0 GHz, as one port partition (`ashlar_port`) placed eight times
and a top level (`ashlar_ipt`).

![Routed port partition](runs/ashlar_port_route.png)

The picture shows the routed port partition of run 16 (runs/close_swaps.rst), 67.5 by 92.9 um, which is placed
eight times at the top. It is routed, streamed to GDS and signed off at this commit's RTL:
`signoff run signoff/ashlar_port.toml --record` ends `SIGNOFF PASS ashlar_port: 26 passed` (figures in
runs/signoff.csv).

![Routed top level, run 16](runs/ashlar_ipt_route.png)

The picture shows the routed top level of run 16, with the eight partitions in two rows and the sixteen SRAMs
between them. Its sign-off run ends `SIGNOFF OPEN ashlar_ipt (not signed off): 28 passed; open: lvs`. Every check
passes except the lvs wells item, which is the known `tool:` row (see open items), so the design as a whole is
not signed off. Reading the partitions through their views, the top meets setup at SS (+3.0 ps) and hold at FF
(+5.2 ps), drc, ir (1.53%), power (134.9 mW) and rtl. The project's flat timing of both levels passes every
item, with the flat `mclk` window at 85.9 ps against 100 ps.

![Global-routing congestion of the top](runs/ashlar_ipt_congestion.png)

The congestion picture is the global routing of the top's clock-tree database of the previous run, usage over
capacity per GCell, from `scripts/congestion_map.tcl` (runs/top_grid_eco.rst).

## Targets and results

Figures come from the runs named in the last column (records in runs/), on the commit that adds this table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload, all ports | at least 3,980 requests per 1,000 cycles | 4,001 | bench `test=workload` |
| Lookups of one link | one request per mclk cycle | 1,000 misses reach the table in 1,014.9 cycles, `hostp_req_ready` never low (bench `test=latency`) | runs/credits_views.rst |
| Bench runs | all pass, under 40 s | 9 of 9 pass at both levels, about 17 s of simulation | `make function` |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and 16 of 20 (run 16); top 30 of 30 and 19 of 20 (run 16); survivors are listed under open items | runs/close_swaps.rst |
| Coverage | 90% of lines and branches | partition 99.0% / 98.0%, top 99.4% / 98.5% (run 16) | runs/close_swaps.rst |
| Four-state reset check | no control output unknown after reset | passes on the RTL; fails as it should with `mrst_n` never asserted | `scripts/xcheck.sh` |
| Partition cells | 26,000 estimated | 15,672 at synthesis, 18,199 routed, with `VICTIM_ENTRIES` = 48, the top of its range (run 16) | runs/close_swaps.rst |
| Top's own cells | 18,000 estimated, sign-off size bar 54,000 | 53,504 at synthesis as sign-off counts them; 70,140 final in 9,853 um2 (run 16) | runs/close_swaps.rst |
| Partition timing, signed off | setup and hold met at SS, TT and FF in both modes | setup +64.4 ps, hold +9.8 ps (FF), TNS 0 (run 16) | runs/close_swaps.rst |
| Partition hold buffers | at most 8% of cell area | 4.45% of cell area in 1,974 buffers (run 16) | `make targets-port` |
| Partition utilization | 58% | 55.0% routed (run 16) | `make targets-port` |
| Partition SLVT share | at most 28% | 14.0% of cells, 9.0% of area (run 16) | `make targets-port` |
| Partition clock trees | flat mclk 595 ps / 100 ps, pclk 350 ps / 80 ps | inside the partition, as sign-off reads them at SS: mclk 194 ps, pclk 97 ps mean insertion at the port registers, within 7.1 ps of the mean (run 16) | runs/close_swaps.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, among them drc, lvs, equiv, rtl, gatesim, slack, clocks, power and ir; power 3.62 mW on the workload (run 16) | runs/close_swaps.rst |
| Scan chains | 4 per partition, 8 at top, within 10% | 1,120 to 1,121 per partition chain, 1,277 to 1,278 per top chain; the shift simulation passes all 40 chains on the final netlists (run 16) | `make scan-shift` |
| Top placed setup at SS | WNS no worse than -50 ps | -18 ps (30 endpoints), runs 16 and 17 | runs/close_swaps.rst |
| Top after the clock tree | setup and hold met | not met, as in every build before its ECOs: -53 ps at SS (504 endpoints), hold -81 ps inside `mclk` and -45 ps into the partitions (runs 16 and 17) | runs/close_swaps.rst |
| Top at global route | setup and hold met | not met, as in every build before its ECOs: no overflow, setup -32 ps at SS, hold -40 ps at FF (runs 16 and 17) | runs/close_swaps.rst |
| Top routed, after the ECO | setup and hold met on extracted parasitics | met: 0 router violations; setup -59.1 ps on the extracted wires, -16.7 ps after the functional ECO, -6.6 ps after the closing ECO's reroute, +2.0 ps at SS after the touch-up's threshold swaps; hold +5.1 ps at FF (run 17) | runs/make_signoff.rst |
| Top targets on the final database | hold buffers 10%, SLVT 28%, channels 12 um, chains, pins, orientation, layers | all ten items pass: hold buffers 6.36% of cell area in 8,585 buffers, SLVT 15.4% of 70,153 cells, channels 11.556 to 11.792 um (run 17) | `make targets-ipt` |
| Top clock insertion at SS | flat mclk and fclk at most 595 ps, skew 100 ps | met: mclk 415.7 to 501.1 ps, skew 85.4 ps; fclk 454.7 to 473.9 ps, skew 19.2 ps; pclk at most 151.9 ps, skew 20.1 ps at most (flat timing, run 17) | runs/make_signoff.rst |
| Top sign-off | SIGNOFF PASS | not signed off: `SIGNOFF OPEN ashlar_ipt (not signed off): 28 passed; open: lvs` (run 17, under `make signoff`); setup +2.0 ps at SS, hold +5.1 ps at FF, IR drop 1.53%, power 134.9 mW; rtl, drc, electrical, equiv, gatesim, bench, mutants and coverage pass; lvs wells is the `tool:` row | runs/make_signoff.rst, runs/signoff.csv |
| Flat timing and scan shift on the final databases | as specified | met: func setup +2.0 / +99.0 / +137.1 ps, hold +18.5 / +11.5 / +3.1 ps; shift: setup met, hold +9.0 / +13.4 / +6.3 ps (SS / TT / FF); every boundary net read with both wires; all 40 chains shift (run 17) | `make checks`, runs/make_signoff.rst |

## RTL freeze

The RTL is frozen at commit 3315bc4, the crossbar start arbiter and the skid queues' registered valid flag.
A later RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/.
These have been made since:

- c4eabdb: five lookup credits and five-entry input queues, since the five-cycle credit loop held a link's
  misses to 0.8 lookups per `mclk` cycle; and the aborted result kept through overlapping resets, since a
  command cut off by `mrst_n` while `ahb_hresetn` was also low ended with result 0 (runs/credits_views.rst).
- 6ddb117: the crossbar gives a held-back chain start every sixteenth cycle, since at one lookup per cycle a
  steady stream of hops into one inverted bank starved the update engine's walk (delete_in_flight).
- 3de49dc: a FIFO half raises a new reset request only once the other half's acknowledgement is low, since a
  host reset asserted again soon after its release made the ingress FIFO replay dropped requests; and an
  `fclk` reset's clear of the request toggle aborts no command, since `mrst_n` followed by `ahb_hresetn` with
  nothing pending ended with result 5 (reset_host and reset_ahb, runs/reset_rebuild.rst).
- aa9257e: a FIFO half acknowledges only once its own reset has ended, since after 3de49dc the four-state
  reset check (`make xcheck`) read `rsp_valid` unknown for 3,000 cycles after reset (runs/reset_rebuild.rst).
  Run 16's layouts of both levels are at this RTL.

## Open items

Every open sign-off item, and each miss of the project's own checks (under a key without a colon, such as
`flat_timing`), is listed in `signoff/pending`. The main ones are these:

- The top's setup margin at SS is thin: +3.0 ps in sign-off and in flat timing, which is the touch-up's own margin.
  Its closing setup step read +15.0 ps on placement estimates and -14.8 ps once its changes were rerouted, and
  its skew step kept a move on an SRAM clock that took the worst path from -14.8 to -17.6 ps; the touch-up's 17
  threshold swaps closed what was left (runs/close_swaps.rst). Neither the estimate gap nor the skew step's
  acceptance of that move was looked into further.
- Hold into a partition read through its views can be optimistic where the top drives a partition input with
  more than the 80 ps of data slew that the views' check tables index, since OpenSTA extrapolates there. On run
  17's final databases 305 of 784 partition inputs see more than 80 ps at SS (up to 646 ps on `inv_hash`), and
  the views read up to 79.5 ps more hold slack than flat timing of both levels at SS and up to 37.8 ps at FF.
  Inside the tables the two agree within 0.3 ps, and the worst pin within 0.1 ps (`make boundary-spread`,
  runs/make_signoff.rst). The closing ECO keeps 12 ps of extra hold margin on the paths into the partitions,
  set from run 14b's comparison. Mending it needs check tables that reach the slews the top drives, or a
  `max_transition` on the views' inputs so that the top's repair buffers those nets, and another layout of the
  top.
- The partition bench's victim-hit check counts lookups that reach the table (`PROBES`). It does not time the
  repeated lookups against the victim-hit latency.
- The host links' hold budgets into a partition and setup budgets out of it are counted from the partition's
  `pclk` pin when the partition is read as a view, since sign-off takes a port delay on a view as written
  against the pin. That is stricter than flat timing by the partition's insertion (89 ps at SS).
- The partition views extrapolate their setup and hold checks beyond 80 ps of data slew, and no view sets
  `max_transition` on the partition's pins, so no check sees the 646 ps edges above at the partitions' first
  gates. Their `mclk` clock-tree path is written without derates, and their
  tables sit 0.7 to 7.4 ps early at the grid points against a fresh timing session. The views written at the
  partition's placement, which only the top's synthesis and placement read, are written by plain
  `write_timing_model`. `flow/scripts/finish.tcl` still holds its former liberty step, which no rule calls now.
- The top's repairs are bounded (100 setup passes an endpoint, 1,500 hold iterations at SS and FF), because a
  pass at this level takes seconds even at one corner. Hold repair after the tree ends each time with RSZ-0064.
- The top's build does not repeat byte for byte (runs/top_close.rst). Run 16 was built by `make port-handoff`,
  `make ipt-place`, three makes of the top's later stages and a second `make ipt-handoff` after the touch-up's
  slew repair was added, not by one `make signoff`; its stage results are listed in runs/build_digest.txt.
- `make signoff` has run to its end at the current flow only in two parts on one build (run 17,
  runs/make_signoff.rst): from an empty build at 253a150 up to the top's functional ECO in 5.2 hours, then, after
  a stop, resumed by `make signoff` from the top's closing ECO to both sign-offs and `make checks` in 5.5 hours.
  The top's sign-off under `make` passed every check but the lvs wells `tool:` row. No single run from empty has
  ended at the current constraints; the two parts took 10.7 hours together here.
- Mutant survivors without a killing test: the top's 101 and the partition's 6, 92, 96, 102 and 106. The
  reasoning in runs/top_grid_eco.rst and runs/reset_rebuild.rst finds no observable difference for any of them.
- The lvs wells item reports 1,344 n-wells without a tap: exactly the eight partitions' n-wells, inside blocks
  that the check traces only to their pins. It stays open as a 'tool:' row in `signoff/pending`, and the
  partition's own sign-off run, which passes its wells, stands in for it.
- The GDS holds only the outline of each fakeram SRAM, since the kit has no layout for them and their LEF pins
  stand 24 nm from their own supply bars, under the 40 nm of M4.S.2. Sign-off takes their pins from the LEF.
- The top's own logic is 53,504 cells at synthesis as sign-off counts them (run 16) against the estimate of
  18,000 and the size bar of 54,000. The enabled queue and skid registers cost a hold mux for each bit in a kit
  without enable flops. Clock gates cover the anchor queues, the input queues' entries, the update engine and
  the command synchronizer, and keep the count under the size bar.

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
- `make sdc-insertion`, which holds the top SDC's lookup of a partition view's clock insertion to the table
  written beside the Liberty file that was read, on a one-cell view in sta (`tests/sdc/partition_insertion.tcl`);
  with a decoy table in the folder that `PORT_VIEWS` names, the lookup of commit 799f23e misses all five items.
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
| `make checks` | scan-shift simulation of all 40 chains, flat timing of both levels per mode and corner, `make boundary-spread`, and the targets script on both final databases |
| `make boundary-spread` | hold through every partition pin at SS and FF, read through the partition's views (`scripts/view_boundary.tcl`) against flat timing's reading (`scripts/boundary_spread.py`) |
| `make signoff` | both levels from the RTL to GDS and `signoff run --record` on each, the partition's sign-off beside the top's build and the top's beside `make xcheck checks`; 5.5 hours on 15 cores in run 12, 5.2 hours in run 13 (runs/top_close.rst); run 17 took 5.2 hours up to the top's functional ECO and 5.5 more, resumed, to its end (runs/make_signoff.rst) |
| `sh scripts/build_digest.sh` | a SHA-256 for every stage result of both levels, GDS aside (its structures carry their date), to compare two builds; runs/build_digest.txt holds run 16's |

The ECO stage (`flow/scripts/eco.tcl`) extracts the routed database in a separate OpenROAD session, because
extraction rewrites every net's wiring and drops the router's patches, and then repairs, reroutes only the
changed nets and refills. It passes the routed database through when nothing needs repair. At the top, its
result is `eco_repair.odb`, and a closing ECO follows (`flow/ashlar_ipt/eco_close.tcl`, runs/top_close.rst). It
repairs setup once more on the extracted wires, with buffering, which the functional ECO leaves out, and reroutes
those changes at once. On the extracted result it then closes setup at clock gates and SRAMs by feeding their own
clock buffers later, balances the clock trees of both levels into the flat skew window by threshold swaps
(`eco_balance.tcl`), repeats the shift-mode hold repair, repairs functional hold, and reroutes only the changed
nets. A touch-up (`eco_touch.tcl`) then repairs slew, and hold where it is short of its margin, on the extracted
wires of that result, reroutes what it changed, and swaps the cells of every path still short of setup to SLVT,
which keeps every wire. Cells swapped to another threshold flavour are held in place whenever changed cells are
legalized, so that their wires stay.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/common, rtl/port, rtl/core, rtl/top | RTL: shared wrappers, the port partition, probe pipeline and update engine, top shell |
| tests/models | behavioural models of the two SRAM macros, used in simulation in place of the kit's |
| tests/xcheck | four-state reset bench |
| tests/sdc | check of the top SDC's partition insertion lookup |
| tb | self-checking testbench |
| model | Python reference model and Murphi protocol models |
| constraints | SDC by level and mode, and the flow's variants |
| flow | synthesis settings and OpenROAD stage scripts by level |
| scripts | targets script, four-state check, scan-shift simulation and flat timing |
| tests/scan | bench and clock-gate model of the scan-shift simulation |
| doc | specification, interface, integration notes and the design review table |
| runs | table of runs, run records and layout pictures |
| signoff | sign-off configurations, the specification's limits and the open items |
