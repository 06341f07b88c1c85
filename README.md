# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: not signed off.** Run B (RTL of 2782c63, `build/flowB`) is routed with no router violation, filled and streamed to GDS, and the whole `signoff run` has been run on it: 22 checks pass, and setup and hold, transitions, port skew and clock slew, the scan ports' budgets and the static drop fail. Every failing item is a row in `signoff/pending`. Run F (`build/flowF`, flow and RTL of 0e860e6, `runs/15_run_f.rst`) is the whole flow again with the fixes that runs B, D and E called for: beat gate enables from a register, ring stages at the corridor's ends, a driver beside each clock gate, buffered clock ports, a clock outlier stage, new scan port budgets and the routed repair on the path to the GDS. It meets placed timing within 3.2 ps, misses by 243 ps after the tree on placement parasitics for four causes that the record names, and its global route overflows in 1,319 cells at the corridor's west end, where the ring's stage-1 registers are packed, so it was not routed in detail. RTL was frozen at 2782c63 and changed twice since, at 873e13c for placement timing and at fb19d95 for the beat gate enables (see the specification, section RTL freeze). The outline is 390.96 x 195.48 um (core). What is open is listed at the end.

![Routed layout of hje, run B](runs/hje_route.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 and the routed run B are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb (records in `runs/`, the routed run in `runs/12_route_signoff.rst`); runs D and E are `build/flowD` and `build/flowE` at 873e13c (`runs/11_placement_timing.rst`); run F is `build/flowF` at 0e860e6 (`runs/15_run_f.rst`). Sign-off figures are from `signoff run` on run B at efd3e4a, recorded in `runs/signoff.csv`. Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | fb19d95, `signoff --only bench`, run `workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | fb19d95, same run |
| Bench runs | 12 of 12 pass | 12 of 12 | fb19d95, `signoff --only bench`; 448341f (longer `long_keys`), `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 739 of 739 lines, 258 of 258 branches | fb19d95, `signoff --only coverage` (not repeated with the longer `long_keys`) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (survivor 16 as before, see `runs/mutants.rst`) | 448341f, `signoff --only mutants` |
| Placed instances | about 50,000 | 51,716 cells after synthesis and 83,778 after detailed placement (run F); 100,230 after clock tree and hold repair (run D), 92,442 (run E); 101,723 placed in run B's final layout, fillers not counted | fb19d95, run F; 873e13c, runs D and E; efd3e4a, run B |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -3.18 ps with ideal clocks after placement (0.3%); -47.75 ps in run D | fb19d95, run F; 873e13c, run D |
| Setup at SS, `func`, derated | slack not negative | -353 ps routed, 583 endpoints, led by a scan lockup link with 0.84 ns of transition (run B, sign-off); -223 ps after the tree and its repair, -243 ps after the outlier stage, on placement parasitics (run F: `scan_out` budget, ring reset, data gate enables, ring input hold buffers) | efd3e4a run B; 0e860e6 run F |
| Hold, every mode and corner | slack not negative | -197 ps at SS, -142 ps at FF routed, scan links (run B, sign-off); -11.7 ps at FF after the tree's repair, -106.5 ps after the outlier stage moved registers (run F, placement parasitics) | efd3e4a run B; 0e860e6 run F |
| Skew per domain | at most 80 ps | `core_clk` 262 ps at SS and 171 ps at FF routed (run B); register arrivals 532.6 to 647.0 ps at SS after the outlier stage (114 ps, run F, flow's own report); 49.2 ps at SS and 34.2 ps at FF after the tree, 98.1 ps at SS with the macro pins (run D); `ctl_clk` 9.0 ps, `ring_clk` 11.4 ps routed (run B) | `scripts/targets/clock_skew.tcl` (runs B and D); `flow/4_4_clock_outliers.tcl` log (run F) |
| Port register skew (sign-off) | at most 50 ps from the mean | 84 ps at SS, 9 of 805 port registers (run B) | efd3e4a, sign-off `clocks` |
| Ring registers from their mean | within 40 ps | 6.8 ps at SS routed (run B); ring arrivals 609.8 to 622.1 ps at SS after the outlier stage (run F, flow's own report, not the target script) | `scripts/targets/clock_skew.tcl` (run B); run F log |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -10.3 ps at SS, -15.2 ps at FF routed (run B); -0.5 ps at SS after the tree (run D) | same |
| Shift hold with `scan_en` free | slack not negative | -197.4 ps at SS, -142.3 ps at FF routed (run B); -95.6 ps at SS after the tree (run D) | `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 900 and 901, none ending on a synchronizer | 873e13c, run D, `scripts/targets/scan_chains.tcl` |
| Scan shift simulation | every chain shifts | 16 of 16 chains on the routed netlist (410 s in Icarus) | efd3e4a, run B, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 6.9% after the tree's repair (run F); 4.7% after hold repair (run D) | 0e860e6, run F; 873e13c, run D |
| Hold buffer area | under 10% of cell area | 8.98% (run B); 6.96% (run D) | `scripts/targets/hold_share.tcl` |
| Utilization | about 50% | 57% after the tree's repair (run F, 104,184 cells); 56.7% after hold repair (run D) | 0e860e6, run F; 873e13c, run D |
| Clock trunk below M6 | none | 333 trunk nets with wire below M6, 7,050 um against 17,917 um on M6 and M7 (run B routed) | `scripts/targets/clock_trunk.tcl` |
| Transition | 75 ps signal, 45 ps clock | 4,121 signal pins over at SS, worst 1.15 ns on scan links; clock 338 ps on 270 pins at TT (run B) | efd3e4a, sign-off `electrical` and `clocks` |
| Static IR drop per rail | at most 1.0% (block share of 2%) | 1.27% on VDD, 1.26% on VSS, at a staging macro on the south edge (run B, 154.5 mW at TT on the workload) | efd3e4a, sign-off `ir` and `power` |
| Routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | efd3e4a, run B sign-off |

The picture shows run B routed: the heap row under the ring corridor, the lane logic below it, the bucket, staging and reorder macros along the south edge, and the key and match pins in the gap between the staging and reorder macros. M6 (blue) carries the lane buses over the heap row. `runs/README.md` holds the table of runs.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow through global placement with its checks, the model and case checks, the four-state reset simulation, the sign-off groups lock, design, bench, coverage and mutants (beside the flow), and the early sign-off check on the placed database |
| `bash tests/run_bench.sh` | The twelve testbench runs in Verilator, with the reference model's own checks |
| `make place` | Synthesis, scan flip-flops, floorplan, pins, power grid and placement, each stage saved in `build/flow` |
| `make trial-route` | A trial global route of the placed design, for the congestion map |
| `make cts` | Scan chain stitching, clock trees with their balance and the moves of registers that arrive far from their gate's mean, then timing repair after the tree |
| `make global-route`, `make detail-route`, `make gds` | Global route with setup and hold repair on its parasitics (overflow stops it), detailed route, fill and the final database, and the GDS |
| `make eco` | Hold and setup repair on the routed database with extracted parasitics, rerouting only the changed nets, with antenna repair; fill reads its database |
| `make signoff` | Everything above to the GDS, then `signoff run`, the project's target scripts (`scripts/targets/run_all.sh`) and the scan shift simulation (`tests/scan_shift/run.sh`) |
| `make views` | Hand-off views of the routed block: GDS, LEF, a Liberty model per corner (each written in its own session), netlist, SPEF and SDC, in `build/views` |
| `make chip-grade` | The grade's chip-level set-up script (`integration/hje_chip_grade.tcl`) sourced in a small top that times the block's models at SS, TT and FF |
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
| `integration/` | The long-life grade's set-up script for chip-level sessions |
| `signoff/` | The sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and the records of runs that decided something |

## Open items

- Sign-off fails, and every failing item is in `signoff/pending` (run B): setup -353 ps and hold -197 ps routed, 4,121 signal pins over the transition limit, port register skew 84 ps, clock slew on 270 pins at TT, the scan ports' func budgets, and a static drop of 1.27%.
- Run F carries the fixes for most of these and has not been routed in detail (`runs/15_run_f.rst`). After the tree it misses setup by 243 ps: the 450 ps `func` budget on `scan_out` from chain ends across the die, the ring reset reaching both corridor ends within one ring period, the reset in the slot data gates' enables, and hold buffers on the ring inputs that a 0 ps minimum input delay from the mean arrival calls for. The outlier stage runs after hold repair and broke hold by up to 106.5 ps; it belongs in the clock stage. `make signoff` has not been run in one piece from a clean checkout.
- Run F's tree is later and wider than run E's: `core_clk` registers arrived from 572 to 691 ps at SS after the balance, against 548 to 591 ps in run E, and from 533 to 647 ps after the outlier stage. The ring came to 610 to 622 ps. About 110 `core_clk` registers under the first copy of each lane beat gate have no leaf near enough to move to. The skew target of 80 ps per domain fails on run F unless the tree itself is built tighter.
- The flow times scan links at the functional period because it leaves `scan_en` free, and with the ring stages at both ends of the corridor the repair after the tree starts from -430 ps on a ring link that sign-off's `func` mode does not time.
- 14 of the 331 clock gate drivers of run F ended more than 2 um from their gate after legalization, so up to 14 nets may still break the clock trunk rule once routed. The rule is unmeasured on run F.
- The static drop is 1.27% against 1.0% (run B). The cause is the register files' current, which reaches M8 through two M5 straps, M6 and sparse M7. A grid of their own with denser M8 gave 0.69% and 0.76% under sign-off's `ir` on a copy of run B with the grid rebuilt (`runs/14_ir_drop.rst`). It is not in the flow yet, and the grid is unchanged in run F.
- The scan ports' func budgets are now those of the key ports (400 ps in, 450 ps out on `core_clk`, with `-max` and `-min`). `sdc` has not been run on a database with them.
- The placed design has about 84,000 cells after placement and 92,000 to 104,000 after the tree and hold repair against the planned 50,000. The specification, section Buffers added by the flow, accounts for them by unit and net class (runs E and F). The fixes that trials on copies point at (a strong buffer after weak drivers, the scan enable tree repaired after placement, hold on the port inputs) are not in the flow yet.
- The bad-input runs of the target scripts on run B's routed database showed shift timing and SLVT share failing, but not clock skew (the base already fails it; on run D's database, where it passes, the skew case was shown, 49.2 ps to 343.0 ps) or the clock trunk (the bad input picked a net that already failed); see `runs/12_route_signoff.rst`.
- Hand-off views: `make views` ran on run B with SS and FF models only. TT models, the LEF's obstruction policy, the comparison of each model with the block's own timing and the committed views are not done.
