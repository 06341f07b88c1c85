# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: released as 1.0, not signed off.** Release 1.0 is be7a837 (its run: `runs/22_run_j_release.rst`).
The RTL was frozen at 2782c63 and changed six times since (specification, section RTL freeze). The fifth change
(dbe62aa) gave each lane's result queue four places, so that probes with two candidates keep the probe rate; the
sixth (a325209) judges each last segment's compare one cycle later, from registers, so that the segment
compare no longer reaches the queue's counters and space flag. The function sign-off groups pass on a325209
(`signoff run signoff/hje.toml -j 4 --only lock,design,bench,coverage,mutants`, and again with `size` and
`--record` at efed1e1). Its layout is run O (`runs/30_run_o.rst`), made again from an empty folder at 706d51f
with the same figures at every stage, with the wire ECO stage of f295dd3 after its detailed route
(`runs/31_run_o_short.rst`): the router stops at its limit of 40 passes with one M6 short between
`beat_data[124]` and `net81823`, and the ECO moves `net81823` onto free M7 and M6 tracks. `make signoff` on
that folder at f295dd3 (O ECO sign-off) passes 23 groups, `drc`, `ir` and `power` among them; `routing` and
`lvs` find no short, open or rule violation and failed only on their three pending rows for the short, which
held nothing any more and are removed. It is open on `slack` (setup -5.97 ps at SS on one endpoint, hold -6.83 ps at FF on two), `electrical` (721
signal pins over the transition limit at SS) and `clocks` (one register clock pin at 49.3 ps at TT), all on
pending rows. It failed on `rebuilt` (the committed timing models were run N's) and on `record`
(`timed_endpoints` 53,488 against run L's 51,598); the models of that run are committed, `signoff run --only
slack,rebuilt --record` passed `rebuilt` and wrote the same slacks, and `signoff run --only constrained
--record` wrote `timed_endpoints`. `make signoff` again at 05cd901 (O ECO sign-off 2) ended `SIGNOFF OPEN hje (not
signed off): 27 passed; open: slack, clocks, electrical`, each open item on its pending row, with `routing`,
`lvs`, `rebuilt` and `record` (19 of 19) passing; the target exits non-zero on `flow/views.sh`'s FF comparison
and on 7 of the project's 14 target scripts (clock skew, clock transition, shift hold at FF, clock trunk),
each listed under open items. `runs/signoff.csv`
holds run L's full sign-off figures (`runs/28_run_l.rst`) but for those renewed on run O with `--record`: the
synthesis cell count and the bench figures (`--only lock,design,bench,coverage,mutants,size` at efed1e1), the
areas and exception counts (`--only placement,slack,exceptions` at d60e377), and the slacks and the timed
endpoints (`--only slack,rebuilt` and `--only constrained`, each with `--record`, on the ECO's folder). The outline is 390.96 x 195.48 um (core).

![Routed layout of hje, run O](runs/hje_route_O.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 and the routed run B are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb (records in `runs/`, the routed run in `runs/12_route_signoff.rst`); runs D and E are `build/flowD` and `build/flowE` at 873e13c (`runs/11_placement_timing.rst`); run F is `build/flowF` at 0e860e6 (`runs/15_run_f.rst`); runs G and H are `build/flowG` at aa85b44 and `build/flowH` at 58be8c0 (`runs/17_run_g.rst`). Run O is `build/flowO`, the RTL of a325209 with the flow of 642b03a and its routed repair, from an empty folder (`runs/30_run_o.rst`), and "run O, routed" names the project's target scripts on its final database at 6cc56f9, "O timing sign-off" is its `clocks`, `sdc`, `constrained`, `exceptions`, `corners` and `parasitics` groups from the same checkout (all pass but `clocks`, open on its pending row), and "O slack sign-off" is the sign-off command's `slack` and `electrical` groups on its folder from the working checkout at 6cc56f9 (`signoff run signoff/hje.toml -D flow=build/flowO -j 8 --only slack,electrical`). Run N is `build/flowN`, the RTL of dbe62aa with the flow of 642b03a and the routed repair of 5c1218d (`runs/29_run_n.rst`); "N sign-off" is the full sign-off command with `--record` from a clean clone (see the status above), and "run N, routed" names the project's target scripts on its final database. Run L is `build/flowL`, the RTL of 8f05def with the flow of 752879e (`runs/28_run_l.rst`); "L sign-off" is the sign-off command run on its folder from the working checkout at dbe0818 with every group but the function groups, `rebuilt` and `record` (`signoff run signoff/hje.toml -D flow=build/flowL --only ...`), and "run L, routed" names the project's target scripts on its final database. Earlier sign-off figures are from the sign-off of run K11, on the RTL before 8f05def: a clean checkout of 1cf9058 on run K11's flow folder (`build/flowK`: run K11's detailed route, the routed repair by flavor swaps, fill and GDS; `runs/26_run_k11_route.rst`), named "K11 sign-off" below; "K6 sign-off" is the clean checkout of bda9481 on run K6's folder (`runs/25_run_k6_route.rst`). Release 1.0's figures are from the release run of run J at 15e8073 (`runs/22_run_j_release.rst`); run Jb is the same database with the repair's extraction in a session of its own (after the release). Older sign-off figures are from run Hr (run H's detailed route without the routed repair, configuration of 3929c36, `runs/18_run_h_route.rst`) and run B at efd3e4a, recorded in `runs/signoff.csv`. Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle (run `workload`); 0.9622 when every probe has two candidates and gives one match word (run `same_bucket`, which fails below the limit); with `LANES` = 3, 0.999 and 0.7800 against 0.675 (`tests/run_bench.sh`) | a325209, `signoff --only lock,design,bench,coverage,mutants` (`build/so_f32`) and `tests/run_bench.sh` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | a325209, same run |
| Bench runs | 12 of 12 pass | 12 of 12 (17 of 17 bench items), with the merged command, held B response, core reset sweep and two-candidate rate checks; 2 of 2 with three lanes | a325209, `signoff --only lock,design,bench,coverage,mutants` and `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 780 of 780 lines, 279 of 281 branches (the two left are the hold branches of the event counters and the sticky overflow, whose gates now open only for an event, a clear start or the reset, so only the scan test enable reaches them) | a325209, same run |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 on the first draw (survivor 16, as before); on the RTL before 8f05def, 27 of 30, 20 of 20 on the second draw (survivors 2, 10, 14; see `runs/mutants.rst`) | a325209, same run; d098dd9, `--seed 2` |
| Placed instances | about 50,000 | 99,453 standard cells in run O's routed design and 100,878 in run N's (the routed repair's count, taps, end caps and fillers not counted); 53,788 cells after synthesis (run O); 95,856 after the tree and its repair (run H) | a325209, run O; 642b03a, run N; 58be8c0, run H |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -14.49 ps with ideal clocks after placement (run H, 1.4%); -2.86 ps (run G) | 58be8c0, run H; aa85b44, run G |
| Setup at SS, `func`, derated | slack not negative | -5.97 ps on 1 of 18,567 endpoints, `u_bucket.last_store` to `u_bucket.claimed_word[24]`, none of them a lane result queue register (O slack sign-off); -59.9 ps routed, 41 of 18,551 endpoints, -1.06 ns in all, 20 of them the lanes' result queue counters (worst `u_xbar.g_lane[2].data[169]` to `g_lane[2].u_lane.waiting_tail[1]`), 12 `u_bucket.heap_used`, 7 clock gate enables (N sign-off); -66.5 ps on 32 endpoints, 31 of them clock gate enables (L sign-off) | 6cc56f9, O slack sign-off, sign-off `slack`; e4a8c2e, N sign-off; dbe0818, L sign-off |
| Hold, every mode and corner | slack not negative | -6.83 ps at FF in func and shift on 2 endpoints, `g_lane[1].u_lane.result_space` to `u_heap.g_bank[1].priority_mask[1]` and `[3]` (O slack sign-off); met: +0.09 ps at FF in func and shift (`g_lane[1].u_lane.expected[197]`), +4.3 ps at TT, +9.5 ps at SS in func and +7.5 ps in shift (N sign-off); met at +0.07 ps at FF (L sign-off) | 6cc56f9, O slack sign-off; e4a8c2e, N sign-off, sign-off `slack` |
| Skew per domain | at most 80 ps | `core_clk` 94.2 ps at SS and 71.6 ps at FF, 97.2 and 83.6 ps with the macro pins; `ctl_clk` 41.7 ps, `ring_clk` 34.6 ps at SS (run O, routed); `core_clk` 94.9 ps at SS, 102.3 ps with the macro pins (run N, routed); `core_clk` 70.1 ps at SS, 80.2 ps with the macro pins (run L, routed) | 6cc56f9, run O, `scripts/targets/clock_skew.tcl`; 0932288, run N; dbe0818, run L |
| Port register skew (sign-off) | at most 50 ps from the mean (250 ps in shift) | passes in func and shift (O timing sign-off: the `clocks` group on run O, open only on the register clock pin transition at TT, 49.3 ps on 1 of 15,047 pins); not reported on run N; passes (L sign-off) | 6cc56f9, O timing sign-off, sign-off `clocks`; dbe0818, L sign-off |
| Ring registers from their mean | within 40 ps | 20.7 ps at SS, 11.2 ps at FF (run O, routed); 29.9 ps at SS (run N, routed) | 6cc56f9, run O, `scripts/targets/clock_skew.tcl`; 0932288, run N |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -25.6 ps at SS, -33.8 ps at FF (run O, routed); -24.4 ps at SS, -34.4 ps at FF (run N, routed) | 6cc56f9, run O, `scripts/targets/clock_skew.tcl`; 0932288, run N |
| Shift hold with `scan_en` free | slack not negative | +10.1 ps at SS, -6.8 ps at FF (the `result_space` to heap arbiter hold miss); shift setup 1,565.6 ps at SS; all 15,068 register clock pins reached by the tester clock (run O, routed); +7.5 ps at SS, +0.1 ps at FF (run N, routed) | 6cc56f9, run O, `scripts/targets/shift_timing.tcl`; 0932288, run N |
| Scan chains | 16, counts within 10% | 16 chains of 940 and 941, none ending on a synchronizer first stage (run O, routed) | 6cc56f9, run O, `scripts/targets/scan_chains.tcl` |
| Scan shift simulation | every chain shifts | 16 of 16 chains on run O's routed netlist (274 s in Icarus) | 6cc56f9, run O, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 8.79% routed (run O); 10.47% (run N) | 6cc56f9, run O, `scripts/targets/slvt_share.tcl`; 0932288, run N |
| Hold buffer area | under 10% of cell area | 3.59% routed (run O, `HB4xp67` hold buffers); 4.28% (run N) | 6cc56f9, run O, `scripts/targets/hold_share.tcl`; 0932288, run N |
| Utilization | about 50% | 57.5% routed (run O); 57.7% (run N) | 6cc56f9, run O, `scripts/targets/utilization.tcl`; 0932288, run N |
| Clock trunk below M6 | none | 490 trunk nets with wire below M6 (run O, routed); 577 of 3,222 (run N, routed) | 6cc56f9, run O, `scripts/targets/clock_trunk.tcl`; 0932288, run N |
| Transition | 75 ps signal, 45 ps clock | 721 signal pins over at SS, 359 at TT, 295 at FF, worst 182.6 ps on `wire94657/A` (O slack sign-off); 730, 346 and 257, worst 237.4 ps (N sign-off); every clock net pin: 247 of 25,406 over 45 ps at SS (worst 141.9 ps on a lane 0 crossbar data gate copy's net), 126 at TT, 87 at FF (run O, routed); 292 of 26,370 at SS (run N, routed); sign-off's register clock pin check at TT not reported on run N (3 of 14,423 pins at 88.8 ps in the L sign-off) | 6cc56f9, O slack sign-off, sign-off `electrical`; 6cc56f9, run O, `scripts/targets/clock_transition.tcl`; e4a8c2e, N sign-off; 0932288, run N; dbe0818, L sign-off |
| Static IR drop per rail | at most 1.0% (block share of 2%) | VDD 0.68% (4.77 mV), VSS 0.82% (5.74 mV) (O ECO sign-off); VDD 0.68% (4.77 mV), VSS 0.81% (5.70 mV) (L sign-off) | f295dd3, O ECO sign-off, sign-off `ir`; dbe0818, L sign-off |
| Routing, DRC, LVS | clean | run O with the wire ECO: sign-off `routing` (0 shorts, 0 rule violations, 0 of 102,429 signal nets open), `drc` and `lvs` pass (O ECO sign-off); the detailed route alone stops at 40 passes with one M6 short between `beat_data[124]` and `net81823` (`build/flow/5_2_route_drc.rpt`), which the wire ECO stage `5_2_route_eco` takes away (`runs/31_run_o_short.rst`); run N: detailed route clean after 33 of at most 40 passes, sign-off DRC and LVS pass (N sign-off); routing, DRC and LVS pass (L sign-off) | f295dd3, O ECO sign-off; 05cd901, O ECO sign-off 2; e4a8c2e, N sign-off; dbe0818, L sign-off |

The picture shows run O's final database (`scripts/picture.tcl` on `build/flowO/6_final.odb` at 6cc56f9), on the floorplan of every run since run B: the heap row under the ring corridor, the lane logic below it, the bucket, staging and reorder macros along the south edge, and the key and match pins in the gap between the staging and reorder macros. M6 (blue) carries the lane buses over the heap row. `runs/README.md` holds the table of runs.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow through global placement with its checks, the model and case checks with the bench runs `workload` and `same_bucket` at three lanes, the four-state reset simulation, the routed repair's checks on bad inputs, the sign-off groups lock, design, bench, coverage and mutants (beside the flow), and the early sign-off check on the placed database |
| `bash tests/run_bench.sh` | The twelve testbench runs in Verilator with four lanes, then `workload` and `same_bucket` with three, with the reference model's own checks |
| `make place` | Synthesis, scan flip-flops, floorplan, pins, power grid and placement, each stage saved in `build/flow` |
| `make trial-route` | A trial global route of the placed design, for the congestion map |
| `make cts` | Scan chain stitching, clock trees with their balance and the moves of registers that arrive far from their gate's mean, then timing repair after the tree |
| `make global-route`, `make detail-route`, `make gds` | Global route, then the drivers of slow clock nets stepped up, `core_clk`'s branches and `ctl_clk`'s tree balanced again to the `core_clk` register mean, and the drivers of slow signal nets stepped up, all on its parasitics (`5_1_route_balance`), then setup and hold repair on them in a session of its own (overflow stops either), detailed route, then the wire ECO (`5_2_route_eco`: `flow/5_2_route_eco.py` moves the wires of a net in a short that the route's report lists, by its table, and the router's rule check on the box around the move must list no short and nothing new), fill and the final database, and the GDS |
| `make eco` | Extraction of the routed design in a session of its own (`flow/5_3_extract.tcl`, since extraction drops the router's patch shapes), then timing repair on the routed database by threshold voltage swaps only (the three cell flavors share their abstracts, so every wire stays as routed): the clock tree's cells back to LVT, then setup swaps on the failing paths, the clock gates whose enable still misses one flavor faster, hold swaps, and swaps of the drivers of nets over the transition limit, with checks that only flavors changed and that the wires hold their codes as routed; fill reads its database |
| `make signoff` | Everything above to the GDS, then `make views` (sign-off compares the committed views with them), `signoff run`, the project's target scripts (`scripts/targets/run_all.sh`) and the scan shift simulation (`tests/scan_shift/run.sh`) |
| `make views` | Hand-off views of the routed block: GDS, LEF, a Liberty model per corner (each written in its own session), netlist, SPEF and SDC, in `build/views` |
| `make chip-grade` | The grade's chip-level set-up script (`integration/hje_chip_grade.tcl`) sourced in a small top that times the block's models at SS, TT and FF |
| `bash tests/targets_bad/run.sh DB.odb` | Each target script run on a bad copy of a database, to show that it fails |
| `bash tests/route_eco_bad/run.sh` | The wire ECO's rule check comparison (`flow/route_drc_compare.py`) on a good pair of reports and on three bad ones (a short left, a new violation, an unread line); part of `make ci` |
| `bash tests/vt_swap_bad/run.sh` | The routed repair's own checks (flavor abstracts alike, only flavors changed) on a good input and four bad ones; part of `make ci`. `tests/vt_swap_bad/wires.tcl` shows the wire check failing on a routed database after an extraction (it needs a routed database, so it is not in CI) |

Every repair of the routed design is a stage of the flow (the wire ECO in `make detail-route`, the flavor swaps in `make eco`); no ECO or metal-change script or patch lies outside it. Every stage reruns when the content of its inputs changes. `build/` is a work folder and can be a link to a cache folder.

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

- Sign-off: run O with the wire ECO is not signed off: `slack`, `electrical` and `clocks` stay open on their pending rows (O ECO sign-off, see the status above). Its full sign-off ran on the build folder of this machine, not on a folder built from a clean clone (about five and a half hours of flow). Release 1.0 (be7a837) stays released, not signed off.
- The wire ECO stage holds a table made for run O's route: a route that ends with another violation, or with other wires on `net81823`, stops the stage, and the table must then be made again from a listing (`scripts/reports/route_window/`). The router's rule check run on its own lists four `Lef58EolKeepOut` markers around the move before and after it that the detailed route's report does not list (`runs/31_run_o_short.rst`); sign-off's `routing` and `drc` groups pass.
- Setup and hold: -59.9 ps at SS on 41 endpoints (N sign-off), 20 of them the lanes' result queue counters, which a325209 takes off the segment compare; 12 are `u_bucket.heap_used` (-24.3 ps), 7 clock gate enables (worst the bucket heap gate at -58.4 ps), and `u_bucket.probe_candidate` is at -42.6 ps. On run O the routed repair's own timing of the extraction leaves setup at -5.97 ps on one endpoint (`u_bucket.last_store` to `u_bucket.claimed_word[24]`) and hold at -6.83 ps on two (`g_lane[1].u_lane.result_space` to `u_heap.g_bank[1].priority_mask[1]`), where its hold swaps were undone for setup; the sign-off's `slack` group gives the same two figures (pending rows).
- Signal transitions: 721 pins over 75 ps at SS, 359 at TT and 295 at FF (O slack sign-off), worst 182.6 ps on `wire94657/A`, against run N's 730 and run L's 583 at SS.
- Clock transitions: the project's `clock_transition` script holds every pin of every clock net to 45 ps. On run O, routed: 247 pins over at SS, 126 at TT and 87 at FF, worst 141.9 ps at SS on a lane 0 crossbar data gate copy's net and the `ring_clk` leaf feed at 95 ps. On run N, routed: 292 pins over at SS on 76 nets (worst 160.3 ps on `clkload26/A`, a lane 2 crossbar data gate copy's net), 176 at TT and 115 at FF, 48, 12 and 3 of them register or macro clock pins; listed in `signoff/pending`. The worst nets are long wires on the tree that no driver size mends: `ring_clk`'s leaf feed (one `BUFx24` driving 16 leaf buffers about 85 um away), the bucket claim gate's output, a `core_clk` level-2 net of 115 um and far leaf split buffers fed from delay chains. They need a buffer part way, as run K15's feed buffer gave far leaf split buffers (branch k15 was never landed and is not in the repository). The clock driver sizing at the route balance stage (0a300bd, 642b03a) did not bring the count down (run N against run L's 258 at SS).
- Clock skew: `core_clk` 94.2 ps at SS at the registers and 97.2 ps with the macro pins on run O (94.9 and 102.3 ps on run N; target 80 ps); not diagnosed. `ctl_clk`'s insertion is 25.6 ps under `core_clk`'s at SS and 33.8 ps at FF on run O (24.4 and 34.4 ps on run N; target within 30 ps). The integration notes give the skew between the two clock pins that the block's slack allows (`ctl_clk` from 14.6 ps early to 15.5 ps late).
- Hand-off views: on run O with the wire ECO, 33 of the FF model's 3,431 figures are outside the comparison's tolerance, all `ring_out` clock to output, 4.0 to 4.4% later than the block's timing against 4% (the 20 that `build/views/compare_ff.txt` lists), so `flow/views.sh` fails; SS and TT pass. The models are committed as built by `make views` in the O ECO sign-off run (run N's had 23 ports out).
- Coverage: two branches of `rtl/hje_control.sv` (the hold branches of the event counters and the sticky overflow) are reached only with the scan test enable, since their gates open only for an event, a clear start or the reset.
- Clock trunk: 490 trunk nets have wire below M6 on run O and 577 of 3,222 on run N, many of them a single leg of 1 to 2 um from a pin, outside the script's 1.0 um pin access window.
- Run N's folder matches the flow files of HEAD apart from a comment in `flow/slew_sizing.tcl` (8439175), so `make gds` on it would run the route balance stage and every later stage again.
- The placed design holds about 101,000 cells after routing against the planned 50,000, most of the difference being buffers that the flow inserted (specification section Buffers added by the flow).
