Release bars on run K11; run K14: grid feed, branch balance and driver sizing on the global routes
================================================================================================

Run K14 is the flow of branch k14 (e609c8f and after) in ``build/flowK`` of its own worktree: run K11's flow
with four changes, each aimed at a class that run K11's sign-off failed. Synthesis to the pins are run K11's
stages (their keys matched); the grid and everything after it ran again. The release bars were run beside it on
run K11's database from a clean checkout of e7255b8.

Release bars on run K11
-----------------------

A clean clone of main at e7255b8 in its own folder, its ``build/`` a link to an empty cache folder into which
run K11's flow folder was copied (every content-keyed stage to the GDS up to date, checked before the run), then::

  make signoff FLOW_DIR=build/flowK SIGNOFF_ARGS=--release

``make views`` rebuilt every view and read each back (``views: PASS``), and the committed LEF and models passed
``rebuilt`` (5 of 5). The sign-off command then ran under the release bars, where an item on the pending list
counts as failed. It took 2:18:56 for the whole target (peak 12.4 GB), beside run K14's stages up to global route and the
trial sessions below:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 3047 s
           fail slew/func/SS: 2834 pins over; worst place67104/A 0.221 ns (at most 0.075)
   FAIL  slack        33 of 36 items passed, 3050 s
           fail setup/func/SS: -0.036316 ns (at least 0), u_bucket.last_store$_DFF_P_/QN to u_bucket.claimed_word[25]$_DFF_P_/D
           fail hold/func/FF: -0.006383 ns (at least 0), ring_in[529] to u_ring.stage1[529]$_SDFF_PP0_/D
   FAIL  ir           1 of 2 items passed, 5239 s
           fail drop/VDD: 1.0039 % (at most 1), 7.03 mV at gate_clock_driver_68 (104.571, 46.17)
   FAIL  clocks       16 of 19 items passed, 7051 s
           fail port_skew/func/SS/core_clk: 0.051495 ns (at most 0.05), u_reorder.match_event$_SDFF_PP0_/CLK
           fail slew/func/TT: 45.246 ps (at most 45), u_hash.key_beat0[143]$_DFF_P_/CLK
   PASS  routing      6 of 6 items passed, 7700 s
   SIGNOFF FAIL hje (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen,
   antenna, levels, faults

Every figure is the one of run K11's sign-off with ``--record`` (``runs/26_run_k11_route.rst``); the groups
that were open there now fail, as the release bars require. The target scripts gave the same verdicts
(``run_all: 3 of 11 checks failed``: ``core_clk`` skew 105.5 ps at SS, shift hold -7.0 ps at FF, 497 trunk nets
below M6) and the scan shift simulation passed 16 of 16 chains, so ``make signoff`` exited with an error, as it
must while checks fail. Release 1.0 stays released, not signed off.

Static drop: the first row above the bucket banks
-------------------------------------------------

Run K11's sign-off put VDD's worst drop, 1.0039%, at ``gate_clock_driver_68`` (104.6, 46.2) um, and all 44
cells over 0.9% in the one row at y = 46.17 um between x = 100.8 and 109.4 um, above bucket bank 3
(x 94.34 to 111.06 um, top edge at 44.16 um). The grid there was read on run K11's ``2_4_pdn.odb``: the bucket
banks' grid has a halo of 2.0 um on every side, which cuts the core grid's M5 straps at y = 46.16 um, and the
first row above a bank starts at exactly 2.0 um above it, so its VDD rail (y = 46.161 to 46.179 um) got no M2
to M5 via stack anywhere over a bank. Over each bank that rail was fed only from the stacks on either side, 27 um
apart, and from one side over the 23 um at the east end. Every other rail has a stack every 5.4 um.

The fix sets the bucket grid's halo to 1.5 um on the top edge (``flow/2_4_pdn.tcl``), so the core M5 straps
reach that rail. ``scripts/reports/rail_feed.tcl`` lists each follow-pin rail's longest run between stacks (a
run that ends at the rail's end counts double) and fails above 12 um:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD runs over 12 um
     - Longest VDD run
     - Longest VSS run
     - Verdict
   * - Run K11 (``2_4_pdn.odb``)
     - 8, all on the rail at y = 46.17 um
     - 46.5 um (x 369.85 to 393.12, fed from one side), 27.0 um over each bank
     - 10.5 um
     - FAIL (exit 1)
   * - Run K14
     - 0
     - 10.9 um (between bucket banks 6 and 7)
     - 10.5 um
     - PASS

The drop itself is measured by sign-off's ``ir`` check only, and run K14 has not been signed off.

Clock branches on the global routes
-----------------------------------

The tree stage balances ``core_clk``'s gated branches on placement parasitics, which give every clock net M6's
unit values, while the leaf nets that reach the clock pins are routed on the signal layers. The mean arrival of
each clock gate's registers at SS was measured on run K11 three ways (a session of ``gate_latencies`` from
``flow/clock_balance.tcl`` on each):

