# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: released as 1.0, not signed off.** Release 1.0 is be7a837 (its run: `runs/22_run_j_release.rst`).
The last full sign-off is that of run K6 at bda9481 (`runs/25_run_k6_route.rst`, `runs/signoff.csv`): from a
clean checkout of bda9481, with `build/` empty apart from run K6's flow folder copied in (its content-keyed
stages up to the GDS all up to date), `make signoff FLOW_DIR=build/flowK` rebuilt the views, whose committed
copies passed `rebuilt`, and ran the target scripts and the scan shift simulation; its sign-off command,
given `--record --release`, stopped at once because those two need runs of their own, and `signoff run
signoff/hje.toml -D flow=build/flowK -j 8 --record` then ran by hand on the same checkout and build:
SIGNOFF FAIL in 9,098 s (22 checks passed; failed: crossings, only on a pending row that it no longer needs, routing, DRC, LVS and clocks; open: slack and electrical). Run K6 is the flow of 18cd02d to the GDS: run K6's tree stage, run K4's global route stage, a
detailed route bounded at 20 passes and the routed repair by flavor swaps. Against release 1.0 (run J) it
took clock transitions from 218 pins at up to 120.5 ps at TT to 2 pins at 45.5 ps, signal transitions from
3,855 pins to 2,860 at SS, `ctl_clk` insertion against `core_clk` from -54.2 to -27.3 ps, and passes
`crossings` but for a pending row that it no longer needs. Still failing: setup -34.4 ps on 8 split gate
enables, hold -12.8 ps at FF (90 endpoints) and -3.1 ps at TT, `core_clk` skew 158.9 ps at SS (two beat
registers behind a wire buffer), one port register 56.7 ps from the mean, the clock trunk below M6 on 484
nets, and routing, LVS and DRC on 5 router violations left at the pass bound beside the ring input pins.
The sign-off items among them are rows in `signoff/pending` (skew and the clock trunk are the project's own scripts); what is open is listed at the end. Main has since taken runs K9 to K11
(tree stage and placement) and a pass bound of 40, and run K11's database to global route is the next
detailed route. RTL was frozen at 2782c63 and changed three times since (specification, section RTL
freeze). The outline is 390.96 x 195.48 um (core).

![Routed layout of hje, run K6](runs/hje_route_K6.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 and the routed run B are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb (records in `runs/`, the routed run in `runs/12_route_signoff.rst`); runs D and E are `build/flowD` and `build/flowE` at 873e13c (`runs/11_placement_timing.rst`); run F is `build/flowF` at 0e860e6 (`runs/15_run_f.rst`); runs G and H are `build/flowG` at aa85b44 and `build/flowH` at 58be8c0 (`runs/17_run_g.rst`). Sign-off figures are from the sign-off of run K6: a clean checkout of bda9481 on run K6's flow folder (`build/flowK`: run K6's detailed route, the routed repair by flavor swaps, fill and GDS; `runs/25_run_k6_route.rst`), named "K6 sign-off" below. Release 1.0's figures are from the release run of run J at 15e8073 (`runs/22_run_j_release.rst`); run Jb is the same database with the repair's extraction in a session of its own (after the release). Older sign-off figures are from run Hr (run H's detailed route without the routed repair, configuration of 3929c36, `runs/18_run_h_route.rst`) and run B at efd3e4a, recorded in `runs/signoff.csv`. Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | fb19d95, `signoff --only bench`, run `workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | fb19d95, same run |
| Bench runs | 12 of 12 pass | 12 of 12 (17 of 17 bench items) | bda9481, K6 sign-off, sign-off `bench`; d098dd9 (backpressure chains), `signoff --only design,bench,coverage,mutants` and `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 741 of 741 lines, 258 of 258 branches | d098dd9, `signoff --only coverage`; bda9481, K6 sign-off, sign-off `coverage` 3 of 3 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 on the first draw (survivor 16); 27 of 30, 20 of 20 on the second (survivors 2, 10, 14; see `runs/mutants.rst`) | d098dd9, `signoff --only mutants` and `--seed 2`; bda9481, K6 sign-off `mutants` 2 of 2 |
| Placed instances | about 50,000 | 52,000 cells after synthesis, 95,856 after the tree and its repair (run H, taps and end caps not counted); 101,723 placed in run B's final layout, fillers not counted | 2a937b7 and 58be8c0, run H; efd3e4a, run B |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -14.49 ps with ideal clocks after placement (run H, 1.4%); -2.86 ps (run G) | 58be8c0, run H; aa85b44, run G |
| Setup at SS, `func`, derated | slack not negative | -34.4 ps routed, 8 of 17,910 endpoints, a split pipe gate enable (K6 sign-off, routed repair by flavor swaps); -15.8 ps (release run of run J); -23.46 ps at run K11's global route | bda9481, K6 sign-off, sign-off `slack`; 15e8073, release run of run J |
| Hold, every mode and corner | slack not negative | -12.8 ps at FF in func (90 endpoints) and shift (91), -3.1 ps at TT (1), met at SS (K6 sign-off, `u_csr.cmd_toggle` to `u_control.cmd_seen`); -18.8 ps at FF (release run of run J) | bda9481, K6 sign-off, sign-off `slack` |
| Skew per domain | at most 80 ps | `core_clk` 158.9 ps at SS and 102.8 ps at FF, 202.2 and 124.0 ps with the macro pins (lead 33.7 to 78.9 ps at SS); `ctl_clk` 23.6 ps, `ring_clk` 41.2 ps at SS (K6 sign-off). Run K11 at global route: `core_clk` 85.6 ps, 90.8 ps with the macro pins, at SS on placement parasitics | bda9481, K6 sign-off, `scripts/targets/clock_skew.tcl`; de5a2f7, run K11 |
| Port register skew (sign-off) | at most 50 ps from the mean (250 ps in shift) | fails in func at SS on one port register, `u_reorder.match_event`, 56.7 ps from the mean (K6 sign-off); passed in the release run of run J | bda9481, K6 sign-off, sign-off `clocks` |
| Ring registers from their mean | within 40 ps | 24.9 ps at SS, 17.5 ps at FF (K6 sign-off) | bda9481, K6 sign-off, `scripts/targets/clock_skew.tcl` |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -27.3 ps at SS, -28.2 ps at FF (K6 sign-off); -54.2 ps at SS (release run of run J) | bda9481, K6 sign-off, `scripts/targets/clock_skew.tcl` |
| Shift hold with `scan_en` free | slack not negative | +6.4 ps at SS, -12.8 ps at FF; shift setup 1,518.0 ps at SS; all 14,441 register clock pins reached by the tester clock (K6 sign-off) | bda9481, K6 sign-off, `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 900 and 901, none ending on a synchronizer first stage; sign-off `crossings` finds no failing crossing (K6 sign-off) | bda9481, K6 sign-off, `scripts/targets/scan_chains.tcl`, sign-off `crossings` |
| Scan shift simulation | every chain shifts | 16 of 16 chains on the routed netlist (374 s in Icarus) | bda9481, K6 sign-off, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 7.89% routed | bda9481, K6 sign-off, `scripts/targets/slvt_share.tcl` |
| Hold buffer area | under 10% of cell area | 4.09% routed | bda9481, K6 sign-off, `scripts/targets/hold_share.tcl` |
| Utilization | about 50% | 56.9% routed | bda9481, K6 sign-off, `scripts/targets/utilization.tcl` |
| Clock trunk below M6 | none | 484 of 2,659 trunk nets with wire below M6 (K6 sign-off); 495 of 2,908 (release run of run J) | bda9481, K6 sign-off, `scripts/targets/clock_trunk.tcl` |
| Transition | 75 ps signal, 45 ps clock | 2,860 signal pins over at SS, 778 at TT, 502 at FF, worst 328.6 ps on an idle leaf split buffer's input; clock 45.5 ps at TT on 2 of 14,420 pins (K6 sign-off); 3,855 signal pins and 218 clock pins at up to 120.5 ps (release run of run J) | bda9481, K6 sign-off, sign-off `electrical` and `clocks` |
| Static IR drop per rail | at most 1.0% (block share of 2%) | passes, 2 of 2 (K6 sign-off, whose output gives no figure); 0.89% on VDD, 0.79% on VSS (run Hr) | bda9481, K6 sign-off, sign-off `ir`; 3929c36, run Hr |
| Routing, DRC, LVS | clean | 5 router violations left at the detailed route's bound of 20 passes, beside the ring input pins: sign-off routing 4 of 8, LVS 6 of 7 (3 shorts) and DRC 3 of 4 (one V4 spacing) (K6 sign-off); routing 6 of 6, LVS 7 of 7 and DRC 3 of 3 on run Jb | bda9481, K6 sign-off; run Jb, `signoff run --only routing` and `--only lvs,drc` |

The picture shows run K6's final database (`scripts/picture.tcl` on `build/flowK/6_final.odb` at bda9481), on the floorplan of every run since run B: the heap row under the ring corridor, the lane logic below it, the bucket, staging and reorder macros along the south edge, and the key and match pins in the gap between the staging and reorder macros. M6 (blue) carries the lane buses over the heap row. `runs/README.md` holds the table of runs.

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
| `make eco` | Extraction of the routed design in a session of its own (`flow/5_3_extract.tcl`, since extraction drops the router's patch shapes), then timing repair on the routed database by threshold voltage swaps only (the three cell flavors share their abstracts, so every wire stays as routed): the clock tree's cells back to LVT, then setup and hold swaps on the failing paths, with checks that only flavors changed and that the wires hold their codes as routed; fill reads its database |
| `make signoff` | Everything above to the GDS, then `make views` (sign-off compares the committed views with them), `signoff run`, the project's target scripts (`scripts/targets/run_all.sh`) and the scan shift simulation (`tests/scan_shift/run.sh`) |
| `make views` | Hand-off views of the routed block: GDS, LEF, a Liberty model per corner (each written in its own session), netlist, SPEF and SDC, in `build/views` |
| `make chip-grade` | The grade's chip-level set-up script (`integration/hje_chip_grade.tcl`) sourced in a small top that times the block's models at SS, TT and FF |
| `bash tests/targets_bad/run.sh DB.odb` | Each target script run on a bad copy of a database, to show that it fails |
| `bash tests/vt_swap_bad/run.sh` | The routed repair's own checks (flavor abstracts alike, only flavors changed) on a good input and four bad ones; part of `make ci`. `tests/vt_swap_bad/wires.tcl` shows the wire check failing on a routed database after an extraction (it needs a routed database, so it is not in CI) |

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

- Sign-off: run K6's sign-off at bda9481 (`runs/25_run_k6_route.rst`) is the last full one, SIGNOFF FAIL; release 1.0 (be7a837) stays released, not signed off, and `signoff run signoff/hje.toml --release`, which needs a run of its own, has not run. Main has since taken runs K9 to K11 and the detailed route's bound of 40 passes; run K11's database to global route is in `build/flowK` with its stage keys checked against main, and its detailed route (about three hours with the machine alone), routed repair, GDS and a clean-checkout `make signoff` are next.
- Routing, LVS and DRC: run K6's detailed route stopped at its bound of 20 passes with 5 violations beside the ring input pins, still falling (38, 38, 38, 17, 11, 5); sign-off's routing, LVS (3 shorts) and DRC (one V4 spacing) fail on them. The bound is now 40. A second route of the violating nets on the routed database redid the first pass over the whole die (16.6 GB at 10%) and was stopped.
- Setup: -34.4 ps at SS on 8 split pipe gate enables (a gate copy's clock pin leads its registers by its subtree, and the flavor-swap repair has nothing left to swap there). Branch k5 takes the pipe gate's enable from registers (RTL), but at its global route the hasher's key gate enable, fed by the bucket stage's ready, missed by 142.1 ps, so it is not on main. Run K11 gives -23.46 ps at global route.
- Hold after routing: -12.8 ps at FF on 90 endpoints, `u_csr.cmd_toggle` (`ctl_clk`) to `u_control.cmd_seen`, met at global route (+2.75 ps); the routed repair swaps flavors only (the changed-nets route does not fit in memory, `runs/21_run_j.rst`), so hold margin must be set before detailed routing.
- Signal transitions: 2,860 pins over 75 ps at SS. The worst are the inputs of leaf split buffers that the outlier rounds left driving nothing, 162 to 164 um from their source (removed since run K9); the rest are signal nets left after the slew repair on placement parasitics before global routing, since a repair on global route parasitics does not end in useful time.
- Clock skew: `core_clk` 158.9 ps at SS routed (two beat registers at 749.5 ps behind a wire buffer, which run K9's last outlier round moves), 202.2 ps with the macro pins (macros 33.7 to 78.9 ps ahead). The macros now lead by 20 ps instead of 50 ps, and small gates with far groups of registers are split: run K11 at global route reads 85.6 ps, 90.8 ps with the macro pins, on placement parasitics; its latest register is `u_reorder.match_event`, the only ungated register behind a balance delay chain, which also fails the port register window (56.7 ps from the mean at SS, limit 50 ps).
- Clock transitions: 2 pins at 45.5 ps at TT against 45 ps (`u_hash.key_beat0[143]`), from 218 pins at up to 120.5 ps in release 1.0.
- Clock trunk: 484 of 2,659 trunk nets have wire below M6, most a single leg of 1.1 to 1.9 um from a pin, outside the script's 1.0 um pin access window. Not passed, so its bad-input run on a routed database is still open.
- The placed design holds about 96,000 cells after the tree against the planned 50,000, of which about 47,000 buffers were inserted by the flow (run H, specification section Buffers added by the flow). A strong buffer after weak drivers, which gave 21,069 buffers instead of 46,264 in a trial on run E's placement, is not in the flow.
