# Runs

Each row is one run of the flow on the full design at the commit named. Timing is setup in the `func` mode at SS with the long-life grade's derates and ideal clocks (no tree yet), estimated from placement. "Hold", "Overflow" and "DRC" stay empty until a run reaches the clock tree, global route and detailed route. From place-B on, timing after the tree uses propagated clocks.

| Run | Commit | Stage reached | WNS (ps) | TNS (ns) | Hold (ps) | Overflow | DRC | Cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| synth-1 | 9203e72 | synthesis | | | | | | 7,446 (49,067 cells) | |
| place-1 | 9203e72 | global placement | -271 | -101.0 | | | | 41,005 design area, 54% | [bucket-timing](bucket-timing.rst) |
| place-2 | 3b27939 | detailed placement | -111 | -0.85 | | | | 41,311 design area, 54% | [bucket-timing](bucket-timing.rst) |
| place-B | 2782c63 | detailed placement | -91 | -0.58 | | 883 (trial route, 0.25 adjustment); 35 with 0.12 on M2, M4, M6 | | 41,617 design area, 54% | [clock tree](07_clock_tree.rst) |
| cts-B | 2782c63 | clock tree and repair | -77 | -0.83 | -119 (FF, scan links) | | | 43,262 design area, 57% | [clock tree](07_clock_tree.rst), [repair](08_cts_repair.rst) |
| grt-B | 2782c63 | global route (flow at 3a19093) | -208 | -23.4 | -153 (FF) | 0 (0.05 on M6 and M7) | | | [global route](10_global_route_layers.rst) |
| route-B | 2782c63 (flow at efd3e4a) | detailed route, fill, GDS, full sign-off | -353 (sign-off, SS) | -40.8 | -197 (SS), -142 (FF) | 0 | 0 router violations; DRC and LVS pass | 13,649 um2 of cells, 56.6% | [route and sign-off](12_route_signoff.rst) |
| place-C | 873e13c (bucket part) | detailed placement | -68 | -0.23 | | | | 41,238 design area, 54% | [placement timing](11_placement_timing.rst) |
| place-D | 873e13c | detailed placement, wide gates split | -48 | -0.14 | | | | 41,708 design area, 55% | [placement timing](11_placement_timing.rst) |
| cts-D | 873e13c | clock tree and repair | -99 | -3.16 | -56 (FF) | | | 43,332 design area, 57% | [placement timing](11_placement_timing.rst) |
| grt-D | 873e13c | global route | -125 | -12.5 | -81 (FF) | 0 | | | [placement timing](11_placement_timing.rst) |
| cts-E | 873e13c (flow at 5e5b39c, run D's placement) | clock tree and repair, chains one gate at a time | -118 | -0.27 | -0.2 (FF) | | | 42,763 design area, 56% (92,442 cells) | [placement timing](11_placement_timing.rst) |
| place-F | fb19d95 | detailed placement, ring stages at the corridor's ends | -3.2 | -0.0044 | | | | 41,718 design area, 55% (83,778 cells) | [run F](15_run_f.rst) |
| cts-F | fb19d95 (flow at 0e860e6) | clock tree, repair and clock outliers | -243 | -8.25 | -106.5 (FF) | | | 43,638 design area, 57% (104,184 cells) | [run F](15_run_f.rst) |
| grt-F | fb19d95 (flow at 0e860e6) | global route | -246 | -40.4 | -92.3 (FF) | 1,319 cells, 9,170 (ring stage 1 at the west end) | | | [run F](15_run_f.rst) |
| cts-G | 2a937b7 (flow at aa85b44) | clock tree and repair | -104.3 | -4.30 | -6.5 (FF) | | | 43,373 design area, 57% (99,566 cells) | [runs G and H](17_run_g.rst) |
| grt-G | 2a937b7 (flow at aa85b44) | global route, no repair | -249.3 | -14.3 | -86.4 (FF) | 38 gcells at the west edge | | | [runs G and H](17_run_g.rst) |
| place-H | 2a937b7 (flow at 58be8c0) | detailed placement | -14.5 | -0.14 | | | | 41,537 design area, 54% | [runs G and H](17_run_g.rst) |
| cts-H | 2a937b7 (flow at 58be8c0) | clock tree and repair | -21.8 | -0.12 | -2.0 (FF) | | | 43,117 design area, 56% (95,856 cells) | [runs G and H](17_run_g.rst) |
| grt-H | 2a937b7 (flow at 58be8c0) | global route and its repair | -14.0 | -0.11 | -0.7 (FF) | none | | 43,134 design area, 56% | [runs G and H](17_run_g.rst) |
| route-H | 2a937b7 (flow at 58be8c0, route script of 0482087) | detailed route; the routed repair stage did not finish (RSZ-0074 with the slew rounds, then out of memory in its ECO route) | -61.9 (extracted, before repair) | -1.00 | -21.9 | none | 0 router violations (3:05, 39.6 GB peak) | | [run H routed](18_run_h_route.rst), [route passes](19_route_passes.rst) |
| route-Hr | as route-H (fill and GDS of 3929c36) | run H's detailed route without the routed repair, filled, GDS, full sign-off | -753 (sign-off, SS, func, scan link into SI) | | -15.7 (SS), -21.9 (FF); -233 (shift, ring outputs) | none | 0 router violations; DRC and LVS pass | 56.4% | [run H routed](18_run_h_route.rst) |
| route-J | 7f93311 | detailed route; the routed repair, fill, GDS and sign-off not yet run | -68.6 (global route, before detailed route) | -0.83 | -1.2 (global route) | none | 0 router violations (2:59, 39.1 GB peak) | | [constraints and repair](20_constraints_and_repair.rst) |
| eco-J | 7f93311 (routed repair of 0c8dd44) | routed repair on route-J, whole design rerouted, fill; not taken to sign-off | -83.8 (extracted, before repair); -11.5 (estimate before routing); -175.3 (extracted, after the reroute) | -17.96 | -29.8 (FF, after the reroute) | 38 cells in the repair's global route | 0 router violations (2:55 on 8 threads) | 43,494 design area, 57% | [run J](21_run_j.rst) |
| eco-J2 | 7f93311 (routed repair of 97f7c05) | routed repair by flavor swaps on route-J (no reroute), fill, GDS, views, release sign-off | -83.8 before, -15.77 after (extracted) | -0.05 | -18.82 (220 endpoints, flow's extraction) | none | wires of route-J, unchanged | | [run J release](22_run_j_release.rst) |
| grt-K | 7f15f98 (branch k) | global route; not routed in detail | -30.09 (global route) | -0.21 | -0.92 | none | | 43,149 design area, 56% | [run K](23_run_k.rst) |
| grt-K2 | 49c1b4a (branch k) | global route; tree built with R and SL held back, taken back | -34.85 (global route) | -0.17 | -0.56 | none | | | [run K](23_run_k.rst) |
| grt-K3 | 776c4e6 (branch k, merged after release 1.0) | global route; synchronizer first stages linked to their second stages | -26.42 (global route) | -0.06 | -0.40 | none | | | [run K](23_run_k.rst) |
| grt-K4m | c10d138 (run K3's stages to the tree's repair) | global route with slew repair before it (`test_mode` lifted), setup repair without buffer removal, hold margin 5 ps, and slow clock leaves mended after timing repair; not routed | -114.87 (global route) | -3.48 | -91.00 | none | | 43,537 design area, 57% | [runs K4 to K6](24_run_k4.rst) |
| grt-K4 | 01e3425 (run K3's stages to the tree's repair) | as grt-K4m without the clock leaf step; not routed | -29.88 (global route) | -0.42 | +3.29 | none | | 43,535 design area, 57% | [runs K4 to K6](24_run_k4.rst) |
| grt-K5 | 6355493 (branch k5) | pipe gate enable from registers (RTL), last outlier round in the tree stage, global route as grt-K4; not routed | -142.12 (global route, hasher key gate enable) | -1.64 | -5.77 | none | | 43,410 design area, 57% | [runs K4 to K6](24_run_k4.rst) |
| grt-K6 | 544c2dd (tree stage of branch k6 at 3f982be, global route stage of 01e3425) | leaf drivers moved to their registers in the tree stage, global route as grt-K4; the database for the next detailed route | -32.64 (global route) | -0.42 | +2.75 | none | | 43,471 design area, 57% | [runs K4 to K6](24_run_k4.rst) |
| grt-K7 | 0db38f4 (run K3's stages to the tree's repair) | grt-K4 with a second slew repair on global route parasitics; stopped after 20 minutes in that repair | | | | | | | [runs K4 to K6](24_run_k4.rst) |
| route-K6 | 18cd02d (views at bda9481) | detailed route, routed repair by flavor swaps, fill, GDS, views, full sign-off from a clean checkout | -34.4 (sign-off, SS, func, 8 endpoints) | -0.11 | -12.8 (FF, 90 endpoints), -3.1 (TT) | none | 5 router violations left at the pass bound of 20 (3:17, 39.95 GB peak), all beside the ring input pins | 43,471 design area, 57% | [run K6 routed](25_run_k6_route.rst) |
| grt-K9 | 17bce28 (branch k9) | run K6 with lockup latches left out of the outlier rounds, a last round reaching 250 um and idle clock buffers removed; not routed | -33.22 (global route) | -0.22 | +3.94 | none | | 43,470 design area, 57% | [run K6 routed](25_run_k6_route.rst) |
| grt-K10 | 7233d2f (branch k10) | run K9 with the macros 20 ps ahead instead of 50 ps; not routed | -42.11 (global route) | -0.49 | +0.40 | none | | 43,653 design area, 57% | [run K6 routed](25_run_k6_route.rst) |
| grt-K11 | de5a2f7 (branch k11, merged into main at 50e346d) | run K10 with clock gates of 81 registers or fewer split at groups more than 20 um apart; the database for the next detailed route | -23.46 (global route) | -0.79 | +2.47 | none | | 43,702 design area, 57% | [run K6 routed](25_run_k6_route.rst) |
| route-K11 | 597d840 (views at 1cf9058) | detailed route, routed repair by flavor swaps, fill, GDS, views, full sign-off from a clean checkout | -36.3 (sign-off, SS, func, 8 endpoints) | -0.08 | -6.4 (FF, 54 endpoints) | none | none: clean after 16 of at most 40 passes (3:06, 39.7 GB peak) | 43,702 design area, 57% | [run K11 routed](26_run_k11_route.rst) |
| grt-K12 | 1686dcb (branch k12) | run K11 with `u_reorder.match_event` placed beside its port and hold repaired with 15 ps everywhere; global route stopped in its hold repair after two hours (11,545 endpoints) | -43.24 (global route, after setup repair) | | | none | | | [run K11 routed](26_run_k11_route.rst) |
| grt-K13 | 7ec3a81 (branch k12) | run K12's tree, hold repaired with 5 ps everywhere and 15 ps on the input port and `ctl_clk` to `core_clk` paths; not routed | -58.19 (global route) | -2.72 | -4.29 | none | | 43,856 design area, 57% | [run K11 routed](26_run_k11_route.rst) |
| release-K11 | e7255b8 (clean checkout) | release bars (`--release`) on run K11's database: SIGNOFF FAIL, 26 passed, failed ir, slack, clocks, electrical | -36.3 (SS, extracted) | -0.08 | -6.4 (FF) | | clean | 14,089 | [run K14](27_run_k14.rst) |
| grt-K14 | e609c8f (branch k14) | global route: bucket grid halo 1.5 um on top, branch balance and driver sizing on global route parasitics, second hold pass on inputs and the crossing | -27.38 (global route) | -0.16 | -5.73 | none | | 43,814 design area, 57% | [run K14](27_run_k14.rst) |
| route-K14 | e609c8f (branch k14, now main) | detailed route stopped with the session in pass 4: 63,541, 23,990, 20,674 and 10,471 violations after passes 0 to 3 | | | | | 10,471 after pass 3 | | [run K14](27_run_k14.rst) |
| grt-K15 | 0e4f81a (branch k15) | run K14 with far leaf split buffers fed by a buffer of their own; not routed | -27.44 (global route) | -0.40 | +1.76 | none | | 43,829 design area, 57% | [run K14](27_run_k14.rst) |
| grt-L | 8f05def (flow 752879e) | global route, from an empty folder: hold repair with `HB4xp67` in the tree repair and at global route | -90.65 (global route) | -6.78 | +2.93 | none | | 43,669 design area, 57% | [run L](28_run_l.rst) |
| grt-M | 8f05def (run L's tree, tree repair and global route variants outside the flow) | global route: functional hold with `BUFx2`, scan links and ring inputs with `HB4xp67`; not routed | -83.67 (global route) | -1.49 | +3.05 | none | | 43,955 design area, 58% | [run L](28_run_l.rst) |
| route-L | 8f05def (flow 752879e, views dbe0818) | detailed route, routed repair, fill, GDS, views; sign-off command on every layout group (L sign-off), then the full run with `--record` from a clean clone of 0ff6c83: SIGNOFF OPEN, 26 passed | -66.5 (sign-off, SS) | -0.88 | +0.07 (FF) | none | 0 router violations after 9 passes (1:48:11, 39.5 GB peak) | 57.1% | [run L](28_run_l.rst) |
| grt-N | dbe62aa (flow 642b03a) | global route, from an empty folder: lane result queue of four places, clock drivers stepped up and `ctl_clk` rebalanced at the route balance stage | -52.84 (global route) | -3.35 | +1.03 | none | | 44,081 design area, 58% | [run N](29_run_n.rst) |
| route-N | dbe62aa (flow 642b03a, routed repair 5c1218d, views 9f65401) | detailed route, routed repair with clock gate swaps, fill, GDS, views; full sign-off with `--record` from a clean clone of e4a8c2e, stopped by the session's end before its verdict (20 groups passed, slack and electrical open) | -59.9 (sign-off, SS) | -1.06 | +0.09 (FF) | none | 0 router violations after 33 passes (1:58:57, 39.5 GB peak) | 57.7% | [run N](29_run_n.rst) |
| grt-O | a325209 (flow 642b03a) | global route, from an empty folder: lane result queue judged one cycle later | -33.14 (global route) | -0.82 | -2.89 | none | | 43,958 design area, 58% | [run O](30_run_o.rst) |
| route-O | a325209 (flow 642b03a) | detailed route stopped at 40 passes with one M6 short, routed repair, fill, GDS; sign-off `slack` and `electrical` groups only | -5.97 (sign-off, SS) | -0.006 | -6.83 (FF) | none | 1 router violation (M6 short) after 40 passes (3:44:57) | 57.5% utilization | [run O](30_run_o.rst) |
| route-O again | a325209 (flow of 706d51f, then f384a77 from the extraction on) | run O made again from an empty folder: the same figures at every stage and the same short; a route repair stage (efed1e1) stopped in the router with DRT-1231; sign-off `placement`, `slack` and `exceptions` with `--record` | -5.97 (routed repair's timing, SS) | -0.006 | -6.83 (FF) | none | 1 router violation (M6 short) after 40 passes (3:30:50) | | [run O again](31_run_o_short.rst) |
| route-O ECO | a325209 (flow of f295dd3) | run O's route made again with the wire ECO stage after it, which moves `net81823` off the M6 short; routed repair, fill, GDS, views; `make signoff` (O ECO sign-off): 23 groups passed, `routing` and `lvs` clean but for their outdated pending rows, then `--only slack,rebuilt` and `--only constrained` with `--record`, then `make signoff` at 05cd901: SIGNOFF OPEN, 27 passed, open on slack, clocks and electrical | -5.97 (sign-off, SS) | -0.006 | -6.83 (FF) | none | 1 router violation (M6 short) after 40 passes; 0 shorts and 0 rule violations in sign-off after the ECO | 57.5% utilization | [run O again](31_run_o_short.rst) |

The design area that placement reports counts the macros and the standard cells together. Cell counts exclude the macros.

`runs.csv` is the flow's own log of its runs, with a record for each (`01_synthesis.rst` onwards), kept as the flow scripts were developed. The table above names the runs that the RTL changes were judged on. `mutants.rst` records the mutant runs and the bench changes that answered their survivors.

Runs place-1 and place-2 used the flow scripts as they stood before their first commit, which followed both runs. The commit named is that of the RTL.
