# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: released as 1.0, not signed off.** Release 1.0 is be7a837 (its run: `runs/22_run_j_release.rst`).
The last full sign-off is that of run K11 at 1cf9058 (`runs/26_run_k11_route.rst`, `runs/signoff.csv`): from a
clean checkout of 1cf9058, with `build/` empty apart from run K11's flow folder copied in (its content-keyed
stages up to the GDS all up to date), `make signoff FLOW_DIR=build/flowK SIGNOFF_ARGS=--record` rebuilt the
views, whose committed copies passed `rebuilt`, ran the sign-off command with `--record`, the target scripts
and the scan shift simulation: SIGNOFF FAIL in 8,947 s (22 checks passed; failed: the static drop, and
routing, LVS and DRC only on run K6's pending rows, which nothing fails under any more; open: slack, clocks and
electrical). Run K11 is the flow of 597d840 (runs K9 to K11 in the tree stage and placement,
a detailed route bounded at 40 passes, the routed repair by flavor swaps). Its detailed route ended clean after
16 passes, and sign-off's routing, LVS and DRC pass; crossings pass. Still failing: setup -36.3 ps on 8
endpoints (bucket paths and split gate enables), hold -6.4 ps at FF on 54 endpoints (ring inputs), 2,834 signal
pins over 75 ps at SS, one clock pin at 45.2 ps at TT, one port register (`u_reorder.match_event`) 51.5 ps from
the mean, static drop 1.0039% on VDD in one row above the west bucket macros (new in this run), `core_clk`
skew 105.5 ps at SS, shift hold -7.0 ps at FF and the clock trunk below M6 on 497 nets. The sign-off items
among them are rows in `signoff/pending` (skew, shift hold and the clock trunk are the project's own scripts);
what is open is listed at the end. The release bars (`signoff run signoff/hje.toml --release`) were run from a
clean checkout of e7255b8 on the same database (`runs/27_run_k14.rst`): SIGNOFF FAIL, 26 passed, with the same
figures, the open groups (slack, clocks, electrical) now failing as the bars require. Run K14, the flow at this commit
(the grid's feed of the row above the bucket banks, `core_clk`'s branches balanced and slow nets' drivers
stepped up on the global routes, a second hold pass on the inputs and the crossing, transition swaps in the
routed repair), reached global route with setup -27.4 ps (TNS -157 ps), hold -5.7 ps at FF and 491 pins over
their transition limit; its detailed route converged more slowly than run K11's (10,471 violations after pass 3
against 1,149) and was stopped with the session, so it has no sign-off (`runs/27_run_k14.rst`). RTL was frozen at
2782c63 and changed three times since (specification, section RTL freeze). The outline is 390.96 x 195.48 um
(core).

