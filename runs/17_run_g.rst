Runs G and H: run F's causes fixed
==================================

Run G is the flow at 2a937b7 and aa85b44 from synthesis, in ``build/flowG``. It carries the fixes that run F's
reports called for (``runs/15_run_f.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Run F's cause
   * - The slot descriptor gates take the reset from a register of the lane (specification, section RTL
       freeze)
     - Reset in the enables of gate copies that lead their registers, -150.2 ps
   * - ``scan_in`` and ``scan_out`` have zero ``func`` budgets
     - 450 ps ``scan_out`` budget from chain ends across the die, -242.1 ps
   * - The flow times links into ``SI`` pins over five periods, the shift period
     - Repair started from -429.7 ps on a ring scan link that no functional path uses
   * - The ring tree keeps its own insertion delay
     - Delayed to the core mean (614 ps), its derated part called for six hold buffers a ring input
   * - The outlier moves run in the clock stage, ahead of every repair
     - Moves after hold repair broke hold by 106.5 ps
   * - Ring stages four to a row, 4 um apart, in the rows beside their pins
     - Six to a row at 0.7 um, 1,279 of 1,319 overflowing gcells at the west end
   * - The ring's reset synchronizer is placed halfway along the corridor
     - From the west edge it reached the east end 185.2 ps late
   * - ``scan_en`` is held during timing-driven placement and repaired after it
     - 5,477 buffers on the scan enable tree
   * - Register file grid and M8 at 5.4 um (``runs/14_ir_drop.rst``)
     - Static drop of 1.27% at the staging register files
   * - Global route overflow stops the flow
     - Run F's detailed route was started on an overflowing route

Results
-------

Synthesis gave 52,000 cells with 14,414 flip-flops. The four lanes' descriptor reset registers were merged
into one. Detailed placement ended at -2.86 ps with ideal clocks. Sixteen chains of 900 or 901 flip-flops
were stitched, with two lockup latches.

The clock stage balanced 327 gates and moved 50 ``core_clk``, 1 ``ctl_clk`` and 18 ``ring_clk`` registers
onto nearer leaves::

   cts: pass 0, core mean 555.6 ps, gate means 456.4 to 629.3 ps over 327 gates
   cts: core_clk at slow, 13234 registers, min 619.0, 5% 638.5, median 648.2, 95% 657.6, max 728.1 ps
   cts: ctl_clk at slow, 92 registers, min 626.7, 5% 626.8, median 646.7, 95% 654.8, max 709.9 ps
   cts: ring_clk at slow, 1090 registers, min 239.2, 5% 240.2, median 243.5, 95% 247.3, max 271.5 ps

The 68 ``core_clk`` registers that stay more than 25 ps from their gate's mean are beat registers (bits 134
to 152 of each lane's two beat registers) that stand up to 130 um from the rest of their gate copy's
registers. The gate split cuts a gate's registers in halves along the wider side of their spread, and these
registers end in a copy whose other registers lie in another cluster. The latest register arrives 80 ps
after the mean.

.. list-table:: SS setup and FF hold, flow's own reports
   :header-rows: 1

   * - Figure
     - Run F
     - Run G
   * - After the tree's repair, WNS
     - -223.3 ps (-243.0 ps after the outlier stage)
     - -104.3 ps
   * - After the tree's repair, TNS
     - -9.02 ns
     - -4.30 ns
   * - After the tree's repair, worst hold
     - -11.7 ps (-106.5 ps after the outlier stage)
     - -6.5 ps
   * - Cells, taps and end caps not counted
     - 104,184
     - 99,566
   * - Hold buffers inserted after the tree
     - not recorded
     - 9,247
   * - SLVT share
     - 6.9%
     - 5.5%
   * - Stage time, repair after the tree
     - 53 min
     - 22 min
   * - Global route, overflowing gcells
     - 1,319
     - 38
   * - Global route, WNS and TNS
     - -246.1 ps, -40.4 ns
     - -249.3 ps, -14.3 ns
   * - Global route, worst hold
     - -92.3 ps
     - -86.4 ps

The ring reset now meets with 163.4 ps to spare, and the ring inputs' hold is met after repair.

Two faults stopped run G at global route. The SI multicycle in the flow constraints also covered the lockup
link from ``core_clk`` into ``ctl_clk``, where it moved the hold check to 4 ns. The repair after the tree
then met that check with about 3.2 ns of hold buffers (a timing session on the database with the corrected
constraints reads +4,226 ps of hold slack on ``scan_lockup_0`` into ``u_csr.aw_word[1]``), which would fail
shift setup at sign-off. The multicycle now covers only links within ``core_clk`` and within ``ring_clk``.
Second, 38 gcells overflowed, all in the first gcell column inside the west edge (x = 5.1 um, y = 177 to
198 um), where 239 reset gates, 426 port and hold buffers and 88 stage-1 registers stood within 6 um of the
edge. The ring stages now start 8 um inside the edge. Both fixes are in 7905c3f, and run H reruns from
placement with them.

Setup on global route parasitics
--------------------------------

Global route read setup 145 ps worse than placement parasitics did. The worst path, from
``u_bucket.lookup_tag[3]`` to ``u_bucket.probe_candidate[0]``, has a BUFx3 at 241 ps and an OR5x1 at 325
ps on nets that the router took a long way on the thin layers. A setup repair on a copy of run G's routed
database reached -112.8 ps within 230 iterations (about 4 minutes) and -100.0 ps after 1,200, where the
pipe gate enables of the lanes and the bucket's candidate select remained. The global route stage now
repairs setup, bounded at 500 iterations, and hold on global route parasitics, then legalizes and routes the
moved cells again. The same steps on another copy took 10 minutes and gave:

.. list-table:: Run G's global route, SS setup and FF hold
   :header-rows: 1

   * - Figure
     - Before repair
     - Setup repair
     - Hold repair and routing again
   * - WNS
     - -249.3 ps
     - -97.9 ps
     - -103.6 ps
   * - TNS
     - -14.3 ns
     - not reported
     - -1.21 ns
   * - Worst hold
     - -86.4 ps
     - not reported
     - -1.8 ps
   * - Design area
     - 43,373 um2
     - not reported
     - 43,434 um2 (57%)

Hold repair inserted 802 buffers for 809 endpoints.

Run H
-----

Run H is the flow at 58be8c0 in ``build/flowH``. Its synthesis is run G's, and its later stages ran anew. Its first start stalled in the clock
stage for over 40 minutes without a line of output. A stack trace showed OpenSTA printing the multicycle
exception's 14,000 pins for the tag of every path: an exception with a clock in ``-from`` is carried in the
tag of each path that the clock launches. The multicycle now names the SI pins only, those into ``core_clk`` and ``ring_clk`` registers, and the ring link out of the ``ctl_clk`` lockup
latch keeps its false path, which takes precedence. The same commit changed the gate split to cut a gate's
registers at the widest gap over 20 um before halving them, which gave 231 gate copies instead of 199.

.. list-table:: Runs G and H, flow's own reports (SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - Run G
     - Run H
   * - Placed WNS, ideal clocks
     - -2.86 ps
     - -14.49 ps
   * - ``core_clk`` register arrivals at SS after the tree
     - 619.0 to 728.1 ps (109 ps), mean 648.6
     - 545.2 to 616.8 ps (72 ps), mean 564.9
   * - ``core_clk`` registers left more than 25 ps from their gate's mean
     - 68
     - 7
   * - ``ctl_clk`` mean against ``core_clk`` mean
     - -3.1 ps
     - +4.7 ps
   * - ``ring_clk`` arrivals at SS
     - 239.2 to 271.5 ps
     - 237.1 to 270.8 ps
   * - Gate drivers more than 2 um from their gate
     - 4
     - 4
   * - After the tree's repair: WNS, TNS, worst hold
     - -104.3 ps, -4.30 ns, -6.5 ps
     - -21.8 ps, -0.12 ns, -2.0 ps
   * - Hold buffers after the tree
     - 9,247
     - 6,534
   * - Cells after the tree's repair (taps and end caps not counted), utilization
     - 99,566, 57%
     - 95,856, 56%
   * - SLVT share
     - 5.5%
     - 5.4%
   * - Global route overflow
     - 38 gcells
     - none
   * - Global route before its repair: WNS
     - -249.3 ps
     - not printed (the stage repairs first)
   * - Global route after its repair: WNS, TNS, worst hold
     - -103.6 ps, -1.21 ns, -1.8 ps (trial on a copy)
     - -14.0 ps, -0.11 ns, -0.7 ps
   * - Hold buffers added at global route
     - 802 (trial)
     - 303

Run H's worst setup path at global route is the bucket's tag compare into ``u_bucket.probe_candidate[1]``
(-14.0 ps). The global route stage's own report still lists 1,677 pins over the 75 ps transition limit
(median 86.7 ps, 90th percentile 132 ps), and 461 were over after the tree's repair on placement parasitics.
The routed repair stage (``make eco``) repairs setup and hold but not transitions.

Detailed route of run H
-----------------------

The detailed route started at 21:13 UTC on 8 threads, alone on the machine apart from the trials below. Its
first pass took 53 minutes and left 40,547 violations, most of them on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    579      0    173      0    194      0     98      0
   EOL                  0   2077      0    669      0    493      0     39      0     15      0      3
   Metal Spacing       19   1145      0   2284      0    816      0     69      0    123      0     22
   Recheck             24   3583      0   2592      0    888      0    302      0    155      0     14
   Short                0   5812    255   1434     39   1269     29     98     40    586     22     82
   eolKeepOut           0   9228      0   2357      0   2598      0    219      0     88      0     15
   [INFO DRT-0267] cpu time = 06:40:45, elapsed time = 00:53:04, memory = 35121.96 (MB), peak = 37358.52 (MB)

The router wrote no report after the first pass despite ``-drc_report_iter_step 1``, so the first pass's
violations could not be placed by ``scripts/reports/drc_places.tcl``. The second pass was at 60% with 23,737
violations at 22:52 UTC. The route had not ended when this record was written.

Transitions in the routed repair
--------------------------------

The routed repair stage repairs hold and setup, not transitions. Trials on copies of run H's global route
database, on global route parasitics and not on extracted ones, tried a slew repair first:

.. list-table::
   :header-rows: 1

   * - Steps
     - Pins over 75 ps
     - WNS
     - TNS
     - Worst hold
   * - None (global route stage's report)
     - 1,677
     - -14.0 ps
     - -0.11 ns
     - -0.7 ps
   * - Slew repair at 5% margin alone (330 s, 1,554 buffers in 841 nets)
     - 144
     - -103.7 ps
     - -6.36 ns
     - -0.7 ps
   * - The same, then the routed repair stage's hold and setup repair (677 s)
     - 177
     - -100.5 ps
     - -0.71 ns
     - -10.4 ps

A slew repair followed by a setup repair over 50% of the violating endpoints stopped inside the global
router with ``GRT-0228`` (an edge's usage of 65,533 against a limit of 3,300). One at no margin followed by a
setup repair bounded at 600 iterations had not ended after 45 minutes and was stopped. The path that the slew repair slows
by 90 ps has not been read, so the routed repair stage is unchanged.

Checks on the placed database
-----------------------------

The checks of ``make ci-flow`` (``check-placed`` for both modes and ``check-floorplan``) pass on run H's
global placement, and ``signoff run --early`` on it passes lock, placement, constrained and sdc (24 of 24
items, with the scan ports' zero ``func`` budgets).

Not run
-------

Run G was not routed in detail, and no sign-off check ran on it. Its global route stage ran to its end after
``make`` had been stopped, so it has no key file. Run H's detailed route, the routed repair, fill, GDS,
sign-off, the target scripts and the scan shift simulation have not ended on run H.
