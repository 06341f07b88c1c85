Run O again: the M6 short over staging macro 3
===============================================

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

Both nets run on the M6 track at y = 18.576 um: ``net81823`` (``place81823/Y`` to ``wire108051/A``) from x =
177.276 to 181.584 um, where it goes up to M7 and down to the track at y = 17.232 um, and ``beat_data[124]``
(``_71533_/Y`` to ``place74342/A``) from x = 180.972 to 182.508 um, a jog up from the track at y = 17.424 um
and back down to the one at y = 18.384 um. A listing of the wires in the window x 176 to 184 um, y 16.5 to
19.5 um (a Python script over the database's wire codes, not committed) shows every M6 track from y = 16.528
to 18.640 um taken across the short's span by other nets, the VSS and VDD stripes at y = 18.73 and 19.11 um
above them, and the M7 tracks at x = 180.56 to 180.88 um free. A move of either net's jog within M6 therefore
needs another net moved too; no hand edit of the wires was made.

A repair stage that routes the two nets again
----------------------------------------------

efed1e1 added a stage after the detailed route (``flow/5_2_route_repair.tcl``): it read the route's report,
took the wires off every signal net that a short names, and ran the router again on the routed database one
pass at a time (``detailed_route -single_step_dr`` and ``drt::step_dr``): one incremental pass over the whole
die, in which the router routes only the nets without wires, then passes on the tiles with violations only.
On the platform's example design (``gcd``, two nets bared) the first pass left 4 violations and the next none,
and the drt checker found the same 5 violations on the result as on the example's own route. It also stopped,
as it must, on a report with a line it could not read and on one with an unknown source kind.

On run O's routed database it failed: pin access took 4:34 with every wire in place, and the pass over the
die reached 37.2 GB at 40% and stopped with ``[ERROR DRT-1231] Pin g_lane\[1\].u_lane.g_slot\[1\].last_byte\[0\]$_DFF_P_/SE
does not have access point`` (``build/flow/logs/5_2_route_repair.log``). Pin access had been computed again
with the other nets' wires over the pins. The same script with ``-no_pin_access`` added, so that the router
keeps the access points of the detailed route in the database, was run by hand on a folder of its own
(``build/flowP``) and stopped with the same error at the same point (37 GB at 40%). So the router, run again on
this routed database, cannot reach that pin: the cause (why a pass that should route only the two bare nets
reaches a scan enable pin) was not found. The stage was taken out again (f384a77), so that ``make`` builds the
layout that sign-off judges. The short stays open, on pending rows for the ``routing`` and ``lvs`` groups.

The rest of the flow
--------------------

``make gds`` at f384a77 then ran the extraction (97 s), the routed repair (519 s), fill (90 s) and the GDS
(28 s) on the detailed route with its short. The routed repair's own timing gives run O's figures: setup
-5.97 ps on one endpoint after the repair, hold -6.83 ps.

Sign-off figures renewed
------------------------

``signoff run signoff/hje.toml -D flow=build/flow -j 12 --only placement,slack,exceptions --out build/so_rec
--record`` at d60e377 on this folder: SIGNOFF PARTIAL, ``placement`` (4 of 4) and ``exceptions`` (3 of 3,
1,530 s) pass, ``slack`` open on its pending rows (setup -5.97 ps at SS on one endpoint, hold -6.83 ps at FF on
two). It wrote cell_area_um2 = 14,345, excepted_endpoints = 15,059, setup_slack_ns = -0.005971 and
hold_slack_ns = -0.006829 to ``runs/signoff.csv``; synth_cells = 53,767 came from ``--only
lock,design,bench,coverage,mutants,size --record`` at efed1e1 (all six pass). The ``routing``, ``lvs``,
``drc``, ``power`` and the other layout groups were not run in this session.
