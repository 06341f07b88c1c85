# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: not signed off.** The design is placed with scan chains and clock trees, and routing is in progress. RTL is frozen at 2782c63, with the outline of 390.96 x 195.48 um (core); later RTL changes need a reason from a report, a review or a failing test. What is open is listed at the end.

![Placement of hje](runs/hje_place.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 and 08 are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb. Timing after the tree uses placement parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | 2782c63, `tests/run_bench.sh`, run `workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | 2782c63, same run |
| Bench runs | 12 of 12 pass | 12 of 12 | 2782c63, `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 737 of 737 lines, 256 of 256 branches | e294337, `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (one survivor, see `runs/mutants.rst`) | e294337, `signoff --only mutants` |
| Placed instances | about 50,000 | 51,506 cells after synthesis; 81,965 after placement; 101,399 after clock tree and hold repair | 2782c63, runs 06, 07 and 08 |
| Setup at SS, `func`, derated | slack not negative | -77 ps, 5 endpoints, after the tree (placement parasitics); -91 ps with ideal clocks after placement | 2782c63, run 08 |
| Hold at FF, every mode | slack not negative | -119 ps with `scan_en` free, mostly scan links; 16,706 hold buffers | 2782c63, run 08 |
| Skew per domain | at most 80 ps | `core_clk` 175 ps at SS and 129 ps at FF; `ctl_clk` 9 ps; `ring_clk` 11 ps | 2782c63, run 08, `scripts/targets/clock_skew.tcl` |
| Ring registers from their mean | within 40 ps | 6.4 ps at SS, 3.5 ps at FF | same |
| `ctl_clk` insertion against `core_clk` | within 30 ps | +14.0 ps at SS, +2.9 ps at FF | same |
| Shift hold with `scan_en` free | slack not negative | -124 ps at SS, -93 ps at FF | 2782c63, run 08, `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 900 and 901, 2 lockup latches, none ending on a synchronizer | 2782c63, run 08, `scripts/targets/scan_chains.tcl` |
| Scan shift simulation | every chain shifts | 16 of 16 chains, on the netlist after the clock tree and hold repair (292 s in Icarus) | 2782c63, run 08, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 4.6% after hold repair; 9.1% after synthesis | 2782c63, run 08 |
| Hold buffer area | under 10% of cell area | 8.98% | 2782c63, run 08 |
| Utilization | about 50% | 56.6% after hold repair | 2782c63, run 08 |
| Clock trunk below M6 | none | not measured, not routed yet | |
| Transition | 75 ps signal, 45 ps clock | not measured on the routed design | |
| Static IR drop per rail | at most 1.0% (block share of 2%) | not measured | |

The picture shows placement run place-2: the heap row under the ring corridor, the lane logic below it, and the bucket, staging and reorder macros along the south edge. `runs/README.md` holds the table of runs.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow through global placement with its checks, the testbench, the four-state reset simulation, the sign-off groups lock, design, bench, coverage and mutants, and the early sign-off check on the placed database |
| `bash tests/run_bench.sh` | The twelve testbench runs in Verilator, with the reference model's own checks |
| `make place` | Synthesis, scan flip-flops, floorplan, pins, power grid and placement, each stage saved in `build/flow` |
| `make trial-route` | A trial global route of the placed design, for the congestion map |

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

- Clock tree synthesis, routing, the GDS and the full sign-off run have not been done yet, so setup after the tree, hold, skew, transitions, clock layers, hold buffer area and IR drop are unmeasured.
- Scan flip-flops are in place but the 16 chains are not yet stitched, and the scan shift simulation and the shift timing script with `scan_en` free (design review case S1) are not written.
- Setup after detailed placement misses by 60 ps (run 06), worst on the lane result clock gate enables and the bucket write path, against the aim of 50 ps before the clock tree. The trial global route overflows by 1,040 (run 06), mostly in the south band where the key pins, staging read data and bucket write data meet, so the floorplan needs a change there before detailed routing.
- The target scripts in `scripts/targets/` have not yet run on this design, because it has no clock tree or routing. The four-state reset simulation (`tests/reset_x/run.sh`) passes and runs in CI.
