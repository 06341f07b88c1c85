Run K6 routed and signed off; runs K9 to K11 at global route
===========================================================

Run K6 is the flow of 18cd02d (run K6's tree stage and run K4's global route stage, ``runs/24_run_k4.rst``)
in ``build/flowK``, taken here from its global route through detailed route, the routed repair (flavor
swaps), fill, GDS, the views and the whole sign-off from a clean checkout. Runs K9 to K11 are changes to the
tree stage and to placement on branches, judged at global route beside it.

Detailed route
--------------

``make detail-route`` ran alone on the machine, on 8 threads, in 11,805 s (the router's own call 3:06:31,
peak 39.95 GB). Its 21 passes, bounded at 20 after pass 0, left these violation counts:

.. code-block:: text

   43290 11255 9434 1014 434 314 252 223 195 180 173 129 128 126 99 38 38 38 17 11 5

Pass 0 left 43,290 against run J's 40,981, and the route ended with 5 violations
(``build/flowK/5_2_route_drc.rpt``), all in the north-west corner of the die, among the ring input pins
(``ring_in[543:0]``, 544 pins on M4 and M6 along the west edge between y = 162.4 and 197.1 um):

.. code-block:: text

   Short                  M2  net88715 / net88732       (6.223, 191.574) - (6.260, 191.592)
   Short                  M2  net89198 / net103550      (5.539, 193.968) - (5.603, 193.986)
   Short                  M2  ring_in[78] / net103733   (5.863, 194.310) - (5.900, 194.328)
   Lef58CutSpacingTable   V3  net89040 / net104433      (5.778, 194.664) - (5.796, 194.688)
   Lef58CutSpacingTable   V4  ring_in[136]              (5.568, 192.744) - (5.592, 192.768)

Run J's route of the same floorplan ended clean. The corner holds the ring's first stage, its input hold
buffers and the pin field's access vias within about 6 um of the edge; the router's last passes went 38, 38,
38, 17, 11, 5, so it was still converging when its pass bound stopped it. No fix was tried on this database.

Routed repair
-------------

``make eco`` (``flow/5_3_extract.tcl``, then ``flow/5_3_eco.tcl``, flavor swaps only) on the routed
database, with the stage's own extraction and the flow's constraints (``build/flowK/logs/5_3_eco.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (run K6)
     - Detailed route, extracted
     - After the swaps
   * - Setup, worst, SS
     - -32.64 ps
     - -49.15 ps, 100 failing endpoints (``u_xbar.g_lane[0].data[95]`` to ``g_lane[0].u_lane.result_match``)
     - -34.41 ps, 8 failing endpoints (``g_lane[2].u_lane.fetch_request`` to
       ``g_lane[3].u_lane.u_pipe_gate.u_icg_split_3/ENA``)
   * - Hold, worst, FF
     - +2.75 ps
     - -14.81 ps, 213 failing endpoints
     - -12.77 ps, 82 failing endpoints (``u_csr.cmd_toggle`` to ``u_control.cmd_seen``)
   * - Swaps
     -
     -
     - 655 swaps kept by the setup passes, 298 by the hold passes (6 undone)

Setup came out 16.5 ps worse on the extracted routes than at global route before the repair, where the
closing notes of the sign-off command had seen 20 to 45 ps better on smaller designs. The worst setup path
left is again a split pipe gate's enable, whose clock pin leads its registers by its subtree (the cause named
in the specification's RTL freeze section, and the reason for run K5's RTL change). The worst hold path left
crosses from ``ctl_clk`` to ``core_clk``; its launch register has no cell with setup slack to slow, so the
swaps could not mend it.

Views
-----

``flow/views.sh`` now runs its sessions side by side, four at a time, each corner still in a session of its
own (e0d09ba). On run J's final database with one session at a time the LEF, the three Liberty models and
the pin map came out byte for byte as committed. On run K6's final database with four at a time the views
took 11 minutes against about 30 before, and all checks passed (compare SS, TT and FF, read-back, GDS). The
LEF and the pin map are unchanged; the timing models were committed at bda9481.

Sign-off from a clean checkout
------------------------------

A fresh clone of main at bda9481 in ``/work/release``, whose ``build/`` held only run K6's flow folder copied
in (every content-keyed stage up to the GDS up to date), ran ``make signoff FLOW_DIR=build/flowK
SIGNOFF_ARGS="--record --release"``. It rebuilt the views (all checks passed, 11 minutes) and ran the
project's target scripts and the scan shift simulation beside the sign-off command, but the command stopped
at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``signoff run signoff/hje.toml -D flow=build/flowK -j 8 --out build/signoff/hje --record`` was then run
by hand in the same checkout on the same build, with the views just built. ``--release`` needs a run of its
own and was not run: with rows in ``signoff/pending`` its bar cannot pass.

