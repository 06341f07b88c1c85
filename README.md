# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: not signed off.** Every sign-off figure is still run B's (RTL of 2782c63, `build/flowB`), which was routed with no router violation, filled, streamed to GDS and run through the whole `signoff run`: 22 checks pass, and setup and hold, transitions, port skew and clock slew, the scan ports' budgets and the static drop fail, each a row in `signoff/pending`. Run H (`build/flowH`, flow of 58be8c0 on the RTL of 2a937b7, `runs/17_run_g.rst`) carries the fixes that run F's reports called for. It reaches global route with no overflow, -14.0 ps of setup and 0.11 ns of TNS at SS and -0.7 ps of hold at FF on global route parasitics, with `core_clk` register arrivals spread over 72 ps after the tree. Its detailed route started at 21:13 UTC and had not finished when this commit was made, so no routed or sign-off figure comes from it yet. RTL was frozen at 2782c63 and changed three times since, at 873e13c for placement timing, at fb19d95 for the beat gate enables and at 2a937b7 for the slot descriptor gates' reset (see the specification, section RTL freeze). The outline is 390.96 x 195.48 um (core). What is open is listed at the end.

![Routed layout of hje, run B](runs/hje_route.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 and the routed run B are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb (records in `runs/`, the routed run in `runs/12_route_signoff.rst`); runs D and E are `build/flowD` and `build/flowE` at 873e13c (`runs/11_placement_timing.rst`); run F is `build/flowF` at 0e860e6 (`runs/15_run_f.rst`); runs G and H are `build/flowG` at aa85b44 and `build/flowH` at 58be8c0 (`runs/17_run_g.rst`). Sign-off figures are from `signoff run` on run B at efd3e4a, recorded in `runs/signoff.csv`. Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | fb19d95, `signoff --only bench`, run `workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | fb19d95, same run |
| Bench runs | 12 of 12 pass | 12 of 12 | fb19d95, `signoff --only bench`; 448341f (longer `long_keys`), `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 739 of 739 lines, 258 of 258 branches | fb19d95, `signoff --only coverage` (not repeated with the longer `long_keys`) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 (survivor 16 as before, see `runs/mutants.rst`) | 448341f, `signoff --only mutants` |
| Placed instances | about 50,000 | 52,000 cells after synthesis, 95,856 after the tree and its repair (run H, taps and end caps not counted); 101,723 placed in run B's final layout, fillers not counted | 2a937b7 and 58be8c0, run H; efd3e4a, run B |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -14.49 ps with ideal clocks after placement (run H, 1.4%); -2.86 ps (run G) | 58be8c0, run H; aa85b44, run G |
| Setup at SS, `func`, derated | slack not negative | -353 ps routed, 583 endpoints (run B, sign-off); -21.8 ps after the tree and its repair, -14.0 ps and 0.11 ns of TNS after global route and its repair (run H, flow's own reports) | efd3e4a run B; 58be8c0 run H |
| Hold, every mode and corner | slack not negative | -197 ps at SS, -142 ps at FF routed, scan links (run B, sign-off); -2.0 ps at FF after the tree's repair, -0.7 ps after global route (run H, FF only, flow's own reports) | efd3e4a run B; 58be8c0 run H |
| Skew per domain | at most 80 ps | `core_clk` 262 ps at SS and 171 ps at FF routed (run B); register arrivals 545.2 to 616.8 ps at SS after the tree (72 ps, run H, flow's own report, macro pins not counted); `ctl_clk` 9.0 ps, `ring_clk` 11.4 ps routed (run B) | `scripts/targets/clock_skew.tcl` (run B); `flow/4_2_cts.tcl` log (run H) |
| Port register skew (sign-off) | at most 50 ps from the mean | 84 ps at SS, 9 of 805 port registers (run B) | efd3e4a, sign-off `clocks` |
| Ring registers from their mean | within 40 ps | 6.8 ps at SS routed (run B); ring arrivals 237.1 to 270.8 ps at SS around a mean of 242.1 ps after the tree (run H, flow's own report, not the target script) | `scripts/targets/clock_skew.tcl` (run B); run H log |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -10.3 ps at SS, -15.2 ps at FF routed (run B); +4.7 ps at SS after the tree (run H, means) | efd3e4a run B; 58be8c0 run H |
| Shift hold with `scan_en` free | slack not negative | -197.4 ps at SS, -142.3 ps at FF routed (run B); -95.6 ps at SS after the tree (run D) | `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 900 and 901 with 2 lockup latches (run H stitching log); none ending on a synchronizer (run D, target script) | 58be8c0, run H; 873e13c, run D, `scripts/targets/scan_chains.tcl` |
| Scan shift simulation | every chain shifts | 16 of 16 chains on the routed netlist (410 s in Icarus) | efd3e4a, run B, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 5.4% after the tree's repair (run H) | 58be8c0, run H |
| Hold buffer area | under 10% of cell area | 8.98% (run B); 6.96% (run D) | `scripts/targets/hold_share.tcl` |
| Utilization | about 50% | 56% after the tree's repair (run H, 95,856 cells) | 58be8c0, run H |
| Clock trunk below M6 | none | 333 trunk nets with wire below M6, 7,050 um against 17,917 um on M6 and M7 (run B routed) | `scripts/targets/clock_trunk.tcl` |
| Transition | 75 ps signal, 45 ps clock | 4,121 signal pins over at SS, worst 1.15 ns on scan links; clock 338 ps on 270 pins at TT (run B) | efd3e4a, sign-off `electrical` and `clocks` |
| Static IR drop per rail | at most 1.0% (block share of 2%) | 1.27% on VDD, 1.26% on VSS, at a staging macro on the south edge (run B, 154.5 mW at TT on the workload); 0.69% and 0.76% with the register file grid rebuilt on a copy of run B (`runs/14_ir_drop.rst`). The grid is in the flow from run G on, unmeasured there | efd3e4a, sign-off `ir` and `power`; fd49c80 trial |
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

- Sign-off fails, and every failing item is in `signoff/pending` (run B): setup -353 ps and hold -197 ps routed, 4,121 signal pins over the transition limit, port register skew 84 ps, clock slew on 270 pins at TT, the scan ports' func budgets, and a static drop of 1.27%. No routed database of the current flow exists yet.
- Run H (`runs/17_run_g.rst`) carries the fixes for run F's four setup causes, the outlier stage's place, the ring's clock and placement, the scan enable tree, the register file grid and a repair on global route parasitics. It was in detailed routing when this commit was made. `make eco`, fill, GDS, `signoff run --record`, the target scripts and the scan shift simulation have not run on it.
- Transitions: run H's global route stage lists 1,677 pins over 75 ps (median 86.7 ps), and the routed repair stage repairs setup and hold but not transitions. On run H's global route, a slew repair in the routed repair stage's order cut them to 177 but left -100.5 ps of setup (trial on a copy, `build/eco_trial`); the cause of that path is not yet read.
- Setup: run H's worst paths at global route are the bucket's tag compare into `probe_candidate` (-14.0 ps). Run G showed the lane pipe gate enables as the next wall near -100 ps on its own routes: a gate copy's clock pin leads its registers by the subtree (about 235 ps at SS), and the ungated launch registers sit behind the balance's delay chain.
- Skew: run H's `core_clk` registers arrive over 72 ps at SS after the tree, with 7 still more than 25 ps from their gate's mean. The macro pins, set 50 ps ahead, are not counted in that figure. The target script has not run on run H.
- Clock trunk: 4 of run H's gate drivers ended more than 2 um from their gate after legalization. Unmeasured routed.
- Static drop: the register file grid is in the flow from run G on, and unmeasured on a flow run.
- The placed design holds 95,856 cells after the tree against the planned 50,000, of which 47,255 buffers were inserted by the flow (run H, specification section Buffers added by the flow). A strong buffer after weak drivers, which gave 21,069 buffers instead of 46,264 in a trial on run E's placement, is not in the flow.
- The bad-input runs of the target scripts on run B's routed database showed shift timing and SLVT share failing, but not clock skew (on run D's database the skew case was shown) or the clock trunk (the bad input picked a net that already failed); see `runs/12_route_signoff.rst`.
- Hand-off views: the scripts build and check every view (`runs/13_views.rst`, run B), the pin map is generated (`doc/pin_map.rst`, run B), and the chip-level grade script ran on run B's models (`runs/16_chip_grade.rst`). The committed views, their `[[rebuilt]]` entries and release 1.0 wait for a routed database of the current flow.
