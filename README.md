# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: not signed off.** Two flow runs stand. Run B (RTL of 2782c63, `build/flowB`) is globally routed without overflow and is in detailed routing. Run D (RTL of 873e13c, `build/flowD`), with the wide clock gates split after global placement, meets placed timing within 5% of the core period and is globally routed without overflow; it has not been routed in detail. The GDS and the full sign-off run have not been reached yet. RTL was frozen at 2782c63 and changed once since, at 873e13c, for placement timing (see the specification, section RTL freeze). The outline is 390.96 x 195.48 um (core). What is open is listed at the end.

![Placement of hje](runs/hje_place.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb; run D is `build/flowD` at 873e13c (record in `runs/11_placement_timing.rst`). Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | 873e13c, `signoff --only bench`, run `workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | 873e13c, same run |
| Bench runs | 12 of 12 pass | 12 of 12 | 873e13c, `signoff --only bench` |
| Coverage | 90% of lines and branches | 737 of 737 lines, 258 of 258 branches | 873e13c, `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (the same survivor as at e294337, see `runs/mutants.rst`) | 873e13c, `signoff --only mutants` |
| Placed instances | about 50,000 | 52,024 cells after synthesis; 82,773 after placement; 100,230 after clock tree and hold repair | 873e13c, run D |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -47.75 ps with ideal clocks after placement (4.8%) | 873e13c, run D |
| Setup at SS, `func`, derated | slack not negative | -98.7 ps after the tree (placement parasitics); -125 ps at global route | 873e13c, run D |
| Hold at FF, every mode | slack not negative | -56 ps after repair (placement parasitics), -81 ps at global route, with `scan_en` free; 13,091 hold buffers | 873e13c, run D |
| Skew per domain | at most 80 ps | `core_clk` 49.2 ps at SS and 34.2 ps at FF, 98.1 ps at SS with the macro pins; `ctl_clk` 10.8 ps; `ring_clk` 19.6 ps | 873e13c, run D after repair, `scripts/targets/clock_skew.tcl` |
| Ring registers from their mean | within 40 ps | 14.0 ps at SS, 8.8 ps at FF | same |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -0.5 ps at SS, +2.9 ps at FF | same |
| Shift hold with `scan_en` free | slack not negative | -95.6 ps at SS, -52.0 ps at FF | 873e13c, run D, `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 900 and 901, none ending on a synchronizer | 873e13c, run D, `scripts/targets/scan_chains.tcl` |
| Scan shift simulation | every chain shifts | 16 of 16 chains, on the netlist after the clock tree and hold repair (292 s in Icarus) | 2782c63, run 08, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 4.7% after hold repair | 873e13c, run D |
| Hold buffer area | under 10% of cell area | 6.96% | 873e13c, run D |
| Utilization | about 50% | 56.7% after hold repair | 873e13c, run D |
| Clock trunk below M6 | none | not measured, not routed yet | |
| Transition | 75 ps signal, 45 ps clock | not measured on the routed design | |
| Static IR drop per rail | at most 1.0% (block share of 2%) | not measured | |

The picture shows run 08 after the clock tree and hold repair: the heap row under the ring corridor, the lane logic below it, the bucket, staging and reorder macros along the south edge, and the key and match pins in the gap between the staging and reorder macros. `runs/README.md` holds the table of runs.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow through global placement with its checks, the testbench, the four-state reset simulation, the sign-off groups lock, design, bench, coverage and mutants, and the early sign-off check on the placed database |
| `bash tests/run_bench.sh` | The twelve testbench runs in Verilator, with the reference model's own checks |
| `make place` | Synthesis, scan flip-flops, floorplan, pins, power grid and placement, each stage saved in `build/flow` |
| `make trial-route` | A trial global route of the placed design, for the congestion map |
| `make cts` | Scan chain stitching, clock trees with their balance, and timing repair after the tree |
| `make global-route`, `make detail-route`, `make gds` | Global route, detailed route, fill and the final database, and the GDS |
| `make eco` | Hold and setup repair on the routed database with extracted parasitics, rerouting only the changed nets (not yet on the path to the GDS) |
| `make signoff` | Everything above to the GDS, then `signoff run`, the project's target scripts (`scripts/targets/run_all.sh`) and the scan shift simulation (`tests/scan_shift/run.sh`) |
| `make views` | Hand-off views of the routed block: GDS, LEF, a Liberty model per corner (each written in its own session), netlist, SPEF and SDC, in `build/views` |
| `bash tests/targets_bad/run.sh DB.odb` | Each target script run on a bad copy of a database, to show that it fails |

Every stage reruns when the content of its inputs changes. `build/` is a work folder and can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `hje` |
| `macros/` | Behavioural models of the four SRAM types and of the clock gate cell, for simulation |
| `tb/`, `tests/` | The self-checking testbench, the case generator and its cases, the four-state reset simulation |
| `model/` | The Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's own SDC, and the long-life grade script |
| `flow/` | Synthesis settings and the project's own Tcl stages |
| `scripts/` | The floorplan check, the target checks that sign-off does not make, and the layout picture |
| `signoff/` | The sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and the records of runs that decided something |

## Open items

- Detailed routing, fill, the GDS, `make views` and the full `signoff run` have not been run to the end. Run B's detailed route is running; run D has not been routed in detail.
- The repair stage on the routed design (`make eco`) is written and has not run.
- Setup after the tree misses by 98.7 ps on placement parasitics and 125 ps at global route (run D), led by the enables of the split lane gates, whose copies still sit ahead of their registers in the tree.
- Hold at FF misses by 56 ps after repair and 81 ps at global route with `scan_en` free, and shift hold by 95.6 ps at SS and 52.0 ps at FF (run D). Nearly all of the 11,053 misses before repair are scan links between the subtrees of different gates, whose common clock path ends near the root. Stitching the chains by gate is the next change.
- `core_clk` skew with the macro pins is 98.1 ps at SS against 80 ps (run D), because the macros are set 50 ps ahead of a register mean that now lies within 49 ps of every register.
- The placed design has 100,230 cells against the planned 50,000, mostly placement buffers (about 30,000) and hold buffers (13,091).
- IR drop, transitions after routing and the clock trunk layers are unmeasured. The clock trunk script fails on the unrouted database as it should.
- The bad-input runs of the target scripts (`tests/targets_bad/run.sh`) were last run on the unrouted database of run 08, where 10 cases were shown and 3 were not: the clock skew case, because the base already failed skew; the clock trunk case, which needs a routed database; and the shift timing case, because its report then lacked the clock path that marks the late register. With the clock path now in the report, the shift timing script was run again by hand on the same bad database: shift hold went from -124.1 ps (base) to -292.3 ps, with the worst path through the late register's `late_clock_buffer` cells.