.. list-table::
   :header-rows: 1

   * - Parasitics (run K11)
     - Register mean
     - Gate means, least to most
     - Spread of the gate means
   * - Placement (``5_1_global_route.odb``)
     - 546.8 ps
     - 527.4 to 563.2 ps
     - 35.8 ps
   * - Global route (same database)
     - 558.9 ps
     - 535.6 to 591.9 ps
     - 56.3 ps
   * - Routed (sign-off's SS SPEF on ``6_final.odb``)
     - 568.3 ps
     - 544.8 to 608.3 ps
     - 63.5 ps

From placement to global route the 369 gates moved by 11.2 ps on average with a spread of 6.4 ps (one
standard deviation) and up to 36 ps (``u_normalize.u_beat_gate.u_icg_split_1``, 544.7 to 591.9 ps). From
global route to the routed parasitics they moved by 8.5 ps on average, and no gate moved more than 15.7 ps from
that average. So the branches are put right on the global routes: ``flow/clock_rebalance.tcl`` moves each
gate's driver, each ungated register and each macro clock buffer by whole steps of 18 ps (a ``BUFx2`` delay
buffer) towards the register mean (the macros 20 ps ahead of it), adding buffers ahead of an early branch and
taking buffers out of a late branch's balance chain. On run K11's global route database, in a session of its
own, one round added 64 and removed 41 buffers and took the gate means to 546.4 to 571.5 ps (25.1 ps); a second
round removed two. Setup before any repair went from -23.46 to -53.10 ps: the worst path became
``m_match_tready`` to ``u_reorder.match_event``, whose balance chain came out (it was 58 ps after the mean), so
its input path, 175 um long, now has the register mean's clock. Hold went from +2.47 to -11.40 ps. Both are
repaired after the balance in the flow.

Transitions
-----------

Two changes, one before routing and one after.

On the global routes, the drivers of nets with a pin over 55 ps step up one drive strength in their own flavor
(``flow/slew_sizing.tcl``), in two rounds, with the routes of the changed nets updated after each. On run K11's
global route database, in a session of its own, this gave:

.. list-table::
   :header-rows: 1

   * - Global route parasitics, run K11
     - Pins over 75 ps
     - Over 60 ps
     - Over 50 ps
     - Setup (before repair)
     - Design area
   * - Before
     - 1,050
     - 5,170
     - 22,167
     - -23.46 ps
     - 43,702 um2
   * - First round (3,000 drivers stepped up)
     - 556
     - 2,657
     - 18,172
     - -35.19 ps
     -
   * - Second round (1,276 more)
     - 405
     - 2,000
     - 17,074
     - -31.36 ps
     - 43,788 um2

The counts include clock pins over their own 45 ps limit, which the sizing leaves alone.

On the routed database, the repair by flavor swaps (``flow/5_3_eco.tcl``) now also swaps the drivers of nets
with a pin over the limit one flavor faster, a swap being undone where the cell's hold slack ends negative and
worse. Run on run K11's detailed route and its extraction (``FLOW_DIR`` a scratch folder holding both), the
stage gave:

