Run O again: the M6 short over staging macro 3 and its wire ECO
===============================================================

Run O's flow was run again from an empty folder (``build/flow``, ``make detail-route`` at 706d51f, whose flow
files are run O's), because the machine's build folder was gone. Every stage gave run O's figures: global route
-33.14 ps worst and -823.65 ps total setup at SS, hold -2.89 ps, and the detailed route's violation counts after
each of its 40 passes are run O's to the last::

  46919 11046 8988 652 168 80 68 61 48 48 33 30 29 29 18 18 17 17 11 11
  11 7 7 6 6 6 6 5 5 2 2 1 1 1 1 1 1 1 1 1

Stage times: synthesis 72 s, global placement 421 s, detailed placement 69 s, clock tree 405 s, its repair
811 s, route balance 763 s, global route 281 s, detailed route 12,956 s (router 3:30:50 on 8 threads, peak
39.6 GB; pin access 3:25, track assignment 0:28, first pass 28:24).

The short
---------

The router stops with one violation (``build/flow/5_2_route_drc.rpt``)::

  violation type: Short
  	srcs: net:beat_data\[124\] net:net81823
  	bbox = (180.9490, 18.5600) - (181.6110, 18.5920) on Layer M6

Both nets run on the M6 track at y = 18.576 um, over staging macro 3 (x 178.69 to 187.05 um):
``net81823`` (``place81823/Y`` to ``wire108051/A``) from x = 177.276 to 181.584 um, and ``beat_data[124]``
(``_71533_/Y`` to ``place74342/A``) from x = 180.972 to 182.508 um, a jog up from the track at y = 17.424 um
and back down to the one at y = 18.384 um. The router's own repair passes do not clear it, and routing the two
nets again on the routed database, one router pass at a time, stopped in the router's pass over the whole die
with DRT-1231 on a scan enable pin that neither net reaches (efed1e1, with and without ``-no_pin_access``).

The wire ECO
------------

``scripts/reports/route_window/list_shapes.py`` lists every M5, M6 and M7 shape (wires at their width, the
metal of every via, power stripes and their vias, macro obstructions) in x 170 to 195 um and y 12 to 30 um of
``5_2_detail_route.odb``, and ``free_tracks.py`` finds the free tracks in it. Every M6 track from y = 15.056 to
18.640 um is taken between x = 180.5 and 182.8 um, so ``beat_data[124]``'s jog has nowhere else to go. But
``net81823`` needs its part of the track only to reach an M7 drop at x = 181.584 um, from which it runs down
to y = 15.632 um, east, and up on M7 at x = 186.320 um to y = 27.280 um, where it turns east to its load. The
M7 track at x = 180.240 um is free from y = 18.576 to 27.280 um, and the M6 track at y = 27.280 um is one of
six in the window that are free from x = 180.240 to 186.972 um (``free_tracks.py`` with the net's own wires
left out).

The stage ``5_2_route_eco`` (``flow/5_2_route_eco.sh``, after ``5_2_detail_route`` in ``make detail-route``)
makes that move: ``flow/5_2_route_eco.py`` takes 13 of ``net81823``'s wires off (from its M6 wire east of
x = 180.240 um to the M7 riser at x = 186.320 um) and puts 5 on (the shortened M6 wire, a via up, M7 to
y = 27.280 um, a via down and M6 east to x = 186.972 um). The net's segments go from 38.346 to 32.458 um. The
script refuses a route whose report lists a violation that its table is not for, or whose wires differ from
the table, and it checks that the wire written again from its decoded paths equals the wire before anything is
changed. The router's rule check (``drt::check_drc``) on the box around the move (x 175.3 to 189.0 um, y 13.6
to 29.3 um) lists 5 violations on the detailed route and 4 after the move: the short is gone, and the 4 left
are ``Lef58EolKeepOut`` markers (on ``net66965``'s M4 at the macro's east edge and on ``beat_data[126]`` and
``net94006`` at x = 175.8 um) that the check lists before the move as well and that the detailed route's own
report does not list; ``flow/route_drc_compare.py`` fails the stage on a short or on any violation not there
before (``tests/route_eco_bad/run.sh`` shows it failing on a short left, a new violation and an unread line).
``flow/5_2_route_eco.py`` itself was run by hand on two bad inputs in folders of their own: with the report's
box moved by one track it stopped with "no change is for the violation Short ...", and on the ECO's own
output, whose wires are already moved, with "the wire to take off ('seg', 'M6', (177276, 18576), (181584,
18576)) is on the net 0 times". Those two runs need the routed database, so they are not in ``make ci``.

