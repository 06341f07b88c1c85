# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: not signed off.** The latest sign-off run is run Hr's: run H's detailed route (`build/flowH`, RTL of 2a937b7, flow of 58be8c0) without the routed repair, filled and streamed (`build/flowHr`, configuration of 3929c36, `runs/18_run_h_route.rst`). Its verdict was SIGNOFF FAIL: function, equivalence, placement, grid, power, static drop, LVS, DRC, corners, parasitics, macros, constraints and exceptions passed; setup, hold, shift hold at the ring's output ports, transitions, clock slew, port skew and the scan ports' func budgets failed, each a row in `signoff/pending`, and its figures are in `runs/signoff.csv`. Since then the scan structure and its constraints were changed at the cause of four of those classes (`runs/20_constraints_and_repair.rst`), and run J (`build/flowJ`, flow and constraints of 7f93311) built the full flow with them: setup -21.2 ps after the tree's repair (placement parasitics), -68.6 ps at global route with no overflow, and a detailed route with no violation left (2:59 on 8 threads, 39.1 GB peak). On run J's detailed route, the routed repair stage (0c8dd44, `runs/21_run_j.rst`) found that setup repair at global route had swapped 15 cells of one clock branch to SLVT, which clocked that branch about 60 ps early (`core_clk` skew 132.6 ps at SS); it returns them to LVT and holds the clock cells in setup repair. Its repair took setup on the flow's extraction from -83.8 ps to -11.5 ps and hold to +5 ps before routing. Routing only its 9,047 changed nets among the others' wires passed 43 GB at 20% of the first pass, so the stage rerouted the whole design along the guides (2:55 on 8 threads, no violation left); that moved every clock net's wires, and together with the stage's clock driver steps it undid the repair: -175.3 ps of setup and -29.8 ps of hold on the flow's extraction. That database is not taken to sign-off. Run J's sign-off has not run, so the rows of `signoff/pending` keep run Hr's figures. RTL was frozen at 2782c63 and changed three times since (specification, section RTL freeze). The outline is 390.96 x 195.48 um (core). What is open is listed at the end.

