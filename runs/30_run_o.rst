Run O: the lane result queue judged one cycle later
====================================================

Run O is the layout of the RTL of a325209, in which each lane's result queue judges a last segment's compare
one cycle after it, from registers, so that the segment compare no longer reaches the queue's counters and
space flag (specification, section RTL freeze). Synthesis gives 53,788 cells with 15,041 flip-flops (run N:
53,885 and 15,029; the 12 new flip-flops are three judge registers in each lane). The flow is run N's, the
flow files of 642b03a with the comment of 8439175, so the keys of every stage match the flow files of HEAD.
Every stage ran from synthesis on an empty folder, ``build/flowO``, on 8 threads (``FLOW_DIR=build/flowO make
layout``).

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Setup at SS, worst / TNS
     - Run N
     - Run O
   * - Detailed placement (ideal clocks)
     - -49.20 / -817.84 ps
     - -56.90 / -1,169.23 ps
   * - After the tree's repair
     - -78.09 / -587.09 ps
     - -22.16 / -54.47 ps
   * - Global route, after the repairs
     - -52.84 / -3,354.29 ps
     - -33.14 / -823.65 ps
   * - Hold, global route (flow's corner set)
     - +1.03 ps
     - -2.89 ps
   * - Pins over 75 ps at global route
     - 672
     - 747
   * - Design area at global route
     - 44,069 um2, 58%
     - 43,958 um2, 58%

Stage times: synthesis 89 s, global placement 527 s, detailed placement 82 s, clock tree 389 s, its repair
768 s, route balance 792 s, global route 329 s.

At detailed placement the worst path runs from ``u_control.phase`` to the event counter ``probe_count`` across
the die (-56.9 ps). After the tree's repair the worst is a heap bank's read data into the crossbar (-22.2 ps,
on the macros' typical timing views). At global route the worst paths are key inputs into the ingress skid
registers, ``s_key_tuser[3]`` to ``u_ingress.skid_user[3]`` at -33.1 ps, where the hold repair put three
``HB4xp67`` buffers (406 ps at SS) on an input whose window at SS and FF leaves no room for them, and whose hold
is -2.9 ps at the same time.

The queue's registers at global route
-------------------------------------

``scripts/reports/queue_slack.tcl`` on each run's ``5_1_global_route.odb`` (global-route parasitics, the flow's
slow corner and SDC, propagated clocks) gives the worst setup slack into each group of registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Run N (RTL dbe62aa)
     - Run O (RTL a325209)
   * - ``waiting_tail``
     - -31.2 ps
     - +463.1 ps
   * - ``waiting_count``
     - -30.3 ps
     - +165.8 ps
   * - ``claim_count``
     - -28.6 ps
     - +123.2 ps
   * - ``result_space``
     - -17.6 ps
     - +95.1 ps
   * - ``judge_valid``, ``judge_queued``, ``judge_keep``
     - absent
     - +82.6 ps
   * - ``u_bucket.heap_used``
     - -16.4 ps
     - -3.7 ps
   * - ``u_bucket.probe_candidate``
     - -43.9 ps
     - +4.7 ps
   * - Design, worst / TNS / endpoints that miss
     - -74.15 ps / -5,683 ps / 294
     - -30.01 ps / -741 ps / 75

These are global-route figures, not sign-off figures. The script's worst slack for each run differs from the
stage log's (-74.15 against -52.84 ps for run N, -30.01 against -33.14 ps for run O); why was not looked into,
so only the two runs on the same script are compared here. On it the queue's registers hold at least 82 ps in
run O, where run N's missed by up to 31 ps.

Detailed route
--------------

``make detail-route`` on 8 threads (stage 13,846 s, router 3:44:57, peak 39.3 GB). The first passes left fewer
violations than run N's (46,919, 11,046 and 8,988 after the first three, against 50,942, 13,148 and 11,372),
but from the seventh pass to the twelfth each pass took 8 to 20 minutes on one thread, on two clusters: M6
shorts and spacings over staging macro 3 (x 178 to 187 um, y 13 to 21 um, among ``beat_data``
and buffer nets), and M2 to M4 shorts beside heap banks 5 and 6 (x 212 to 235 um, y 75 to 82 um), which
cleared by the fourteenth pass. The counts after each pass were::

  46919 11046 8988 652 168 80 68 61 48 48 33 30 29 29 18 18 17 17 11 11
  11 7 7 6 6 6 6 5 5 2 2 1 1 1 1 1 1 1 1 1

The router stopped at its limit of 40 passes with one violation left, an M6 short between ``beat_data[124]``
and ``net81823`` at (180.95, 18.56) to (181.61, 18.59) um, over staging macro 3 (x 178.69 to 187.05 um).
Run N's route on the same floorplan ended clean after 33 passes. A count of the cells in the 30 x 30 um square at the pin
gap (x 170 to 200 um, y 0 to 30 um) on the two global-route databases gives 234 hold buffers and 2,038 other
cells on run O against 238 and 1,975 on run N (``scripts/reports/cell_box.tcl``), so the hold buffers there are
not what changed; what makes that corner harder on run O was not found.

Routed repair
-------------

The make run went on to the extraction (105 s), the routed repair (522 s), fill (82 s) and the GDS (27 s) on
the detailed route with its one short. On the extracted routes setup missed by 59.98 ps on 144 endpoints before
the repair, the worst from ``u_build.heap_write_data[124]`` to ``u_heap.pair_write_data[892]``; none of them is
a register of the lanes' result queue. The setup swaps left 5 endpoints at -11.58 ps (clock gate enables of
the lane slot data gates), the gate swaps took 4 of 4 clock gates one flavor faster, and one endpoint was left
at -5.97 ps, ``u_bucket.last_store`` to ``u_bucket.claimed_word[24]``. Hold on the repair's corner set missed
by 8.30 ps on 20 endpoints before the repair; its hold swaps (one flavor slower, undone where the cell's setup
slack falls under the pass's margin) kept 39 of 61 and left two endpoints at -6.83 ps,
``g_lane[1].u_lane.result_space`` to ``u_heap.g_bank[1].priority_mask[1]``, where the last two passes undid all
of their swaps. The transition swaps changed 789 and 118 drivers of the 1,557 pins over the
limit. In all 1,676 of 99,453 cells changed flavor and none moved, and the SLVT share is 8.8%.

.. list-table::
   :header-rows: 1

   * - Routed repair (the repair's own timing on the extraction)
     - Run N
     - Run O
   * - Setup before, worst / endpoints
     - -87.29 ps / 328
     - -59.98 ps / 144
   * - Setup after, worst / endpoints
     - -59.92 ps / 41
     - -5.97 ps / 1
   * - Hold after, worst / endpoints
     - met
     - -6.83 ps / 2
   * - Cells swapped, SLVT share
     - 2,358, 10.5%
     - 1,676, 8.8%

Sign-off, slack and electrical groups
-------------------------------------

Run O has no full sign-off yet: the session ended before there was time for its views and the whole command.
The ``slack`` and ``electrical`` groups ran on its folder from the working checkout at 6cc56f9 (710 s)::

  signoff run signoff/hje.toml -D flow=build/flowO -j 8 --only slack,electrical --out build/so_slackO

Setup misses at SS in ``func`` by 5.97 ps on 1 of 18,567 endpoints, ``u_bucket.last_store`` to
``u_bucket.claimed_word[24]``, and none of the lanes' result queue registers misses; on run N the same check
failed on 41 endpoints at -59.9 ps, 20 of them the queue's counters. Hold misses at FF in ``func`` and ``shift``
by 6.83 ps on 2 endpoints, ``g_lane[1].u_lane.result_space`` to ``u_heap.g_bank[1].priority_mask[1]`` (and
``[3]`` at -2.5 ps): the launch register is ungated and its clock arrives at 300.1 ps, the heap arbiter gate's
register at 389.2 ps, and the data path takes 92.4 ps (``build/so_slackO/timing/func/FF/hold.rpt``). The
routed repair's hold swaps on the path were undone for setup, so the path needs a repair that adds delay on
it. These are the same figures as the routed repair's own timing. Signal transitions are over 75 ps on 721
pins at SS, 359 at TT and 295 at FF (worst 182.6 ps on ``wire94657/A``), against run N's 730, 346 and 257.
The verdict of that run is SIGNOFF FAIL, on the hold miss, which was not on the pending list then; it is now
(``hje:slack:hold/*``), with the setup and transition rows renewed to run O's figures.

Target scripts
--------------

``scripts/targets/run_all.sh`` on ``build/flowO/6_final.odb`` at 6cc56f9 (7 of 14 checks pass), and the scan
shift simulation on its netlist:

.. list-table::
   :header-rows: 1

   * - Target
     - Run N, routed
     - Run O, routed
   * - ``core_clk`` skew at the registers / with the macro pins, SS
     - 94.9 / 102.3 ps
     - 94.2 / 97.2 ps (fail)
   * - ``core_clk`` skew at the registers / with the macro pins, FF
     - 62.6 / 72.5 ps
     - 71.6 / 83.6 ps (fail with the macro pins)
   * - ``ctl_clk`` insertion less ``core_clk``'s, SS / FF
     - -24.4 / -34.4 ps
     - -25.6 / -33.8 ps (fail at FF)
   * - ``ring_clk`` skew, largest distance from the ring mean, SS
     - 50.4, 29.9 ps
     - 34.6, 20.7 ps
   * - Clock net pins over 45 ps, SS / TT / FF
     - 292 / 176 / 115
     - 247 / 126 / 87 (fail)
   * - Worst clock net pin, SS
     - 160.3 ps
     - 141.9 ps, a lane 0 crossbar data gate copy's net
   * - Shift hold with ``scan_en`` free, SS / FF
     - +7.5 / +0.1 ps
     - +10.1 / -6.8 ps (fail at FF, the ``result_space`` path above)
   * - Trunk nets with wire below M6
     - 577
     - 490 (fail)
   * - SLVT share, hold buffer share, utilization
     - 10.47%, 4.28%, 57.7%
     - 8.79%, 3.59%, 57.5%
   * - Scan chains
     - 16 of 939 and 940
     - 16 of 940 and 941
   * - Scan shift simulation
     - 16 of 16 (312 s)
     - 16 of 16 (274 s)

What is left
------------

- The M6 short over staging macro 3: the wire ECO stage of f295dd3 moves ``net81823`` off it (``runs/31_run_o_short.rst``).
- The hold miss from ``g_lane[1].u_lane.result_space`` into the heap arbiter (-6.83 ps at FF) and the setup
  miss into ``u_bucket.claimed_word[24]`` (-5.97 ps at SS).
- The views of run O, then the full sign-off with ``--record`` from a clean clone.

The ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``corners`` and ``parasitics`` groups ran on the
same folder (``--only clocks,sdc,constrained,exceptions,corners,parasitics --out build/so_timO``, 1,910 s):
``parasitics`` (3 of 3), ``corners`` (11 of 11), ``exceptions`` (3 of 3), ``constrained`` (19 of 19) and
``sdc`` (24 of 24) passed, and ``clocks`` passed 17 of 19 items, the port register windows among them, and was
open on its pending row for the register clock pin transition at TT: 49.3 ps against 45 ps on 1 of 15,047
pins, ``u_xbar.g_lane[0].data[197]`` (88.8 ps on 3 pins in run L's sign-off).
