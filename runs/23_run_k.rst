Run K: the tree's cells held in setup repair and far clock leaves split, to global route
========================================================================================

Run K is the flow of run J with two changes at the causes found on run J's route (``runs/21_run_j.rst``),
built from synthesis to global route in ``build/flowK`` (branch k at 7f15f98, from 123a4ac with the two changes; not yet on
the release commit, so its figures are not sign-off figures):

1. Setup repair after the tree and after global routing holds every cell that drives a clock net (the
   procedure ``hold_clock_cells`` in ``flow/common.tcl``). On run J, setup repair at global route had
   swapped one branch of 15 tree cells to SLVT, which clocked that branch about 60 ps early.
2. After the gate drivers are placed, and again after the outlier moves, every clock leaf whose registers
   spread over more than 50 um is cut in two (``flow/clock_leaves.tcl``): the registers are split by
   location, and the far group gets a buffer of the driver's own cell at its centre, fed from the driver's
   input net. Run J's route had 17 leaves over 80 um (up to 147 um), whose far registers saw up to 130.5 ps
   of transition at SS.

The first try stopped in the tree stage: the second call of the leaf split named its first buffer as the
first call had, and ``dbInst_create`` returned NULL (``invalid command name "NULL"``). Names now go on from
the earlier call's. The second try split 42 leaves after the gate drivers and 1 more after the outlier
moves.

Figures on the flow's parasitics (placement estimate after the tree, global routes after global route):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
     - Run K
   * - Setup after the tree's repair, worst (TNS)
     - -21.18 ps (-154.6 ps)
     - -29.48 ps (-329.5 ps)
   * - Setup at global route, worst (TNS)
     - -68.56 ps (-834.3 ps)
     - -30.09 ps (-208.8 ps)
   * - Hold at global route, worst
     - -1.22 ps
     - -0.92 ps
   * - Global route overflow
     - none
     - none
   * - ``core_clk`` skew at SS, registers / with the macro pins (``clock_skew.tcl`` on 5_1)
     - 125.2 / 156.9 ps
     - 120.3 / 155.0 ps
   * - Macro lead at SS
     - 44.6 to 89.1 ps
     - 48.5 to 67.9 ps
   * - ``ctl_clk`` insertion less ``core_clk``'s at SS
     - +32.3 ps (fails 30 ps)
     - -3.4 ps
   * - ``ring_clk`` skew, largest distance from the ring mean, at SS
     - 28.1 ps, 22.8 ps
     - 28.1 ps, 22.8 ps

Holding the tree's cells took the global route's setup from -68.6 ps to -30.1 ps and brought ``ctl_clk``
within 30 ps of ``core_clk``. The leaf split did not move ``core_clk`` skew much on placement parasitics
(125.2 to 120.3 ps): the tree balances every gate's mean arrival (gate means within 19 ps of each other
after the tree), and the skew is the spread of registers about their own gate's mean. Run K has not been
routed: its detailed route needs the machine alone for three hours (39 GB), which the release run of run J
did not leave.

Where run K's ``core_clk`` spread comes from
-------------------------------------------

``build/clk_an/spread.tcl`` (an analysis script, not part of the flow) measured every ``core_clk`` register's
clock arrival at SS on run K's global route database with placement parasitics, with the flow's own measure
(``clock_arrival::measure``, without the sign-off derates), and grouped the registers by clock gate and by
leaf net:

- 13,236 registers from 526.9 to 634.6 ps (mean 554.4 ps); 359 gates whose means lie from 539.6 to 575.3 ps.
- 13,069 registers lie within 10 ps of their gate's mean; 9 lie 30 ps or more after it.
- The latest are two registers on ``net96183`` (+74.4 ps from their gate's mean), driven by ``wire96190``
  (``BUFx12f_ASAP7_75t_SL``), a long-wire buffer that timing repair put on a clock leaf after the tree, and
  ``net96182`` behind ``wire96189`` (+15.6 ps). These buffers drive nets that are not typed as clock nets,
  so the clock cell hold does not cover them, and setup repair made them SLVT.
- An ungated register behind a delay chain (``clock_delay_39_1``, +47.0 ps) and one split leaf
  (``clock_leaf_split_30_net``, three registers, +35.3 ps) come next.
- Three leaves have 45 to 49 ps between their own registers over less than 26 um (for example
  ``clknet_2_3__leaf_u_control.g_counter[4].counter_clk``, 10 registers over 8.9 um), which the analysis did
  not explain.

So the next change is to keep timing repair's buffering off the clock leaves (the tree stage's slew repair
and the leaf split serve them), and to read the three leaves with a spread of their own.

Runs K2 and K3
--------------

Run K2 built the tree with the R and SL flavors held back, so that the long-wire buffers of the tree's own
repair would be LVT, as the specification says the tree is. At global route ``core_clk`` skew went from
120.3 to 142.1 ps at SS (setup -34.85 ps): the LVT buffers are slower, and the few leaves behind them came
later still. The change was taken back (branch k, 776c4e6).

Run K3 is run K with the scan chain stage's change for the release run's ``crossings`` failure: each
synchronizer first stage sits just before its own second stage in the scan order, so its QN drives only that
register's D and SI. ``build/flowK/scan_chains.txt`` now has all three pairs adjacent, and
``u_ring_sync.stage[0]`` follows ``scan_lockup_4`` into ``u_ring_sync.stage[1]``. At global route (branch k
at 776c4e6, ``build/flowK``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K
     - Run K2
     - Run K3
   * - Setup at global route, worst (TNS)
     - -30.09 ps (-208.8 ps)
     - -34.85 ps (-168.4 ps)
     - -26.42 ps (-61.0 ps)
   * - Hold at global route, worst
     - -0.92 ps
     - -0.56 ps
     - -0.40 ps
   * - ``core_clk`` skew at SS, registers / with the macro pins
     - 120.3 / 155.0 ps
     - 142.1 / 176.8 ps
     - 120.4 / 155.1 ps
   * - ``ring_clk`` skew, largest distance from the ring mean
     - 28.1 ps, 22.8 ps
     - 26.9 ps, 21.7 ps
     - 20.3 ps, 15.4 ps
   * - ``ctl_clk`` insertion less ``core_clk``'s
     - -3.4 ps
     - -3.4 ps
     - -3.4 ps

Run K3's stages to global route are kept in ``build/flowK``; its flow is merged into main after release 1.0,
so that ``make detail-route FLOW_DIR=build/flowK`` on main finds them up to date.