![Routed layout of hje, run K11](runs/hje_route_K11.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 and the routed run B are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb (records in `runs/`, the routed run in `runs/12_route_signoff.rst`); runs D and E are `build/flowD` and `build/flowE` at 873e13c (`runs/11_placement_timing.rst`); run F is `build/flowF` at 0e860e6 (`runs/15_run_f.rst`); runs G and H are `build/flowG` at aa85b44 and `build/flowH` at 58be8c0 (`runs/17_run_g.rst`). Sign-off figures are from the sign-off of run K11: a clean checkout of 1cf9058 on run K11's flow folder (`build/flowK`: run K11's detailed route, the routed repair by flavor swaps, fill and GDS; `runs/26_run_k11_route.rst`), named "K11 sign-off" below; "K6 sign-off" is the clean checkout of bda9481 on run K6's folder (`runs/25_run_k6_route.rst`). Release 1.0's figures are from the release run of run J at 15e8073 (`runs/22_run_j_release.rst`); run Jb is the same database with the repair's extraction in a session of its own (after the release). Older sign-off figures are from run Hr (run H's detailed route without the routed repair, configuration of 3929c36, `runs/18_run_h_route.rst`) and run B at efd3e4a, recorded in `runs/signoff.csv`. Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle | fb19d95, `signoff --only bench`, run `workload` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | fb19d95, same run |
| Bench runs | 12 of 12 pass | 12 of 12 (17 of 17 bench items) | 1cf9058, K11 sign-off, sign-off `bench`; d098dd9 (backpressure chains), `signoff --only design,bench,coverage,mutants` and `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 741 of 741 lines, 258 of 258 branches | d098dd9, `signoff --only coverage`; 1cf9058, K11 sign-off, sign-off `coverage` 3 of 3 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 on the first draw (survivor 16); 27 of 30, 20 of 20 on the second (survivors 2, 10, 14; see `runs/mutants.rst`) | d098dd9, `signoff --only mutants` and `--seed 2`; 1cf9058, K11 sign-off `mutants` 2 of 2 |
| Placed instances | about 50,000 | 52,000 cells after synthesis, 95,856 after the tree and its repair (run H, taps and end caps not counted); 101,723 placed in run B's final layout, fillers not counted | 2a937b7 and 58be8c0, run H; efd3e4a, run B |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -14.49 ps with ideal clocks after placement (run H, 1.4%); -2.86 ps (run G) | 58be8c0, run H; aa85b44, run G |
| Setup at SS, `func`, derated | slack not negative | -36.3 ps routed, 8 of 17,921 endpoints, `u_bucket.last_store` to `u_bucket.claimed_word[25]` (K11 sign-off, routed repair by flavor swaps); -34.4 ps (K6 sign-off); -15.8 ps (release run of run J) | 1cf9058, K11 sign-off, sign-off `slack`; bda9481, K6 sign-off |
| Hold, every mode and corner | slack not negative | -6.4 ps at FF in func and shift (54 endpoints, 53 of them `ring_in` inputs), met at SS and TT (K11 sign-off); -12.8 ps at FF (K6 sign-off) | 1cf9058, K11 sign-off, sign-off `slack` |
| Skew per domain | at most 80 ps | `core_clk` 105.5 ps at SS and 69.9 ps at FF, 108.0 and 80.0 ps with the macro pins (lead 1.1 to 44.8 ps at SS); `ctl_clk` 25.5 ps, `ring_clk` 36.0 ps at SS (K11 sign-off); `core_clk` 158.9 ps at SS (K6 sign-off) | 1cf9058, K11 sign-off, `scripts/targets/clock_skew.tcl` |
| Port register skew (sign-off) | at most 50 ps from the mean (250 ps in shift) | fails in func at SS on one port register, `u_reorder.match_event`, 51.5 ps from the mean (K11 sign-off); 56.7 ps (K6 sign-off) | 1cf9058, K11 sign-off, sign-off `clocks` |
| Ring registers from their mean | within 40 ps | 22.0 ps at SS, 15.9 ps at FF (K11 sign-off) | 1cf9058, K11 sign-off, `scripts/targets/clock_skew.tcl` |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -23.3 ps at SS, -25.7 ps at FF (K11 sign-off); -54.2 ps at SS (release run of run J) | 1cf9058, K11 sign-off, `scripts/targets/clock_skew.tcl` |
| Shift hold with `scan_en` free | slack not negative | +11.6 ps at SS, -7.0 ps at FF; shift setup 1,499.9 ps at SS; all 14,441 register clock pins reached by the tester clock (K11 sign-off) | 1cf9058, K11 sign-off, `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 900 and 901, none ending on a synchronizer first stage; sign-off `crossings` passes (K11 sign-off) | 1cf9058, K11 sign-off, `scripts/targets/scan_chains.tcl`, sign-off `crossings` |
| Scan shift simulation | every chain shifts | 16 of 16 chains on the routed netlist (362 s in Icarus) | 1cf9058, K11 sign-off, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 7.87% routed | 1cf9058, K11 sign-off, `scripts/targets/slvt_share.tcl` |
| Hold buffer area | under 10% of cell area | 5.52% routed | 1cf9058, K11 sign-off, `scripts/targets/hold_share.tcl` |
| Utilization | about 50% | 57.2% routed | 1cf9058, K11 sign-off, `scripts/targets/utilization.tcl` |
| Clock trunk below M6 | none | 497 of 2,994 trunk nets with wire below M6 (K11 sign-off); 484 of 2,659 (K6 sign-off) | 1cf9058, K11 sign-off, `scripts/targets/clock_trunk.tcl` |
| Transition | 75 ps signal, 45 ps clock | 2,834 signal pins over at SS, 745 at TT, 489 at FF, worst 221.0 ps on `place67104/A`; clock 45.2 ps at TT on 1 of 14,420 pins (K11 sign-off); 2,860 signal pins and 2 clock pins (K6 sign-off) | 1cf9058, K11 sign-off, sign-off `electrical` and `clocks` |
| Static IR drop per rail | at most 1.0% (block share of 2%) | VDD 1.0039% at `gate_clock_driver_68` (104.6, 46.2 um), in one row above the west bucket macros; VSS passes (K11 sign-off); passed in the K6 sign-off (0.93% at the same row) | 1cf9058, K11 sign-off, sign-off `ir` |
| Routing, DRC, LVS | clean | detailed route clean after 16 of at most 40 passes; sign-off routing, LVS and DRC pass but for the pending rows of run K6's router violations, which nothing fails under any more and which are removed (K11 sign-off); 5 router violations at the bound of 20 passes (K6 sign-off) | 1cf9058, K11 sign-off |

