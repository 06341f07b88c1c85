# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: released as 1.0, not signed off.** Release 1.0 is be7a837, the commit that added the records of its
run; its flow, RTL and constraints are those of 15e8073. From a clean checkout of 15e8073
(`build/` empty apart from run J's flow folder copied in, whose content-keyed stages up to the GDS were all up
to date), `make signoff FLOW_DIR=build/flowJ SIGNOFF_ARGS=--record` rebuilt the views and ran `signoff run`
to the end: SIGNOFF FAIL (`runs/22_run_j_release.rst`, `runs/signoff.csv`). Run J is the flow and constraints
of 7f93311 to detailed route (`build/flowJ`), then the routed repair of 97f7c05, which swaps cell flavors only
so that every wire stays as routed: setup at SS in func went from -753 ps (run Hr) to -15.8 ps on 29
endpoints, and the output setup, output hold, shift port skew and scan port budget rows of run Hr pass.
Still failing: setup -15.8 ps on split gate enables, hold -18.8 ps at FF (159 endpoints) and -3.1 ps at TT,
signal transitions (3,855 pins at SS), clock transitions (218 pins at TT), `core_clk` skew (131.8 ps at SS),
one synchronizer first stage that also feeds a lockup latch, and the routing, LVS and DRC checks, which the routed repair broke
by saving its database after an extraction that had dropped the router's patch shapes. That last fault is
fixed after the release (the extraction has a session of its own), and routing 6 of 6, LVS 7 of 7 and DRC 3 of 3 pass on the
repaired database made that way (run Jb). Each failing item is a row in `signoff/pending`; what is open is
listed at the end. RTL was frozen at 2782c63 and changed three times since (specification, section RTL
freeze). The outline is 390.96 x 195.48 um (core).