![Routed layout of hje, run Hr](runs/hje_route_Hr.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 and the routed run B are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb (records in `runs/`, the routed run in `runs/12_route_signoff.rst`); runs D and E are `build/flowD` and `build/flowE` at 873e13c (`runs/11_placement_timing.rst`); run F is `build/flowF` at 0e860e6 (`runs/15_run_f.rst`); runs G and H are `build/flowG` at aa85b44 and `build/flowH` at 58be8c0 (`runs/17_run_g.rst`). Sign-off figures are from `signoff run` on run Hr (run H's detailed route without the routed repair, `build/flowHr`) with the configuration of 3929c36 (`runs/18_run_h_route.rst`); older ones from run B at efd3e4a, recorded in `runs/signoff.csv`. Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | fb19d95, `signoff --only bench`, run `workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | fb19d95, same run |
| Bench runs | 12 of 12 pass | 12 of 12 (17 of 17 bench items) | 3929c36, run Hr sign-off `bench`; 448341f (longer `long_keys`), `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 739 of 739 lines, 258 of 258 branches | fb19d95, `signoff --only coverage` (not repeated with the longer `long_keys`) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (survivor 16 as before, see `runs/mutants.rst`) | 448341f, `signoff --only mutants` |
| Placed instances | about 50,000 | 52,000 cells after synthesis, 95,856 after the tree and its repair (run H, taps and end caps not counted); 101,723 placed in run B's final layout, fillers not counted | 2a937b7 and 58be8c0, run H; efd3e4a, run B |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -14.49 ps with ideal clocks after placement (run H, 1.4%); -2.86 ps (run G) | 58be8c0, run H; aa85b44, run G |
| Setup at SS, `func`, derated | slack not negative | -753 ps routed, 70 endpoints, scan links into SI pins timed in func (run Hr sign-off, no routed repair); -61.9 ps on the flow's extracted parasitics before repair, +0.4 ps after the routed repair's rounds before its route (run H, not routed); -353 ps (run B) | 3929c36, run Hr; bff1219, `build/eco_H_repair_try.log` |
| Hold, every mode and corner | slack not negative | -15.7 ps at SS, -21.9 ps at FF in func, 704 endpoints at FF; -233 ps at the ring output ports in shift (run Hr sign-off, no routed repair) | 3929c36, run Hr |
| Skew per domain | at most 80 ps | `core_clk` 116.9 ps at SS and 81.2 ps at FF routed, 123.1 and 83.2 ps with the macro pins; `ctl_clk` 25.2 ps, `ring_clk` 63.7 ps at SS (run Hr). Run J's detailed route before the routed repair: `core_clk` 132.6 ps at SS and 95.9 ps at FF, 165.6 and 98.6 ps with the macro pins (one branch swapped to SLVT); `ctl_clk` 25.2 ps, `ring_clk` 42.9 ps at SS | 3929c36, run Hr; 0c8dd44, run J (`runs/21_run_j.rst`), `scripts/targets/clock_skew.tcl` |
| Port register skew (sign-off) | at most 50 ps from the mean (250 ps in shift) | 361 ps at SS in shift, 1,088 of 1,968 port registers, the ring outputs against the tester clock's mean (run Hr); 84 ps in func (run B) | 3929c36, run Hr, sign-off `clocks` |
| Ring registers from their mean | within 40 ps | 47.0 ps at SS, 23.1 ps at FF routed (run Hr); 28.4 ps at SS and 15.5 ps at FF on run J's detailed route before the routed repair | 3929c36, run Hr; 0c8dd44, run J, `scripts/targets/clock_skew.tcl` |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -43.6 ps at SS, -45.5 ps at FF routed (run Hr; `core_clk` mean 668.2 ps at SS); -25.6 ps at SS and -47.2 ps at FF on run J's detailed route before the routed repair | 3929c36, run Hr; 0c8dd44, run J, `scripts/targets/clock_skew.tcl` |
| Shift hold with `scan_en` free | slack not negative | -243.8 ps at SS, -154.1 ps at FF routed, on `ring_out[199]` (run Hr, no routed repair) | 3929c36, run Hr, `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 900 and 901 with 2 lockup latches, none ending on a synchronizer (run Hr, script of 6e3e017) | 6e3e017, run Hr, `scripts/targets/scan_chains.tcl` |
| Scan shift simulation | every chain shifts | 16 of 16 chains on the routed netlist (348 s in Icarus) | 3929c36, run Hr, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 6.09% routed (run Hr) | 3929c36, run Hr, `scripts/targets/slvt_share.tcl` |
| Hold buffer area | under 10% of cell area | 3.69% routed (run Hr) | 3929c36, run Hr, `scripts/targets/hold_share.tcl` |
| Utilization | about 50% | 56.4% routed (run Hr) | 3929c36, run Hr, `scripts/targets/utilization.tcl` |
| Clock trunk below M6 | none | 491 trunk nets with wire below M6 (6,712 um with pin access, against 15,715 um on M6 and M7); 443 of them start with a leg under 2.5 um just outside the script's 1.0 um pin window (run Hr); 496 of 2,908 on run J's detailed route, 253 of them with a single leg of 1.1 to 1.9 um | 3929c36, run Hr; 0c8dd44, run J, `scripts/targets/clock_trunk.tcl` |
| Transition | 75 ps signal, 45 ps clock | 3,843 signal pins over at SS, 1,143 at TT, 773 at FF, worst 456.5 ps; clock 106.8 ps at TT on 247 pins (run Hr sign-off, no routed repair) | 3929c36, run Hr, sign-off `electrical` and `clocks` |
| Static IR drop per rail | at most 1.0% (block share of 2%) | 0.89% on VDD, 0.79% on VSS (run Hr sign-off, with the register file grid) | 3929c36, run Hr, sign-off `ir` |
| Routing, DRC, LVS | clean | 0 router violations (run H route); DRC 3 of 3 and LVS 7 of 7 pass (run Hr sign-off) | 3929c36, run Hr |

The picture shows run B routed: the heap row under the ring corridor, the lane logic below it, the bucket, staging and reorder macros along the south edge, and the key and match pins in the gap between the staging and reorder macros. M6 (blue) carries the lane buses over the heap row. `runs/README.md` holds the table of runs.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow through global placement with its checks, the model and case checks, the four-state reset simulation, the routed repair's checks on bad inputs, the sign-off groups lock, design, bench, coverage and mutants (beside the flow), and the early sign-off check on the placed database |
| `bash tests/run_bench.sh` | The twelve testbench runs in Verilator, with the reference model's own checks |
| `make place` | Synthesis, scan flip-flops, floorplan, pins, power grid and placement, each stage saved in `build/flow` |
| `make trial-route` | A trial global route of the placed design, for the congestion map |
| `make cts` | Scan chain stitching, clock trees with their balance and the moves of registers that arrive far from their gate's mean, then timing repair after the tree |
| `make global-route`, `make detail-route`, `make gds` | Global route with setup and hold repair on its parasitics (overflow stops it), detailed route, fill and the final database, and the GDS |
| `make eco` | Timing repair on the routed database with extracted parasitics, by threshold voltage swaps only (the three cell flavors share their abstracts, so every wire stays as routed): the clock tree's cells back to LVT, then setup and hold swaps on the failing paths; fill reads its database |
| `make signoff` | Everything above to the GDS, then `make views` (sign-off compares the committed views with them), `signoff run`, the project's target scripts (`scripts/targets/run_all.sh`) and the scan shift simulation (`tests/scan_shift/run.sh`) |
| `make views` | Hand-off views of the routed block: GDS, LEF, a Liberty model per corner (each written in its own session), netlist, SPEF and SDC, in `build/views` |
| `make chip-grade` | The grade's chip-level set-up script (`integration/hje_chip_grade.tcl`) sourced in a small top that times the block's models at SS, TT and FF |
| `bash tests/targets_bad/run.sh DB.odb` | Each target script run on a bad copy of a database, to show that it fails |
| `bash tests/vt_swap_bad/run.sh` | The routed repair's own checks (flavor abstracts alike, only flavors changed) on a good input and four bad ones; part of `make ci` |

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

- Sign-off: the last full run is run Hr's (run H's detailed route without the routed repair, `runs/18_run_h_route.rst`), and each failing item is a row in `signoff/pending` with run Hr's figure: setup -753 ps at SS in func (a scan link into an SI pin), hold -21.9 ps at FF, shift output hold -233 ps at the ring's output ports, 3,843 signal pins over the transition limit at SS, clock slew, shift port skew and the scan ports' func budgets. The constraint changes made since at their cause passed on run Hr's database in `--only` trials (`runs/20_constraints_and_repair.rst`: func setup -61.9 ps on logic, shift output hold, shift port skew and the scan port budgets pass), but no full sign-off of a run built with them (run J) has run yet.
- Routed repair on run J (`runs/21_run_j.rst`): its repair session runs to the end (setup -11.5 ps and hold at its 5 ps margin on the flow's extraction before routing, 9,047 nets changed). Routing only the changed nets passed 43 GB at 20% of the first pass; rerouting the whole design fitted (2:55, no violation) but moved the clock nets' wires, and with the clock step's driver changes left -175.3 ps of setup and -29.8 ps of hold. The repair needs a detailed route of the changed nets alone that fits in memory, and the clock step is to come out of it.
- Setup in func on run J's extraction: -83.8 ps before repair on a lane pipe gate's enable, whose capture clock had been swapped to SLVT by setup repair at global route; -58.7 ps once the 15 cells were back to LVT; -22.9 ps after the first setup repair (the bucket's tag compare into `u_bucket.probe_candidate[1]`) and -11.5 ps after the last slew round (`g_lane[3].u_lane.u_pipe_gate.u_icg_split_3/ENA`).
- Clock slew and skew: on run J's detailed route, 403 register clock pins were over 45 ps at SS, up to 130.5 ps, on leaf nets whose registers lie up to 125 um apart, where a clock gate's registers are scattered and the tree builder gave one leaf buffer registers that far apart (`runs/21_run_j.rst`). Stepping the drivers up does not mend them: after three rounds of the routed repair, 132 drivers still saw more than 40 ps at SS on the extracted wires. `core_clk` skew was 132.6 ps at SS on that route (the SLVT branch against those leaves), and 126.7 ps (179.3 ps with the macro pins) after the routed repair and its reroute.
- Clock trunk: 496 of 2,908 trunk nets have wire below M6 on run J's detailed route, 253 of them a single leg of 1.1 to 1.9 um from a pin, outside the script's 1.0 um pin access window. Not passed, so its bad-input run on a routed database is still open.
- `ctl_clk` insertion against `core_clk`: -47.2 ps at FF on run J's detailed route (-25.6 ps at SS).
- Hand-off views are built from run Hr and committed in `views/` and `doc/pin_map.rst`; they have not been rebuilt from run J. On run Hr, `make views` failed on the FF model's clock-to-output of three `ring_out` bits (4.02 to 4.04% against 4%).
- The placed design holds 95,856 cells after the tree against the planned 50,000, of which 47,255 buffers were inserted by the flow (run H, specification section Buffers added by the flow). A strong buffer after weak drivers, which gave 21,069 buffers instead of 46,264 in a trial on run E's placement, is not in the flow.
- Release 1.0 is not made: no clean-checkout `make signoff` and `make views` have run to the end on the current flow.
