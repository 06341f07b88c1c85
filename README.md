# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: not signed off.** The design is placed, with scan chains and clock trees, and globally routed. Detailed routing, the GDS and the full sign-off run have not been reached yet. RTL is frozen at 2782c63, with the outline of 390.96 x 195.48 um (core); later RTL changes need a reason from a report, a review or a failing test. What is open is listed at the end.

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

- Detailed routing, fill, the GDS, `make views` and the full `signoff run` have not been run to the end. Detailed routing of run 08's global route was started and stopped with the session; `make signoff` and `make views` are written but have not run.
- Global route overflows by 1,283 on M6 and M7, the clock-only layers (run 09), most likely where the clock balance's delay buffer chains climb to the trunk layers. The flow reports overflow and goes on, against its own rule of no overflow before detailed routing.
- `core_clk` skew is 175 ps at SS and 129 ps at FF against 80 ps (run 08), because the subtrees under the wide lane clock gates span the lane band. Splitting those gates cut it to 73 ps (run 07) but left the split gates' enables unbuffered across 200 um, so the split is out until the enables are buffered as trees.
- Setup misses by 77 ps after the tree on placement parasitics and by 179 ps on routed parasitics (runs 08 and 09), led by clock gate enables, whose clock pins arrive a subtree ahead of their registers, and the bucket lookup path. Repair on routed parasitics did not finish a pass in 20 minutes and is left out.
- Hold at FF misses by 119 ps with `scan_en` free, on scan links between gates of different arrival, and by 50 ps on the register inputs; shift hold misses by 124 ps at SS and 93 ps at FF. Hold buffers already take 8.98% of the cell area.
- The placed design has 101,399 cells against the planned 50,000, mostly placement buffers and hold buffers.
- IR drop, transitions after routing and the clock trunk layers are unmeasured. The clock trunk script fails on the unrouted database as it should.
- The bad-input runs of the target scripts (`tests/targets_bad/run.sh`) were last run on the unrouted database of run 08, where 10 cases were shown and 3 were not: the clock skew case, because the base already fails skew; the clock trunk case, which needs a routed database; and the shift timing case, because its report then lacked the clock path that marks the late register. With the clock path now in the report, the shift timing script was run again by hand on the same bad database: shift hold went from -124.1 ps (base) to -292.3 ps, with the worst path through the late register's `late_clock_buffer` cells.