![Routed layout of hje, run J](runs/hje_route_J.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 and the routed run B are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb (records in `runs/`, the routed run in `runs/12_route_signoff.rst`); runs D and E are `build/flowD` and `build/flowE` at 873e13c (`runs/11_placement_timing.rst`); run F is `build/flowF` at 0e860e6 (`runs/15_run_f.rst`); runs G and H are `build/flowG` at aa85b44 and `build/flowH` at 58be8c0 (`runs/17_run_g.rst`). Sign-off figures are from the release run: `make signoff` from a clean checkout of 15e8073 on run J's flow folder (`build/flowJ`: run J's detailed route, the routed repair by flavor swaps, fill and GDS; `runs/22_run_j_release.rst`); run Jb is the same database with the repair's extraction in a session of its own (after the release). Older sign-off figures are from run Hr (run H's detailed route without the routed repair, configuration of 3929c36, `runs/18_run_h_route.rst`) and run B at efd3e4a, recorded in `runs/signoff.csv`. Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | fb19d95, `signoff --only bench`, run `workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | fb19d95, same run |
| Bench runs | 12 of 12 pass | 12 of 12 (17 of 17 bench items) | 15e8073, release run of run J, sign-off `bench`; d098dd9 (backpressure chains), `signoff --only design,bench,coverage,mutants` and `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 741 of 741 lines, 258 of 258 branches | d098dd9, `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 on the first draw (survivor 16); 27 of 30, 20 of 20 on the second (survivors 2, 10, 14; see `runs/mutants.rst`) | d098dd9, `signoff --only mutants` and `--seed 2` |
| Placed instances | about 50,000 | 52,000 cells after synthesis, 95,856 after the tree and its repair (run H, taps and end caps not counted); 101,723 placed in run B's final layout, fillers not counted | 2a937b7 and 58be8c0, run H; efd3e4a, run B |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -14.49 ps with ideal clocks after placement (run H, 1.4%); -2.86 ps (run G) | 58be8c0, run H; aa85b44, run G |
| Setup at SS, `func`, derated | slack not negative | -15.8 ps routed, 29 of 17,910 endpoints, split gate enables (release run of run J, routed repair by flavor swaps); -753 ps (run Hr, no routed repair) | 15e8073, release run of run J, sign-off `slack`; 3929c36, run Hr |
| Hold, every mode and corner | slack not negative | -18.8 ps at FF in func (159 endpoints) and shift (165), -3.1 ps at TT (3), met at SS (release run of run J); -21.9 ps at FF (run Hr) | 15e8073, release run of run J, sign-off `slack` |
| Skew per domain | at most 80 ps | `core_clk` 131.8 ps at SS and 99.9 ps at FF, the same with the macro pins (lead 48.4 to 70.2 ps at SS); `ctl_clk` 25.2 ps, `ring_clk` 42.9 ps at SS (release run of run J). Run K at global route: `core_clk` 120.3 ps at SS on placement parasitics (`runs/23_run_k.rst`) | 15e8073, release run of run J, `scripts/targets/clock_skew.tcl` |
| Port register skew (sign-off) | at most 50 ps from the mean (250 ps in shift) | passes in func and shift (release run of run J); 361 ps at SS in shift (run Hr) | 15e8073, release run of run J, sign-off `clocks` |
| Ring registers from their mean | within 40 ps | 28.4 ps at SS, 15.5 ps at FF (release run of run J) | 15e8073, release run of run J, `scripts/targets/clock_skew.tcl` |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -54.2 ps at SS, -56.5 ps at FF (release run of run J: the tree's 15 SLVT cells back to LVT made `core_clk` later); -3.4 ps at SS at run K's global route | 15e8073, release run of run J, `scripts/targets/clock_skew.tcl`; run K |
| Shift hold with `scan_en` free | slack not negative | -0.5 ps at SS, -18.8 ps at FF; shift setup 1,514.8 ps at SS; all 14,441 register clock pins reached by the tester clock (release run of run J) | 15e8073, release run of run J, `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 900 and 901, none ending on a synchronizer first stage; sign-off `crossings` fails one first stage that also feeds a lockup latch (release run of run J) | 15e8073, release run of run J, `scripts/targets/scan_chains.tcl` |
| Scan shift simulation | every chain shifts | 16 of 16 chains on the routed netlist (338 s in Icarus) | 15e8073, release run of run J, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 6.46% routed | 15e8073, release run of run J, `scripts/targets/slvt_share.tcl` |
| Hold buffer area | under 10% of cell area | 3.71% routed | 15e8073, release run of run J, `scripts/targets/hold_share.tcl` |
| Utilization | about 50% | 56.4% routed | 15e8073, release run of run J, `scripts/targets/utilization.tcl` |
| Clock trunk below M6 | none | 495 of 2,908 trunk nets with wire below M6, most a single leg of 1.1 to 1.9 um from a pin (release run of run J); 491 (run Hr) | 15e8073, release run of run J, `scripts/targets/clock_trunk.tcl` |
| Transition | 75 ps signal, 45 ps clock | 3,855 signal pins over at SS, 1,135 at TT, 730 at FF, worst 438.5 ps; clock 120.5 ps at TT on 218 of 14,420 pins (release run of run J) | 15e8073, release run of run J, sign-off `electrical` and `clocks` |
| Static IR drop per rail | at most 1.0% (block share of 2%) | passes, 2 of 2 (release run of run J, whose output gives no figure); 0.89% on VDD, 0.79% on VSS (run Hr) | 15e8073, release run of run J, sign-off `ir`; 3929c36, run Hr |
| Routing, DRC, LVS | clean | 0 router violations (run J route); on the release run, sign-off routing 5 of 25 (16,000 corner spacing markers and others), LVS 6 of 7 and DRC 2 of 8, from the patch shapes that the routed repair's extraction dropped; after the fix, routing 6 of 6, LVS 7 of 7 and DRC 3 of 3 on run Jb | 15e8073, release run of run J; run Jb, `signoff run --only routing` and `--only lvs,drc` |

