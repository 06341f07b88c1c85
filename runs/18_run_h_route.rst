Run H routed: detailed route, routed repair and sign-off
=======================================================

Run H is the flow at 58be8c0 on the RTL of 2a937b7, in ``build/flowH``, to global route (``runs/17_run_g.rst``).
Its detailed route ran from that global route with the detailed route script of 0482087 (unchanged since).
The routed repair stage did not finish (below), so sign-off ran on the detailed route without it: run Hr,
``build/flowHr``, whose ``5_3_eco.odb`` is a link to run H's ``5_2_detail_route.odb``, filled and streamed by
``flow/5_3_fill.tcl`` and ``flow/6_gds.sh`` of 3929c36 (unchanged since 0482087).

Detailed route
--------------

The route ran on 8 threads (``set_thread_count 8``, seed 42), with only trials of at most 4 threads beside
it. It took 11,100 s (3:05) with pin access, peaked at 39.6 GB in the second pass, and ended with no
violation. Violations after each pass:

.. code-block:: text

   40547 9191 7958 858 274 143 77 62 37 37 33 32 3 3 0

Pin access took 8:49. The first pass took 49:31 and left 40,547 violations, the same count as the first
attempt in the previous session, so the route repeats exactly; the second took 52:25 and the third 32:34.
The router's own table after the first pass (``5_2_detail_route.log``):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    579      0    173      0    194      0     98      0
   EOL                  0   2077      0    669      0    493      0     39      0     15      0      3
   Metal Spacing       19   1145      0   2284      0    816      0     69      0    123      0     22
   Recheck             24   3583      0   2592      0    888      0    302      0    155      0     14
   Short                0   5812    255   1434     39   1269     29     98     40    586     22     82
   eolKeepOut           0   9228      0   2357      0   2598      0    219      0     88      0     15

M2 holds 21,845 of the 40,547 (54%), M3 9,336 and M4 6,064; M6 and M7, where the lane buses and the clock
trunks run, hold 1,105. End-of-line keep-outs and shorts on M2 lead: they are the pin access of the standard
cells, whose pins are on M1 and are reached through M2, in rows at 56% utilization with 47,255 inserted
buffers (``runs/17_run_g.rst``). The pass-0 report with the violations' places was not written: the
router's ``-drc_report_iter_step 1`` wrote no per-pass file in either attempt, so the split between the macro
edges, the heap channels and the follow-pins is not measured. Only the final report can be placed with
``scripts/reports/drc_places.tcl``.

Slew repair on the routed database
----------------------------------

At global route, 1,677 pins on 691 nets were over the 75 ps limit at SS (GRT parasitics). 39 of the nets are
clock nets, leaf nets of gated branches and of the ring, up to 111 ps and 160 um across, which the
flow's clock wire estimate on M6 (``set_wire_rc -clock -layer M6``) places on layers that the router does not
give them. The other 652 are signal nets: long wires (100 to 230 um) from buffers that placement's repair put
in (``place*``), write data into the bucket macros, and the lane pipe gate enables.

``repair_design`` alone (margins 0) on that database took setup from -14.0 to -102.1 ps: it put a chain of
five BUFx2 and BUFx3 on the write-data wire ``u_bucket.g_bank[6].u_sram.wdata[47]`` into a bucket macro, and
later setup repair, bounded at 20 passes, left -100.5 ps. The routed repair stage now holds (``dont_touch``)
each violating net whose driver has no more than a guard of setup slack, lets ``repair_design`` mend the
rest, and repairs setup after each round, with guards of 60, 30, 15 and 5 ps. A trial of the first three
rounds on the global route database (GRT parasitics, outside the flow, ``build/eco_trial/slew8.tcl``, which
repaired hold and setup first as the stage does; the first row is from ``build/eco_trial/slew7.tcl`` on the same
database before any repair):