.. list-table::
   :header-rows: 1

   * - Run K11's routed repair
     - Pins over the limit (SS and FF parasitics from the one extraction)
     - Setup, SS
     - Hold, FF
     - SLVT share
     - Swaps
   * - As in run K11
     - 2,834
     - -36.32 ps
     - -7.03 ps
     - 7.9%
     - 1,317
   * - With the transition swaps
     - 1,580 (450 of them 75 to 80 ps, 66 over 125 ps)
     - -36.32 ps
     - -7.03 ps
     - 9.1%
     - 2,576 (1,260 and 30 in the two transition passes)

That database was not signed off; sign-off's figure at SS was the same 2,834 as the stage's count before the
swaps.

Hold on the ring inputs
-----------------------

Run K11 met hold at global route (+2.47 ps, with 5 ps of margin) and missed it at FF at sign-off on 53
``ring_in`` inputs and one lane path (-6.4 ps). The global route stage now repairs the input port and
``ctl_clk`` to ``core_clk`` paths a second time with 15 ps of margin, with every other path's hold set false
for that pass alone and the exceptions taken off after it (the pass of run K13, ``runs/26_run_k11_route.rst``).

Run K14 at global route
-----------------------

``make global-route`` ran the grid stage and everything after it again; placement came out as run K11's
(legalized HPWL 1,067,865.0 um in both). The global route stage is now two sessions, since the setup repair in
the session that had balanced and sized stopped at once with ``[ERROR EST-0104] inconsistent parasitics state``
(the estimator kept the edited nets as invalid through ``estimate_parasitics``): ``5_1_route_balance`` (repair
of transitions on placement parasitics, the route, the branch balance and the driver sizing, 1,304 s) and
``5_1_global_route`` (setup and hold repair on the global routes, 496 s). Neither overflowed.

The balance added 35 delay buffers and removed 20 in its first round and added one in its second. The sizing
stepped up 3,009 drivers (10,564 pins over 55 ps) and then 1,408 (6,261 pins).

.. list-table::
   :header-rows: 1

   * - Global route, after the repairs
     - Run K11
     - Run K14
   * - Setup, worst, SS
     - -23.46 ps
     - -27.38 ps
   * - Setup, TNS
     - -791.34 ps
     - -157.42 ps
   * - Hold, worst, FF
     - +2.47 ps
     - -5.73 ps (``u_staging.write_pointer[3]`` to ``u_staging.g_macro[3]`` ``waddr_in[3]``)
   * - Hold buffers (5 ps everywhere, then 15 ps on inputs and the crossing)
     - 1,649
     - 1,427 and 508
   * - Pins over their transition limit
     - 1,050
     - 491
   * - Gate means of ``core_clk``, SS
     - 535.6 to 591.9 ps (56.3 ps)
     - 540.3 to 575.3 ps (35.0 ps)
   * - ``core_clk`` registers, least, 1st and 99th percentile, most
     - 527.2, 539.8, 584.4, 612.0 ps
     - 525.2, 539.6, 574.0, 632.4 ps
   * - Macro clock pins
     - 523.7 to 550.3 ps
     - 522.2 to 542.7 ps
   * - Design area
     - 43,702 um2
     - 43,814 um2

Both hold repairs ended at their margin (+5.0 and +15.0 ps); the hold miss appeared in the legalization and
incremental route after them, on a write address into a staging register file whose clock pin arrived 50.8 ps
after its launch register at FF. The routed repair mends hold by flavor swaps on paths with setup slack.

The branch balance worked on the gate means, but the latest registers are one gate's:
``g_lane[0].u_lane.g_beat[1].u_beat_gate.u_icg_split_5`` has registers at 607 to 632 ps. Its leaf split
buffer ``clock_leaf_split_6`` stands at (159.0, 177.7) um by its far group of registers and is fed from the
net of ``clkbuf_2_1_0`` of the same gate's tree at (228.9, 83.2) um, 164 um away, whose other two loads then
see 176.6 and 190.3 ps of transition at global route (132.6 and 128.5 ps in run K11) and clock their
subtrees late; ``clock_leaf_split_6/A`` itself sees 266.7 ps (192.6 ps in run K11, 191.3 ps at its sign-off).
``clock_leaf_split_22`` of ``g_lane[3]``'s beat gate has the same form. The leaf split of the tree stage feeds
its far buffer from the leaf driver's input net, and it is the long wire that this adds to a shared tree net
that does the harm. A feed buffer beside the leaf driver, driving the long net to the far buffer alone, is the
next change; it is not in run K14.