The picture shows run K11's final database (`scripts/picture.tcl` on `build/flowK/6_final.odb` at 1cf9058), on the floorplan of every run since run B: the heap row under the ring corridor, the lane logic below it, the bucket, staging and reorder macros along the south edge, and the key and match pins in the gap between the staging and reorder macros. M6 (blue) carries the lane buses over the heap row. `runs/README.md` holds the table of runs.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow through global placement with its checks, the model and case checks, the four-state reset simulation, the routed repair's checks on bad inputs, the sign-off groups lock, design, bench, coverage and mutants (beside the flow), and the early sign-off check on the placed database |
| `bash tests/run_bench.sh` | The twelve testbench runs in Verilator, with the reference model's own checks |
| `make place` | Synthesis, scan flip-flops, floorplan, pins, power grid and placement, each stage saved in `build/flow` |
| `make trial-route` | A trial global route of the placed design, for the congestion map |
| `make cts` | Scan chain stitching, clock trees with their balance and the moves of registers that arrive far from their gate's mean, then timing repair after the tree |
| `make global-route`, `make detail-route`, `make gds` | Global route, then `core_clk`'s branches balanced again and the drivers of slow nets stepped up on its parasitics (`5_1_route_balance`), then setup and hold repair on them in a session of its own (overflow stops either), detailed route, fill and the final database, and the GDS |
| `make eco` | Extraction of the routed design in a session of its own (`flow/5_3_extract.tcl`, since extraction drops the router's patch shapes), then timing repair on the routed database by threshold voltage swaps only (the three cell flavors share their abstracts, so every wire stays as routed): the clock tree's cells back to LVT, then setup and hold swaps on the failing paths and swaps of the drivers of nets over the transition limit, with checks that only flavors changed and that the wires hold their codes as routed; fill reads its database |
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

- Sign-off: run K11's sign-off at 1cf9058 (`runs/26_run_k11_route.rst`) is the last full one, SIGNOFF FAIL on the static drop on VDD and on run K6's pending rows for routing, LVS and DRC, which nothing fails under any more (removed since). The release bars on the same database from a clean checkout of e7255b8 gave SIGNOFF FAIL, 26 passed, failed ir, slack, clocks and electrical (`runs/27_run_k14.rst`). Release 1.0 (be7a837) stays released, not signed off. Run K14 (the flow at this commit) has not been signed off.
- Setup: -36.3 ps at SS on 8 endpoints: bucket paths into `claimed_word` and `probe_candidate`, whose launch register was clocked 79 ps after its capture register at global route, and split gate enables (-16.8 ps), whose gate copy's clock pin leads its registers by its subtree. The gate branches are balanced on placement parasitics and move apart on the routes (run K11: gate means over 36 ps on placement parasitics, 56 ps at global route, 64 ps routed); the flavor-swap repair has nothing left to swap there. Since run K14 the global route stage balances the branches again on its own parasitics (gate means over 35 ps there, setup -27.4 ps with a TNS of -157 ps against run K11's -23.5 ps and -791 ps at the same point). Branch k5's RTL change of the pipe gate enable moved the miss to the hasher's key gate (-142.1 ps at its global route), so it is not on main.
- Hold after routing: -6.4 ps at FF on 54 endpoints, 53 of them `ring_in` inputs, met at global route (+2.47 ps) with 5 ps of margin; the routed repair swaps flavors only. Run K13 (branch k12) repairs the input port and `ctl_clk` to `core_clk` paths with 15 ps at global route (530 endpoints and 490 more hold buffers at its global route, which on run K12's placement missed hold by 4.3 ps on a `core_clk` path whose capture clock came 90 ps after its launch clock at FF); a 15 ps margin everywhere found 11,545 endpoints and was stopped after two hours. Run K14 has that second pass on main's placement (1,427 and 508 hold buffers) and missed hold at its global route by 5.7 ps at FF on a staging register file write address, after the legalization that follows the repair. Shift hold with `scan_en` free is -7.0 ps at FF, the same ring inputs.
- Signal transitions: 2,834 pins over 75 ps at SS. The slew repair runs on placement parasitics, which miss most of the routed misses; global route parasitics find them, but a repair on them with 30% of margin cost 211 ps of setup on run K6's global route through nested wire buffer pairs (`runs/26_run_k11_route.rst`). Since run K14 the drivers of nets over 55 ps at global route step up one drive strength (pins over 75 ps there 491 against run K11's 1,050), and the routed repair swaps the drivers of nets still over the limit one flavor faster (2,834 to 1,580 pins on run K11's routed database, setup and hold unchanged, `runs/27_run_k14.rst`).
- Static drop: 1.0039% on VDD in the row at y = 46.17 um between x = 100.8 and 109.4 um (0.93% there in run K6's sign-off). The cause was read on run K11's grid: the bucket banks' grid halo cut the core M5 straps exactly at the VDD rail of the first row above each bank, which was then fed only every 27 um. The halo is 1.5 um on top since run K14, and `scripts/reports/rail_feed.tcl` (fails above 12 um between via stacks) fails on run K11's grid and passes on run K14's; the drop has not been measured on run K14.
- Clock skew: `core_clk` 105.5 ps at SS routed, 108.0 ps with the macro pins. The latest registers at run K14's global route (607 to 632 ps against a mean of 554 ps) hang under a leaf split buffer that is fed from a tree net 164 um away, which slows that net's other loads as well (`runs/27_run_k14.rst`); a feed buffer beside the leaf driver is the next change. `u_reorder.match_event`, the only ungated `core_clk` register, sits 175 um from its port behind two wire buffers and fails the port register window by 1.5 ps; run K12 places it beside its port, which with run K12's placement gave 57.0 ps of skew at the registers (68.5 ps with the macro pins) on placement parasitics after the tree, against 85.6 ps for run K11, but setup at global route of -58.19 ps against -23.46 ps (a bucket path with its launch register 141 ps after its capture register).
- Clock transitions: 1 pin at 45.2 ps at TT against 45 ps (`u_hash.key_beat0[143]`).
- Routing of run K14: its detailed route left 63,541, 23,990, 20,674 and 10,471 violations after passes 0 to 3 (run K11: 45,462, 12,124, 10,435 and 1,149) and was stopped with the session in pass 4. The excess stands at the south pins between the staging and reorder macros and at the ring input pins on the west edge, where the second hold pass added about 430 hold buffers; the route has to be run again, alone, before run K14 or run K15 (branch k15) can be signed off.
- Clock trunk: 497 of 2,994 trunk nets have wire below M6, most a single leg of 1.1 to 2.0 um from a pin, outside the script's 1.0 um pin access window. Not passed, so its bad-input run on a routed database is still open.
- The placed design holds about 96,000 cells after the tree against the planned 50,000, of which about 47,000 buffers were inserted by the flow (run H, specification section Buffers added by the flow). A strong buffer after weak drivers, which gave 21,069 buffers instead of 46,264 in a trial on run E's placement, is not in the flow.