.. list-table::
   :header-rows: 1

   * - Step
     - Signal nets over
     - Clock nets over
     - WNS at SS (ps)
     - TNS (ns)
   * - Global route, before
     - 652
     - 39
     - -14.0
     - -0.112
   * - Hold and setup repair, guard 60 ps (494 repaired, 159 held)
     - 173
     - 39
     - -2.4
     - -0.002
   * - Guard 30 ps (82 repaired, 91 held)
     - 103
     - 39
     - -2.4
     - -0.002
   * - Guard 15 ps (64 repaired, 39 held)
     - 48
     - 39
     - -7.4
     - -0.010

Worst hold after the three rounds was -1.9 ps. The nets that stay held are long wires on paths with less
than 15 ps of slack, which need the path itself shortened, and are listed by the stage's report.

The routed repair stage
-----------------------

Two attempts of ``make eco`` on the routed database, both on the parasitics that the stage extracts
(``5_3_eco_before.spef``), which gave before any repair:

.. code-block:: text

   eco: before repair
   tns max -1001.85
   wns max -61.86
   worst slack min -21.85

1. With the slew rounds (c108960): hold repair put in 523 buffers, setup repair (``-repair_tns 0``, 20
   passes) resized 179 cells and ended at -32.2 ps on ``g_lane[0].u_lane.u_pipe_gate.u_icg/ENA``. The first
   slew round found 1,701 nets over (41 clock nets), 2.5 times the count on global route parasitics, held
   268 and gave the rest to ``repair_design``, which stopped with
   ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew93646/Y' and net 'net93640'
   at grid (142785, 7695): found route to 1 pins, expected 15``. The resizer builds its buffer trees from
   the global routes, and on the routed database that net's route reaches one of its 15 pins. The rounds were
   taken out again (3929c36).
2. Without them (3929c36, the stage of 0482087): the same hold and setup repair, 1,075 nets changed, then the
   ECO detailed route in the same session passed 46.0 GB at 20% of its first pass and the kernel ended the
   process (``Out of memory: Killed process ... anon-rss:49004176kB``). The stage now repairs in one session
   and routes in another (a9bf270), which has not run yet.

A trial that builds the repair's trees from placement (``estimate_parasitics -placement``, then the extracted
parasitics read again) is ``build/eco_trial/slew10.tcl``; its first run was ended by the same out-of-memory
kill, and its result is below if it finished.

The trial ran to the end on the routed database (``build/eco_trial/slew10.tcl``, 4 threads, changed nets not
yet routed):

.. list-table::
   :header-rows: 1

   * - Step
     - Nets over (clock nets)
     - WNS at SS (ps)
     - Worst hold (ps)
   * - Extracted, before repair
     - 1,701 (41)
     - -61.9
     - -21.9
   * - Hold (523 buffers) and setup repair
     - 1,701 (41)
     - -33.8
     -
   * - Guard 60 ps (1,392 repaired, 268 held)
     - 376 (41)
     - +0.3
     -
   * - Guard 30 ps (189 repaired, 146 held)
     - 276 (41)
     - +0.1
     -
   * - Guard 15 ps (154 repaired, 81 held)
     - 223 (41)
     - -6.8
     -
   * - Guard 5 ps (162 repaired, 20 held)
     - 174 (41)
     - 0.0
     - -8.8

The stage now does this, with the buffer trees from placement, and a hold repair after the rounds (bff1219).
It has not run as a whole: the changed nets' routes, the hold repair after the rounds and the extraction after
routing are still to come.

Run Hr: target scripts on the detailed route
--------------------------------------------