Run K14's global route was judged fit to route: no overflow, setup within 4 ps of run K11's at the same point
with a fifth of its TNS, and the hold miss on a path that the routed repair can swap.

Run K15 at global route
-----------------------

Run K15 (0e4f81a, branch k15) is run K14 with the change named above: in the tree stage, a far leaf split buffer
more than 50 um from the driver of its source net is fed by a ``BUFx12`` placed beside that driver. Of the first
call's 35 splits, 18 got a feed buffer; after the outlier rounds the second call split 14 leaves (12 fed) where
run K14's split 5. Run beside run K14's detailed route, on four cores, from run K14's scan chain database:

.. list-table::
   :header-rows: 1

   * - Global route, after the repairs
     - Run K11
     - Run K14
     - Run K15
   * - Setup, worst / TNS, SS
     - -23.46 / -791.34 ps
     - -27.38 / -157.42 ps
     - -27.44 / -395.42 ps
   * - Hold, worst, FF
     - +2.47 ps
     - -5.73 ps
     - +1.76 ps
   * - Pins over their transition limit
     - 1,050
     - 491
     - 371
   * - ``clock_leaf_split_6/A``
     - 192.6 ps
     - 266.7 ps
     - not among the pins over 75 ps (79.7 ps in the first sizing round)
   * - ``core_clk`` registers: least, 1st and 99th percentile, most
     - 527.2, 539.8, 584.4, 612.0 ps
     - 525.2, 539.6, 574.0, 632.4 ps
     - 531.8, 550.0, 578.7, 622.1 ps
   * - Spread of the gate means
     - 56.3 ps
     - 35.0 ps
     - 32.8 ps

The middle 98% of the registers lie within 28.7 ps in run K15, against 34.4 ps in run K14 and 44.6 ps in run
K11, but the extremes are single registers and small groups: ``u_bucket.claimed_word[50]`` at 622.1 ps, the
lane beat registers under ``g_lane[1].u_lane.g_beat[0].u_beat_gate.u_icg_split_3`` at 614.6 ps and others of
the same gate at 531.8 ps. The branch balance moves whole gates, so these need the outlier moves on global route
parasitics. Run K15 has not been routed.

Detailed route
--------------

``make detail-route`` started at 21:43, alone on the machine apart from run K15's stages on four cores (with
the lowest claim on memory), on 8 threads. It was in its fifth pass when the session ended, and was stopped with
it; the database up to global route is kept for the next route. Its passes, against run K11's:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run K11, violations after the pass (elapsed)
     - Run K14
   * - 0
     - 45,462 (56:03)
     - 63,541 (57:54)
   * - 1
     - 12,124 (49:09)
     - 23,990 (59:48)
   * - 2
     - 10,435 (26:14)
     - 20,674 (43:48)
   * - 3
     - 1,149 (13:42)
     - 10,471 (27:42)

Peak memory was 40,721 MB (run K11 39,686 MB). The violations of passes 1 and 2 stand where they stood in run
K11, only more of them. After pass 2 the 10 um squares with the most were in the gap between the staging and
reorder macros at the south pins (x 210 to 250 um, y 0 to 10 um: 6,460 violations against run K11's 1,366) and
on the west edge at the ring input pins (x 0 to 10 um, y 180 to 200 um: 3,786 against 499). By type, pass 1
had 9,991 end-of-line keep-out, 5,994 shorts and 3,274 spacing violations (run K11 5,236, 2,255 and 2,053),
most on M2 to M4. The 40 um square at the ring input pins holds 1,534 hold buffers against run K11's 1,106, the
difference being the second hold pass; in the square at the south pins the counts are alike (1,847 and 1,882),
so the driver sizing there is the first suspect for that square, which has not been read further.
