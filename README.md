# Hash join engine (hje)

The hash join engine is one of the eight string-key join engines of a columnar database accelerator. Build and probe keys of up to 256 bytes arrive on a 256-bit AXI4-Stream port, are normalized and hashed, and are stored in a bucket table of eight 256x64 SRAM banks and a key heap of eight 256x256 banks. Four compare lanes fetch candidate records through a bank-to-lane crossbar and compare them with the probe key segment by segment, and a reorder buffer returns the matching row ID pairs in probe order on a 64-bit AXI4-Stream port. Registers sit on AXI4-Lite at half the core clock, and a 544-bit ring segment of the accelerator's fabric passes through the block on its own clock. The block is hardened flat on ASAP7 with 21 SRAM macros, for 1.0 GHz at SS (0.63 V, 100 C) under a ten-year reliability grade.

**Status: released as 1.0, not signed off.** Release 1.0 is be7a837 (its run: `runs/22_run_j_release.rst`).
The RTL was changed a fourth time after the freeze at 8f05def, to mend three faults of the register commands
that tests of the bench found (specification, section RTL freeze), and run L is its layout
(`runs/28_run_l.rst`): the flow of 752879e from an empty folder, in which hold repair may use `HB4xp67`, with a
detailed route clean after 9 passes (1:56 for the stage against run K11's 3:06), the routed repair by flavor
swaps, fill and GDS. Its views are committed (dbe0818). The sign-off command ran on run L's folder from the
working checkout at dbe0818 with every group but the function groups (run at edfc943 on the same RTL, all
passing), `rebuilt` and `record`: SIGNOFF FAIL, 18 passed; failed slack (setup -66.5 ps), clocks (3 register clock pins at TT) and goals (an artifact of `--only`: the bench figures come from the function groups); open electrical (583 pins at SS); ir, hold and the port register window pass, and ir and clocks also failed on pending rows under which nothing failed any more, which are removed. `rebuilt` passed in a run of its own on the committed views. The full sign-off with `--record` then ran from a clean clone of 0ff6c83, its `build/` empty apart from run L's
flow folder and built views copied in (`signoff run signoff/hje.toml -D flow=build/flowL -j 10 --record`): SIGNOFF OPEN (26 passed; open slack, clocks and electrical, every failure on the pending list) in 3,659 s,
and `runs/signoff.csv` holds its figures. The last full sign-off of the RTL before 8f05def is run K11's at
1cf9058 (`runs/26_run_k11_route.rst`): SIGNOFF FAIL in 8,947 s, with the static drop on VDD (1.0039%) new
there. RTL was frozen at 2782c63 and changed four times since (specification, section RTL freeze). The outline
is 390.96 x 195.48 um (core).

![Routed layout of hje, run L](runs/hje_route_L.png)

## Targets and measured results

Figures come from the runs named, at the commit named. Runs 07 to 10 and the routed run B are the flow in `build/flowB` on the RTL of 2782c63 with the pins of e7ae7eb (records in `runs/`, the routed run in `runs/12_route_signoff.rst`); runs D and E are `build/flowD` and `build/flowE` at 873e13c (`runs/11_placement_timing.rst`); run F is `build/flowF` at 0e860e6 (`runs/15_run_f.rst`); runs G and H are `build/flowG` at aa85b44 and `build/flowH` at 58be8c0 (`runs/17_run_g.rst`). Run L is `build/flowL`, the RTL of 8f05def with the flow of 752879e (`runs/28_run_l.rst`); "L sign-off" is the sign-off command run on its folder from the working checkout at dbe0818 with every group but the function groups, `rebuilt` and `record` (`signoff run signoff/hje.toml -D flow=build/flowL --only ...`), and "run L, routed" names the project's target scripts on its final database. Earlier sign-off figures are from the sign-off of run K11, on the RTL before 8f05def: a clean checkout of 1cf9058 on run K11's flow folder (`build/flowK`: run K11's detailed route, the routed repair by flavor swaps, fill and GDS; `runs/26_run_k11_route.rst`), named "K11 sign-off" below; "K6 sign-off" is the clean checkout of bda9481 on run K6's folder (`runs/25_run_k6_route.rst`). Release 1.0's figures are from the release run of run J at 15e8073 (`runs/22_run_j_release.rst`); run Jb is the same database with the repair's extraction in a session of its own (after the release). Older sign-off figures are from run Hr (run H's detailed route without the routed repair, configuration of 3929c36, `runs/18_run_h_route.rst`) and run B at efd3e4a, recorded in `runs/signoff.csv`. Timing before detailed routing uses placement or global-route parasitics, so it is not a sign-off figure. The macros' timing views are typical only, so every figure that rests on them is an estimate.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Probe throughput, keys up to 32 bytes | at least min(1.0, 0.225 x LANES) = 0.9 probes per cycle | 1.0 probes per cycle (run `workload`); 0.9659 when every probe has two candidates and gives one match word (run `same_bucket`, which fails below the limit) | dbe62aa, `signoff --only lock,design,bench,coverage,mutants` |
| Probe-to-match latency, no contention | at most 20 core cycles | 19 cycles (8-beat probe) | dbe62aa, same run |
| Bench runs | 12 of 12 pass | 12 of 12 (17 of 17 bench items), with the merged command, held B response, core reset sweep and two-candidate rate checks | dbe62aa, `signoff --only lock,design,bench,coverage,mutants` and `tests/run_bench.sh` |
| Coverage | 90% of lines and branches | 770 of 770 lines, 277 of 279 branches (the two left are the hold branches of the event counters and the sticky overflow, whose gates now open only for an event, a clear start or the reset, so only the scan test enable reaches them) | dbe62aa, same run |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 on the first draw (survivor 16, as before); on the RTL before 8f05def, 27 of 30, 20 of 20 on the second draw (survivors 2, 10, 14; see `runs/mutants.rst`) | dbe62aa, same run; d098dd9, `--seed 2` |
| Placed instances | about 50,000 | 98,372 standard cells in run L's routed design (its routed repair's count, taps, end caps and fillers not counted); 52,000 cells after synthesis, 95,856 after the tree and its repair (run H) | 752879e, run L; 2a937b7 and 58be8c0, run H |
| Setup at SS, `func`, derated, placed | within about 5% of the period | -14.49 ps with ideal clocks after placement (run H, 1.4%); -2.86 ps (run G) | 58be8c0, run H; aa85b44, run G |
| Setup at SS, `func`, derated | slack not negative | -66.5 ps routed, 32 of 17,934 endpoints, -0.88 ns in all, 31 of them clock gate enables (worst `g_lane[1].u_lane.g_slot[1].valid` to `g_lane[3].u_lane.g_slot[0].u_data_gate.u_icg/ENA`; L sign-off); -36.3 ps on 8 endpoints (K11 sign-off); -15.8 ps (release run of run J) | dbe0818, L sign-off, sign-off `slack`; 1cf9058, K11 sign-off |
| Hold, every mode and corner | slack not negative | met: +0.07 ps at FF in func and shift (`g_lane[0].u_lane.expected[45]`), +5.8 ps at TT, +11.9 ps at SS (L sign-off); -6.4 ps at FF on 54 endpoints, 53 of them `ring_in` inputs (K11 sign-off) | dbe0818, L sign-off, sign-off `slack` |
| Skew per domain | at most 80 ps | `core_clk` 70.1 ps at SS and 50.7 ps at FF, 80.2 and 55.6 ps with the macro pins; `ctl_clk` 45.2 ps, `ring_clk` 29.5 ps at SS (run L, routed); `core_clk` 105.5 ps at SS, 108.0 ps with the macro pins (K11 sign-off) | dbe0818, run L, `scripts/targets/clock_skew.tcl`; 1cf9058, K11 sign-off |
| Port register skew (sign-off) | at most 50 ps from the mean (250 ps in shift) | passes in func and shift (L sign-off); 51.5 ps on `u_reorder.match_event` (K11 sign-off) | dbe0818, L sign-off, sign-off `clocks` |
| Ring registers from their mean | within 40 ps | 17.6 ps at SS, 13.3 ps at FF (run L, routed); 22.0 ps at SS (K11 sign-off) | dbe0818, run L, `scripts/targets/clock_skew.tcl` |
| `ctl_clk` insertion against `core_clk` | within 30 ps | -42.2 ps at SS, -43.3 ps at FF (run L, routed); -23.3 ps at SS (K11 sign-off) | dbe0818, run L, `scripts/targets/clock_skew.tcl` |
| Shift hold with `scan_en` free | slack not negative | +11.9 ps at SS, +0.1 ps at FF; shift setup 1,476.2 ps at SS; all 14,444 register clock pins reached by the tester clock (run L, routed); -7.0 ps at FF (K11 sign-off) | dbe0818, run L, `scripts/targets/shift_timing.tcl` |
| Scan chains | 16, counts within 10% | 16 chains of 901 and 902, none ending on a synchronizer first stage (run L, routed); sign-off `crossings` passes (L sign-off) | dbe0818, run L, `scripts/targets/scan_chains.tcl`; L sign-off `crossings` |
| Scan shift simulation | every chain shifts | 16 of 16 chains on run L's routed netlist (287 s in Icarus) | dbe0818, run L, `tests/scan_shift/run.sh` |
| SLVT share of cells | at most 28% | 9.37% routed (run L); 7.87% (K11 sign-off) | dbe0818, run L, `scripts/targets/slvt_share.tcl` |
| Hold buffer area | under 10% of cell area | 3.99% routed (run L, `HB4xp67` hold buffers); 5.52% (K11 sign-off) | dbe0818, run L, `scripts/targets/hold_share.tcl` |
| Utilization | about 50% | 57.1% routed (run L); 57.2% (K11 sign-off) | dbe0818, run L, `scripts/targets/utilization.tcl` |
| Clock trunk below M6 | none | 567 of 3,096 trunk nets with wire below M6 (run L, routed); 497 of 2,994 (K11 sign-off) | dbe0818, run L, `scripts/targets/clock_trunk.tcl` |
| Transition | 75 ps signal, 45 ps clock | 583 signal pins over at SS, 289 at TT, 268 at FF, worst 149.9 ps on `place65354/A`; register clock pins 88.8 ps at TT on 3 of 14,423 (L sign-off); every clock net pin: 258 of 25,152 over 45 ps at SS (worst 111.6 ps on the `ring_clk` leaf feed), 137 at TT, 96 at FF (run L, routed); 2,834 signal pins at SS and 1 clock pin at 45.2 ps at TT (K11 sign-off) | dbe0818, L sign-off, sign-off `electrical` and `clocks`; dbe0818, run L, `scripts/targets/clock_transition.tcl` |
| Static IR drop per rail | at most 1.0% (block share of 2%) | VDD 0.68% (4.77 mV), VSS 0.81% (5.70 mV) (L sign-off, with the bucket grid's halo of 1.5 um on top); VDD 1.0039% in one row above the west bucket macros (K11 sign-off) | dbe0818, L sign-off, sign-off `ir` |
| Routing, DRC, LVS | clean | detailed route clean after 9 of at most 40 passes; sign-off routing, DRC and LVS pass (L sign-off); clean after 16 passes (K11 sign-off) | dbe0818, L sign-off |

The picture shows run L's final database (`scripts/picture.tcl` on `build/flowL/6_final.odb` at dbe0818), on the floorplan of every run since run B: the heap row under the ring corridor, the lane logic below it, the bucket, staging and reorder macros along the south edge, and the key and match pins in the gap between the staging and reorder macros. M6 (blue) carries the lane buses over the heap row. `runs/README.md` holds the table of runs.

## Using the repository

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow through global placement with its checks, the model and case checks with the bench runs `workload` and `same_bucket` at three lanes, the four-state reset simulation, the routed repair's checks on bad inputs, the sign-off groups lock, design, bench, coverage and mutants (beside the flow), and the early sign-off check on the placed database |
| `bash tests/run_bench.sh` | The twelve testbench runs in Verilator with four lanes, then `workload` and `same_bucket` with three, with the reference model's own checks |
| `make place` | Synthesis, scan flip-flops, floorplan, pins, power grid and placement, each stage saved in `build/flow` |
| `make trial-route` | A trial global route of the placed design, for the congestion map |
| `make cts` | Scan chain stitching, clock trees with their balance and the moves of registers that arrive far from their gate's mean, then timing repair after the tree |
| `make global-route`, `make detail-route`, `make gds` | Global route, then the drivers of slow clock nets stepped up, `core_clk`'s branches and `ctl_clk`'s tree balanced again to the `core_clk` register mean, and the drivers of slow signal nets stepped up, all on its parasitics (`5_1_route_balance`), then setup and hold repair on them in a session of its own (overflow stops either), detailed route, fill and the final database, and the GDS |
| `make eco` | Extraction of the routed design in a session of its own (`flow/5_3_extract.tcl`, since extraction drops the router's patch shapes), then timing repair on the routed database by threshold voltage swaps only (the three cell flavors share their abstracts, so every wire stays as routed): the clock tree's cells back to LVT, then setup swaps on the failing paths, the clock gates whose enable still misses one flavor faster, hold swaps, and swaps of the drivers of nets over the transition limit, with checks that only flavors changed and that the wires hold their codes as routed; fill reads its database |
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

- Sign-off: run L (the layout of the RTL of 8f05def) has the L sign-off at dbe0818 on every layout group (SIGNOFF FAIL: setup, the clock pins at TT, and the open transitions; hold, static drop, DRC, LVS and routing pass), and the full run with `--record` from a clean clone of 0ff6c83 gave SIGNOFF OPEN (26 passed; open slack, clocks and electrical, every failure on the pending list) (`runs/28_run_l.rst`). Run K11's sign-off at 1cf9058 is the last full one, on the RTL before 8f05def. Release 1.0 (be7a837) stays released, not signed off.
- Setup: -66.5 ps at SS on 32 endpoints (L sign-off), 31 of them clock gate enables: the lane slot data gates and their split copies, the lane pipe gates, the hasher's key and held gates, the bucket lookup gate and two event counter gates. A gate's clock pin leads its registers by the gate's own subtree, so an enable path has that much less than a cycle; the routed repair has no flavor left to swap there. Run L's hold repairs put three hold buffers on the paths from `m_match_tready` into 107 output and skid registers (-90.65 ps and a TNS of -6.78 ns at global route), which the routed repair mended by swaps; the variant with `BUFx2` for functional hold (run L's record) kept those paths at -16.6 ps but crowded the two pin squares as run K14 did. The worst path was -89.7 ps already after the tree's repair, so the enable paths need a change of the tree or of the RTL, not of the hold buffers.
- Signal transitions: 583 pins over 75 ps at SS, 289 at TT and 268 at FF (L sign-off), worst 149.9 ps on `place65354/A`, against run K11's 2,834 at SS. The routed repair swapped 570 of the 662 drivers of the 1,118 pins over the limit on run L's extraction.
- Clock transitions: the project's `clock_transition` script holds every pin of every clock net to 45 ps. On run L, routed: 258 pins over at SS on 72 nets (worst 111.6 ps), 137 at TT and 96 at FF (105.1 ps), 29, 3 and 3 of them register or macro clock pins; listed in `signoff/pending`. The worst nets are `ring_clk`'s leaf feed (one `BUFx12` driving 16 leaf buffers about 85 um away) and a lane beat gate's net that feeds a far leaf split buffer (runs K14 and K15 in `runs/27_run_k14.rst`). Sign-off's `clocks` check, on register clock pins at TT, fails on 3 of 14,423 pins at up to 88.8 ps (`u_normalize.beat_data[162]`).
- Clock skew: `core_clk` 70.1 ps at SS at the registers, 80.2 ps with the macro pins (target 80 ps); `ctl_clk`'s insertion is 42.2 ps under `core_clk`'s at SS and 43.3 ps at FF (target within 30 ps). The global route stage balances `core_clk`'s gate branches again on its own parasitics, but does not bring `ctl_clk`'s tree back to their mean (`flow/clock_rebalance.tcl` handles `core_clk` only). The integration notes give the skew between the two clock pins that the sign-off slack allows (`ctl_clk` from 0.2 ps early to 48.7 ps late). The port register window (50 ps from the mean) passes in the L sign-off.
- Hand-off views: the FF model's clock to output on 19 `ring_out` ports is 4.03 to 4.35% later than the block's timing, against the comparison's 4%, so `make views` fails (the models are committed as built, dbe0818).
- Coverage: two branches of `rtl/hje_control.sv` (the hold branches of the event counters and the sticky overflow) are reached only with the scan test enable, since their gates open only for an event, a clear start or the reset.
- Clock trunk: 567 of 3,096 trunk nets have wire below M6 on run L, many of them a single leg of 1 to 2 um from a pin, outside the script's 1.0 um pin access window.
- Branch k15 (run K15, a feed buffer for far leaf split buffers, `runs/27_run_k14.rst`) was never landed and is not in the repository; its change has to be written again.
- The placed design holds about 98,000 cells after routing against the planned 50,000, most of the difference being buffers that the flow inserted (specification section Buffers added by the flow).