``scripts/targets/run_all.sh build/flowHr/6_final.odb`` (logs in ``build/targets_Hr/run``), on the detailed route
without the routed repair:

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
     - Verdict
   * - ``clock_skew`` SS
     - ``core_clk`` 116.9 ps at 13,233 registers, 123.1 ps with the 21 macro pins (leading by 49.0 to 73.8 ps);
       ``core_clk`` insertion 668.2 ps (mean); ``ctl_clk`` 25.2 ps, insertion 43.6 ps under ``core_clk``'s;
       ``ring_clk`` 63.7 ps, 47.0 ps from its mean at most
     - FAIL (``core_clk`` skew, ring distance, ``ctl_clk`` insertion)
   * - ``clock_skew`` FF
     - ``core_clk`` 81.2 ps, 83.2 ps with the macros; ``ctl_clk`` 45.5 ps under; ``ring_clk`` 35.9 ps, 23.1 ps
       from its mean
     - FAIL
   * - ``shift_timing`` SS and FF
     - hold -243.8 ps at SS and -154.1 ps at FF, on ``ring_out[199]``; setup +1,533.2 and +1,955.4 ps; all
       14,437 register clock pins reached by ``scan_clk``
     - FAIL
   * - ``clock_trunk``
     - 491 trunk nets with wire below M6 (6,712 um, pin access included, against 15,715 um on M6 and M7)
     - FAIL
   * - ``slvt_share``
     - 6.09%
     - PASS
   * - ``hold_share``
     - 3.69% of standard cell area
     - PASS
   * - ``utilization``
     - 56.4%
     - PASS
   * - ``scan_chains``
     - 16 chains of 900 and 901, two lockups, none ending on a synchronizer, after the fix in 6e3e017 (the script
       knew only DLLx1 as a lockup, and repair had sized ``scan_lockup_0`` to DLLx3); before it, chain 14 stopped
       at 621
     - PASS (6e3e017)
   * - ``reset_x``
     - four-state reset simulation
     - PASS

The scan shift simulation (``tests/scan_shift/run.sh build/flowHr/6_final.v``) shifted all 16 chains (901
flip-flops, 909 cycles compared each, 348 s).

Causes read from these reports:

- ``core_clk`` insertion is 668.2 ps routed against 564.9 ps after the tree (run H's tree report), and its skew
  116.9 ps against 72 ps. The tree is sized with clock wire estimated on M6 (``set_wire_rc -clock -layer M6``),
  but every net that feeds a clock pin is routed on the signal layers, where the resistance per um is several
  times M6's. At global route 39 clock nets were already over 75 ps (leaf nets up to 160 um across, behind
  the split lane beat gates and on the ring's leaves).
- 443 of the 491 trunk nets below M6 have their first such shape shorter than 2.5 um: legs of M2 to M5 just
  outside the script's 1.0 um pin access window, on the last net of the delay chains (129 ``clock_delay``
  nets), the tree's upper nets (``clknet``) and the gate drivers' inputs (12). The rest, 48, carry longer wire.
- The shift hold miss is an output port: ``ring_out[199]``, launched by a ring register at about 240 ps of
  insertion, is held against an external delay referred to a core register's clock at 547.8 ps. With the
  tester clock on every domain the ring's early clock shows as hold at its own ports.

Run Hr: hand-off views and the chip-level grade
-----------------------------------------------

``flow/views.sh`` of 3929c36 on ``build/flowHr`` (``VIEW_DIR=build/views``) built the GDS copy, netlist, SPEF,
the three timing models (each corner in its own session, written without the input driving cells), the LEF,
the two SDC files and the pin map, and read each back (GDS in KLayout: top cell ``hje``, 395.280 by 199.800
um). The SS and TT models matched the block's own port timing (4,120 figures each); the FF model failed on
3 of 3,459 figures:

.. code-block:: text

   compare: FAIL ring_out[537]: clock to output 194.17 in the model, 186.66 in the design
   compare: FAIL ring_out[529]: clock to output 194.67 in the model, 187.13 in the design
   compare: FAIL ring_out[489]: clock to output 194.15 in the model, 186.68 in the design
   compare: FF FAIL, 3 of 3459 figures outside the tolerance

These are 4.02 to 4.04% against the 4% that the script allows the FF model's clock-to-output, which it times
with the late analysis's slews. The abstract, the three models and the pin map were copied into ``views/``
and ``doc/pin_map.rst`` as ``VIEW_COMMIT`` does, and ``signoff run ... --only rebuilt`` passed on them (5 of 5,
``build/signoff/rebuilt_Hr``).

