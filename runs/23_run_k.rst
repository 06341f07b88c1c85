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