The picture shows run J's final database (`scripts/picture.tcl` on `build/flowJ/6_final.odb`), on the floorplan of every run since run B: the heap row under the ring corridor, the lane logic below it, the bucket, staging and reorder macros along the south edge, and the key and match pins in the gap between the staging and reorder macros. M6 (blue) carries the lane buses over the heap row. `runs/README.md` holds the table of runs.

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

- Sign-off: release 1.0 (be7a837, run of 15e8073) is the last full sign-off. Main has changed the routed repair's extraction (999ba8d), the tree, repair and scan chain stages (329ebba, and the leaf driver moves of run K6) and the global route stage (run K4) since, and no full sign-off of that flow has run. Run K6, the flow of main, has reached global route (`runs/24_run_k4.rst`); its detailed route, which needs the machine alone for three hours, is the next run.
- Release 1.0's run (`runs/22_run_j_release.rst`) gave SIGNOFF FAIL, and each failing item is a row in `signoff/pending` with its figure: setup -15.8 ps at SS on 29 split gate enables, hold -18.8 ps at FF (159 endpoints) and -3.1 ps at TT, 3,855 signal pins over the transition limit at SS, clock transitions of up to 120.5 ps at TT on 218 pins, the ring synchronizer's first stage feeding a lockup latch, and routing, LVS and DRC on a database and GDS that had lost the router's patch shapes.
- LVS and DRC: the routed repair saved its database after an extraction, which dropped the router's patch shapes. The extraction now runs in a session of its own and the repair checks that the wires hold their codes as routed; routing 6 of 6, LVS 7 of 7 and DRC 3 of 3 on the database made that way (run Jb, `signoff run --only routing` and `--only lvs,drc`). A full sign-off of the fixed flow has not run.
- Setup on the split gate enables: a gate copy's clock pin leads its registers by its subtree, so its enable has less than a cycle; the paths are SLVT throughout, so the flavor-swap repair has nothing left to give. Branch k5 changes the RTL so that the lane's pipe gate takes its enable from registers only (run K5); at its global route a different path, the hasher's key gate enable from the bucket stage's ready, missed by 142.1 ps, so the change is not on main.
- Hold and signal transitions after routing: the routed repair swaps flavors only (the changed-nets route did not fit in memory, and a full reroute undid the repair, `runs/21_run_j.rst`), so hold buffers and slew repair must come before detailed routing. The global route stage now repairs slew with `test_mode`'s case analysis lifted (the worst pin of run J, 438.5 ps, is on a net that the constant kept out of repair) and keeps the slew buffers through setup repair, and repairs hold with 5 ps of margin: at run K4's global route 888 pins are over 75 ps against run K3's 1,738, and hold is met. A repair on global route parasitics does not end in useful time, so about a thousand pins remain at global route.
- Clock skew and clock transitions: `core_clk` skew 131.8 ps at SS on the release database and 120.0 to 124.6 ps at the global route of runs K4 and K6, set by a few leaves behind long-wire buffers and the leaf split's far buffers, whose inputs hang on their driver's input net (over 200 ps of transition there). Run K5's placement gave 46.0 ps, for a reason not isolated. Run K6 moves leaf drivers that the tree builder left far from their registers to their centre, which took the register clock pins over 45 ps at SS on global routes from 232 to 34; moving them after timing repair instead broke setup and hold (run K4m).
- `ctl_clk` insertion against `core_clk`: -54.2 ps at SS and -56.5 ps at FF on the release database, after the tree's 15 SLVT cells went back to LVT; -3.4 ps at SS at run K's global route.
- Clock trunk: 495 of 2,908 trunk nets have wire below M6 on the release database, most a single leg of 1.1 to 1.9 um from a pin, outside the script's 1.0 um pin access window. Not passed, so its bad-input run on a routed database is still open.
- The placed design holds 95,856 cells after the tree against the planned 50,000, of which 47,255 buffers were inserted by the flow (run H, specification section Buffers added by the flow). A strong buffer after weak drivers, which gave 21,069 buffers instead of 46,264 in a trial on run E's placement, is not in the flow.