``tests/chip_grade/run.sh build/views`` sourced the grade's chip-level script on these models and timed every
block pin in use at SS, TT and FF (PASS for coverage). Its figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Worst transition slack (ps)
   * - SS
     - 8.09 (``ring_rst_n``)
     - -394.54 (``ring_out[0]``)
     - -0.40 (``m_match_tready``)
   * - TT
     - 308.66
     - -240.99 (``ring_out[0]``)
     - 27.10
   * - FF
     - 476.28
     - -195.08 (``ring_out[0]``)
     - 36.99

The small top delays its own registers' clocks by chains sized to run B's insertion delays, where the ring's
tree was delayed to the core mean (614 ps). Run H's ring tree keeps its own insertion (about 240 ps), so the
top's ring registers are clocked far later than the block's and its ring hold checks fail by the difference.
The chains have not been resized to run Hr's insertion, so these hold figures judge the test top, not the
block.

The routed repair stage of bff1219, repair half
-----------------------------------------------

``flow/5_3_eco.tcl`` of bff1219 ran once outside make on run H's routed database (``FLOW_DIR=build/flowH``,
4 threads, log ``build/eco_H_repair_try.log``), beside the sign-off run: hold repair (523 buffers), setup repair
to -33.8 ps, the four slew rounds (1,701 nets over, then 376, 276, 223 and 174 with 41 clock nets among
them; setup +0.4 ps after the last round), and the hold repair after them (8 buffers). 4,479 nets changed.
Its ``global_route -end_incremental`` on those nets had run for more than 20 minutes when this record was
written; the route session (``flow/5_3_eco_route.tcl``) has not run.

Run Hr: sign-off
----------------

``signoff run signoff/hje.toml -D flow=build/flowHr -j 8 --out build/signoff/hje_Hr --record``, with the
configuration of 3929c36, ran from 03:32 to 05:10 UTC and ended ``SIGNOFF FAIL hje (not signed off): 23
passed; failed: ir, slack, electrical, rebuilt; open: clocks, sdc``. Its figures are in ``runs/signoff.csv``
(setup -0.753 ns, hold -0.233 ns, cell area 13,521 um2, wire 1.356 m, power 159.0 mW). The groups:

.. code-block:: text

   PASS  lock, design, size, structure, bench (17 of 17), coverage, placement, crossings, equiv, mutants,
         gatesim (24 of 24), rtl, lvs (7 of 7), grid (7 of 7), power, parasitics, corners (11 of 11),
         drc (3 of 3), exceptions, constrained (19 of 19), macros (19 of 19)
   N/A   frozen, antenna (the kit has no antenna rules)
   FAIL  electrical: slew 3,843 pins over at SS, 1,143 at TT, 773 at FF, worst _71972_/B 456.5 ps;
         capacitance no longer fails
   FAIL  slack: setup func SS -753.1 ps (scan_lockup_1/Q to u_ring.stage1[0] SI, 70 endpoints);
         output_setup func SS -278.1 ps (u_ring.stage1[365] to scan_out[14]); hold func -15.7 ps SS,
         -9.4 ps TT, -21.9 ps FF (704 endpoints at FF); output_hold shift -233.3 ps SS (ring_out, 544 of 663)
   FAIL  ir: only the pending row, which no longer fails: 0.89% on VDD, 0.79% on VSS
   PASS  routing (6 of 6, 5,638 s), goals (4 of 4)
   OPEN  clocks: slew 106.8 ps at TT on 247 of 14,416 clock pins (u_heap.g_bank[1].command_row[7] CLK);
         port_skew shift 361 ps at SS and 266 ps at TT against 250 ps (u_ring.ring_out[197] at 220 ps,
         mean 582 ps; 1,088 of 1,968 port registers)
   OPEN  sdc: scan_in and scan_out in func, [0, 0] ns against the mean clock arrival at SS (max above 0)
   ERROR rebuilt: the views were not yet committed when the run started; --only rebuilt passed afterwards

OPEN means that each failing item stood under a row of ``signoff/pending`` as it was when the run started
(run B's rows); the rows now carry run Hr's figures.

``signoff/pending`` now lists what fails on run Hr, and the rows for capacitance and static drop are removed.