The sign-off command's verdict, after 9,098 s on 8 jobs (``build/signoff/hje`` of the clean checkout)::

  SIGNOFF FAIL hje (not signed off): 22 passed; failed: crossings, routing, drc, lvs, clocks; open: slack,
  electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Items, as the command gave them
   * - crossings
     - FAIL, 3 of 4
     - only the pending row for the ring synchronizer's first stage, which nothing fails under any more: the
       scan chain stage's link of each first stage straight into its second stage (run K's 4_1) is signed off
   * - routing
     - FAIL, 4 of 8
     - 3 M2 shorts, 1 V3 and 1 V4 cut spacing marker, all within 6 um of the west edge at y = 191.6 to
       194.7 um (the detailed route's 5 violations)
   * - lvs
     - FAIL, 6 of 7
     - the same 3 shorts
   * - drc
     - FAIL, 3 of 4
     - ``V4.S.1-2-3`` at (5.58, 192.76) on ``ring_in[136]``; the deck ran on 160 of the die's 800 windows
   * - clocks
     - FAIL, 16 of 19
     - port skew in func at SS on ``u_reorder.match_event``, 56.7 ps from the port register mean (limit 50 ps);
       clock transitions 45.5 ps at TT on 2 of 14,420 pins (``u_hash.key_beat0[143]``), a pending row
   * - slack
     - OPEN, 31 of 36
     - setup -34.4 ps at SS in func (8 of 17,910 endpoints), hold -12.8 ps at FF in func (90) and shift (91),
       -3.1 ps at TT (1)
   * - electrical
     - OPEN, 7 of 13
     - signal transitions, 2,860 pins over at SS, 778 at TT, 502 at FF, worst 328.6 ps on
       ``clock_leaf_split_33/A``
   * - passed
     - 22 groups
     - among them lock, rebuilt (the views committed at bda9481 equal those just built), design, bench (17 of
       17), coverage, mutants, equiv, gatesim (24 of 24), structure, placement, grid, macros, parasitics,
       corners, power, ir, sdc, constrained, exceptions and goals

Against the release run of run J: clock transitions from 218 pins at up to 120.5 ps at TT to 2 pins at 45.5
ps, signal transitions from 3,855 pins to 2,860 at SS, setup from -15.8 to -34.4 ps (8 endpoints against
29), hold at FF from -18.8 to -12.8 ps, and a new port skew miss. ``runs/signoff.csv`` holds the run's 17
figures. The rows of ``signoff/pending`` now carry this run's figures; the crossings row is removed, and rows
for the port skew, routing, LVS and DRC misses are added, each with its cause.

The project's target scripts (``scripts/targets/run_all.sh`` on ``build/flowK/6_final.odb``, beside the
sign-off command) and the scan shift simulation:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_skew`` SS
     - FAIL: ``core_clk`` 158.9 ps at the registers (insertion 626.3 ps), 202.2 ps with the macro pins (lead
       33.7 to 78.9 ps); ``ctl_clk`` 23.6 ps; ``ring_clk`` 41.2 ps, 24.9 ps from the ring mean; ``ctl_clk``
       less ``core_clk`` -27.3 ps
   * - ``clock_skew`` FF
     - FAIL: ``core_clk`` 102.8 ps, 124.0 ps with the macro pins (lead 21.9 to 41.1 ps); ``ring_clk``
       30.6 ps, 17.5 ps from the mean; ``ctl_clk`` less ``core_clk`` -28.2 ps
   * - ``shift_timing`` SS and FF
     - SS PASS (hold +6.4 ps, setup 1,518.0 ps); FF FAIL (hold -12.8 ps, setup 1,914.4 ps); 14,441 of 14,441
       register clock pins reached by the tester clock
   * - ``clock_trunk``
     - FAIL: 484 of 2,659 trunk nets with wire below M6 (7,389.1 um of trunk wire below M6, pin access
       included, against 18,529.9 um on M6 and above)
   * - ``slvt_share``, ``hold_share``, ``utilization``
     - PASS: 7.89%, 4.09%, 56.9%
   * - ``scan_chains``, ``scan_select``, ``reset_x``
     - PASS: 16 chains of 900 and 901
   * - scan shift simulation
     - PASS: 16 of 16 chains (374 s)