The rest of the flow
--------------------

``make gds`` at f295dd3 ran the ECO stage (35 s), the extraction (100 s), the routed repair (538 s), fill and
the GDS (27 s) on the moved wires. The routed repair's own timing gives run O's figures: setup -5.97 ps on one
endpoint after the repair, hold -6.83 ps.

Sign-off
--------

``make signoff`` at f295dd3 on this folder (``build/flow``, O ECO sign-off; views, the sign-off command with
``-j 8``, the project's target scripts and the scan shift simulation) ended ``SIGNOFF FAIL hje (not signed
off): 23 passed; failed: routing, lvs, rebuilt, record; open: slack, clocks, electrical``::

  FAIL  lvs          7 of 8 items passed, 859 s
          fail pending/shorts: nothing fails under the pending row hje:lvs:shorts: remove the row
  PASS  power        5 of 5 items passed, 1003 s
  OPEN  electrical   7 of 13 items passed, 1332 s      (721 pins over at SS, 359 at TT, 295 at FF)
  OPEN  slack        33 of 36 items passed, 1334 s     (setup -5.97 ps at SS, hold -6.83 ps at FF)
  PASS  drc          3 of 3 items passed, 1582 s
  OPEN  clocks       17 of 19 items passed, 2500 s     (49.3 ps at TT on one register clock pin)
  PASS  ir           2 of 2 items passed, 2676 s       (VDD 0.68%, VSS 0.82%)
  FAIL  routing      6 of 8 items passed, 3338 s
          fail pending/shorts: nothing fails under the pending row hje:routing:shorts: remove the row
          fail pending/rules/Short/M6: nothing fails under the pending row hje:routing:rules/Short/M6: remove the row
  FAIL  rebuilt      2 of 5 items passed, 2 s          (the committed timing models were run N's)
  FAIL  record       18 of 19 items passed, 0 s
          fail timed_endpoints: 53488, recorded as 51598 (within 1.03e+03)

``routing`` found 0 shorts, 0 rule violations and 0 of 102,429 signal nets open (wire length 1,380,738 um,
1,217,793 vias); the three pending rows for the short were removed. ``make views`` failed on its own FF
comparison (33 of 3,431 figures out, all ``ring_out`` clock to output, 4.0 to 4.4% against 4%) as on run N,
and its SS and TT comparisons pass; its three timing models are committed as built. ``signoff run
signoff/hje.toml -D flow=build/flow -j 12 --only slack,rebuilt --out build/so_slack --record`` then passed
``rebuilt`` (5 of 5), left ``slack`` open on its pending rows and wrote the same three slack figures to
``runs/signoff.csv``; ``--only constrained --record`` (``build/so_con``) wrote ``timed_endpoints``. The project's target scripts gave run O's figures (``core_clk`` skew 94.2 ps at SS, the
clock transition, shift hold at FF and clock trunk scripts fail as listed in the README), and the scan shift
simulation shifted 16 of 16 chains (299 s).

``make signoff`` was then run again on the same folder at 05cd901, with the pending rows removed, the new
timing models committed and ``timed_endpoints`` renewed (O ECO sign-off 2, ``build/signoff/hje``)::

  PASS  lvs          7 of 7 items passed, 1126 s
  OPEN  electrical   7 of 13 items passed, 1177 s      (721 pins over at SS, 359 at TT, 295 at FF)
  OPEN  slack        33 of 36 items passed, 1182 s     (setup -5.97 ps at SS, hold -6.83 ps at FF)
  PASS  drc          3 of 3 items passed, 1460 s
  PASS  ir           2 of 2 items passed, 1494 s
  OPEN  clocks       17 of 19 items passed, 2603 s     (49.3 ps at TT on one register clock pin)
  PASS  routing      6 of 6 items passed, 3272 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN hje (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed (5 of 5). Every open item is on its pending row. The make target still exits non-zero:
``flow/views.sh`` fails its FF comparison as above, and 7 of the 14 target scripts fail (``clock_skew`` at SS
and FF, ``clock_transition`` at SS, TT and FF, ``shift_timing`` at FF, ``clock_trunk``), with run O's figures.
The scan shift simulation shifted 16 of 16 chains.

