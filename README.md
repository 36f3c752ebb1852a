# Ashlar-IPT

Ashlar-IPT is the hashed inverted-page-table translator of an eight-host CXL memory pool. Each host has its own
port partition, which hashes the request key, answers recent hits from a victim-entry cache and sends misses to the
top level. The top level walks the hash anchor table (eight 256x64 SRAM banks) and the inverted table (eight
2048x39 banks) chain by chain, and software maintains the tables over AHB-Lite. A 288-bit DRAM read-return bus
passes through on `mclk`. The target is ASAP7 at 1.0 GHz, as one port partition (`ashlar_port`) placed eight times
and a top level (`ashlar_ipt`).

The design is not signed off, and no layout exists yet. There is no layout picture for that reason.

## Status

| Item | Target | Measured |
|---|---|---|
| RTL, both levels, full size | every unit of the plan | present; Verilator lint of `ashlar_ipt` has no errors (`make lint`) |
| Reference model | hash, inverse, tables, updates, registers | `make model-test` passes |
| Testbench | self-checking, sustained workload >= 3,980 requests per 1,000 cycles | one directed run (`+test=smoke`: reset, clear, pass-through latency, insert results, table and victim hits, unmapped, bad opcode, owner isolation, delete) passes under `signoff run --only bench`; the workload, reset and race runs are not written, so the figure is not measured |
| Protocol models | Murphi, `make model` | message and pipeline models present, results not yet recorded |
| Synthesis, floorplan, placement | 1.0 GHz, WNS no worse than -50 ps at SS | not started in the repository |
| Clock trees, routing, GDS, sign-off | every target of the specification | not started |

Every open sign-off item is listed in `signoff/pending`.

## Tools

The project needs the installed tools `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off),
Verilator, Yosys, OpenROAD, OpenSTA, Icarus Verilog, KLayout and OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7
platform with its fakeram macros. `make model` also needs the Debian package `rumur`.

## Tests

The test command is `make ci`. It lints the RTL, runs the reference model's self-test and runs
`signoff run --only lock,design,bench` at both levels. `.ci/run` checks the tools and calls it.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/common, rtl/port, rtl/core, rtl/top | RTL: shared wrappers, the port partition, probe pipeline and update engine, top shell |
| tests/models | behavioural models of the two SRAM macros, used in simulation in place of the kit's |
| tb | testbench support |
| model | Python reference model and Murphi protocol models |
| doc | specification, interface, integration notes and the design review table |
| signoff | sign-off configurations, the specification's limits and the open items |