The two registers that set the ``core_clk`` skew at SS are ``g_lane[1].u_lane.g_beat[1].beat[139]`` and
``beat[136]``, at 749.5 ps behind the wire buffer ``wire96190`` (the same outliers as run K3's), against a
median of 625.3 ps and 1% and 99% at 607.8 and 661.7 ps (a script on the final database with the routed
repair's extraction, ``5_3_eco_before.spef``). Run K9's last outlier round moves them; without them the
latest register is ``u_reorder.match_event`` at 683.8 ps. The worst transition, 328.6 ps at SS on
``clock_leaf_split_33/A``, is one of the idle split buffers that run K9 removes.

Runs K9 to K11 at global route
------------------------------

Each is run K6's flow with one more change, on its own branch and build folder, run beside run K6's detailed
route and sign-off with its thread count pinned to four cores and its memory first in line for the kernel's
out-of-memory killer. Figures are the global route stage's own report (global route parasitics), the
register clock pins over 45 ps at SS (``scripts/clock_pin_slew.tcl``) and ``scripts/targets/clock_skew.tcl``
at SS, which estimates parasitics from placement on a database without detailed routes.

Run K9 (branch k9, 17bce28): the tree stage's outlier rounds leave lockup latches out, a last round reaches
250 um, and clock buffers left driving nothing are removed (all from branch k5). On run K6's global route
the three worst lines of the limit report were the inputs of ``clock_leaf_split_33``, ``30`` and ``14``
(224.6, 213.7 and 212.0 ps): a script over the database found that these three far buffers of the first leaf
split drove nothing, since the outlier rounds had moved all their registers, yet still hung 162 to 164 um
from their source on its net. After run K6's tree stage four ``core_clk`` registers were still more than
25 ps from their gate's mean, and the arrivals at SS ran from 532.7 to 649.1 ps with 5% and 95% at 545.4 and
563.5 ps. In run K9 the last round moved four of them, 16 idle clock buffers were removed, and the arrivals
ran from 532.4 to 607.4 ps.

Run K10 (branch k10, 7233d2f): run K9 with the macros set 20 ps ahead of the latest gate's mean instead of
50 ps. Skew counts the macro clock pins, and in run K9 they sat 48.5 to 68.0 ps ahead of the register mean.
At run K9's global route the 3,438 macro input pins had at least 5.0 ps of hold slack at FF (1,427 under
20 ps), and 3 of 2,880 macro outputs failed setup (bucket bank 1, -5.5 ps), so the lead was costing skew and
setup into the macros more than it was giving.

Run K11 (branch k11, de5a2f7): run K10 with placement cutting a clock gate of 81 registers or fewer where its
registers lie in groups more than 20 um apart. At run K10's global route the latest ``core_clk`` registers
were the command registers of heap banks 0 and 3 (689.6 to 693.2 ps against a median of 607.6 ps); each heap
bank's command gate clocks 5 registers beside its macro and 9 about 95 um away (run K6's placement, a script
over ``3_2_detail_place.odb`` that applies the gate split's own grouping to every gate). Eleven gates have
such groups: the eight command gates, ``u_build.u_record_gate``, ``u_reorder.u_write_gate`` and
``u_staging.u_free_gate``. Placement then split 52 gates into 242 copies, against 41 into 231.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run K6
     - Run K9
     - Run K10
     - Run K11
   * - Setup, worst (TNS)
     - -32.64 ps (-423.9 ps)
     - -33.22 ps (-220.8 ps)
     - -42.11 ps (-485.6 ps)
     - -23.46 ps (-791.3 ps)
   * - Hold, worst
     - +2.75 ps
     - +3.94 ps
     - +0.40 ps
     - +2.47 ps
   * - Hold buffers inserted at global route
     - 1,498
     - 1,488
     - 1,411
     - 1,649
   * - Register clock pins over 45 ps at SS
     - 34
     - 36
     - 49
     - 33
   * - ``core_clk`` skew at SS, registers / with the macro pins
     - 124.6 / 170.4 ps
     - 76.3 / 122.1 ps
     - 107.0 / 118.6 ps
     - 85.6 / 90.8 ps
   * - Macro lead on the register mean, least to most
     -
     - 48.5 to 68.0 ps
     - 5.1 to 34.3 ps
     - 15.9 to 32.7 ps
   * - ``ctl_clk`` insertion less ``core_clk``'s
     - -3.4 ps
     - -3.4 ps
     - -3.9 ps
     - +4.7 ps
   * - Design area
     - 43,471 um2
     - 43,470 um2
     - 43,653 um2
     - 43,702 um2

Run K9 is the first with ``core_clk`` skew at the registers under the 80 ps limit on run K6's placement; its
latest registers at global route were the command registers of heap bank 3 (648.1 to 654.0 ps) and one beat
leaf of lane 1 (652.7 to 662.7 ps), against a median of 607.1 ps and 1% and 99% at 593.1 and 626.3 ps. Run
K10 brought the macros to within 34.3 ps of the register mean, but its register skew rose to 107.0 ps: the
heap command leaves of banks 0 and 3 came out 85 ps after the median. The delay buffers that the balance step
puts ahead of the macros changed, and with them the legalized placement near the heap; the command leaves,
95 um long, move most with any such change, which is why run K11 cuts them at their gate.

Run K11 has the best worst setup slack of the four (-23.46 ps, ``u_bucket.last_store`` to
``u_bucket.claimed_word[25]``), though more endpoints fail a little (TNS -791.3 ps), and the smallest skew
with the macro pins, 90.8 ps against the 80 ps limit. Its latest register at global route is
``u_reorder.match_event`` (658.5 ps, behind the balance step's delay chain ``clock_delay_447``, the only
ungated register there; it was also the latest but two in run K6's routed database, 683.8 ps), then two
far leaf splits of lane 3's beat registers (640.1 and 628.2 ps), against a median near 600 ps. The delay
chains ahead of single ungated registers are sized on placement parasitics and overshoot on routes; that is
the next cause to read.

Main now carries runs K9 to K11 (merged at 50e346d), and run K11's database up to global route is in
``build/flowK``, each stage's key checked against main's files; its detailed route is the next run.
