# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: not signed off.** The design is placed, not yet routed. What is open is listed at the end.

![Placement of hje](runs/hje_place.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Timing figures so far are placement estimates with ideal clocks, so they are not sign-off figures. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | e294337, `signoff --only bench`, run `test=workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | e294337, same run |
| Bench runs | 12 of 12 pass | 12 of 12 | e294337, `signoff --only bench` |
| Coverage | 90% of lines and branches | 737 of 737 lines, 256 of 256 branches | e294337, `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (one survivor, see `runs/mutants.rst`) | e294337, `signoff --only mutants` |
| Placed instances | about 50,000 | 49,067 cells after synthesis, LANES = 4 | 9203e72, run synth-1 |
| Setup at SS, `func`, derated | slack not negative | -60 ps, 104 endpoints (placement estimate) | run 06 in `runs/runs.csv`; its RTL commit was not recorded (8df6273 or d93fd66). Earlier: -111 ps in run place-2 at 3b27939 |
| Hold at SS and FF, every mode | slack not negative | not measured, no clock tree yet | |
| Transition | 75 ps signal, 45 ps clock | not measured after the tree | |
| Skew per domain | at most 80 ps | not measured, no clock tree yet | |
| Clock trunk below M6 | none | not measured, not routed | |
| SLVT share of cells | at most 28% | 8.3% after synthesis | 9203e72, run synth-1 |
| Hold buffer area | under 10% of cell area | not measured | |
| Static IR drop per rail | at most 1.0% (block share of 2%) | not measured | |
| Utilization | about 50% | 54% with placement buffers | 3b27939, run place-2 |

The picture shows run place-2 after detailed placement: the heap row under the ring corridor, the lane logic below it, and the bucket, staging and reorder macros along the south edge. `runs/README.md` holds the table of runs.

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
