Run J: routed repair by flavor swaps, views and release 1.0
==========================================================

Run J's detailed route (``build/flowJ``, flow and constraints of 7f93311, ``runs/21_run_j.rst``) taken
through the routed repair stage of 97f7c05 (``flow/5_3_eco.tcl`` with ``flow/vt_swap.tcl``), fill, GDS, the
views and the whole sign-off from a clean checkout.

Why the repair swaps flavors only
---------------------------------

The routed repair of 0c8dd44 buffered and resized cells, so the nets it changed had to be routed again.
On run J that route did not fit in the machine's 47 GB: routing the 9,047 changed nets among the others'
wires passed 43 GB at 20% of the first pass on 8 threads, 1.6 times the full route at that point, and a trial
with the wired nets' guides cleared was no smaller (17.8 GB at 10%, ``build/drt_test``). Rerouting the whole
design fitted (2:55, 39.1 GB peak) but moved every clock net's wires and left setup at -175.3 ps
(``runs/21_run_j.rst``).

The platform's three cell flavors share their abstracts: a script over the three standard cell LEF files
found that the 212 R, L and SL triplets differ only in their names and in the implant layers (RVTN, LVTN,
SLVTN and the P ones) of their obstructions. A cell swapped to another flavor keeps every pin shape, so every
wire stays as routed and the database needs no new route. The stage now does only that:

1. It extracts the routed parasitics and checks in the session that every flavor triplet has the same size,
   site, pins and obstructions apart from the implant layers (``check_flavor_abstracts``).
2. It returns the tree's cells to LVT (15 cells of one branch had been swapped to SLVT by setup repair at
   global route).
3. Setup passes swap the cells on the failing setup paths one flavor faster, and undo a swap where the cell's
   hold slack ends negative and worse. Hold passes swap the cells on the failing hold paths one flavor
   slower, only where the cell has more than 8 ps of setup slack, and undo a swap where that slack ends under
   2 ps. No cell that drives a clock net is swapped, and SLVT stays under 25% of the standard cells.
4. It checks that no instance was added, removed or moved and that every changed master differs from its
   old one by flavor only (``vt_check_only_flavors``).

Two faults were found in the trial session (``build/vt_trial``) and fixed before the stage ran:

- A slack query after ``find_timing_paths`` may search again and free the path ends: the next
  ``get_property ... points`` crashed in ``PathExpanded::expand`` (signal 11). The pass now collects its
  cells before it asks for any slack.
- After ``replace_cell`` the timer's kept worst slack went stale: ``report_worst_slack -max`` gave -765 ps and
  then -1,861 ps while ``find_timing_paths`` found no path under -100 ps; after ``sta::delays_invalid`` it
  gave -15.75 ps. Every pass now has the whole design timed again after its swaps, before it judges them,
  and the stage's reports come after the same call.
- Timer and database name instances with brackets differently (``a[1]`` against ``a\[1\]``), so a lookup of
  the database instance by the timer's name found none of them, and the first trial's hold passes swapped
  nothing on the bus registers. The pass now works on the timer's instance objects.

The repair's own checks are shown failing on bad inputs by ``tests/vt_swap_bad/run.sh`` (part of
``make ci``): an SL abstract whose AND2x2 pin A is moved by 9 nm, an instance given another cell, an instance
moved and an instance added each stop the check with its own message, and the good input passes.

Result on run J (``build/flowJ/logs/5_3_eco.log``, the flow's extraction and constraints, SS and FF)
---------------------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, worst (ps)
     - Setup, failing endpoints
     - Hold, worst (ps)
     - Hold, failing endpoints
   * - Detailed route, extracted
     - -83.8 (TNS -1,637.6)
     - 
     - -19.77
     - 
   * - Tree's 15 cells back to LVT
     - -58.65
     - 58
     - -28.84
     - 1,003
   * - Nine setup passes (467 swaps kept)
     - -15.77
     - 4
     - -26.76
     - 1,003
   * - Four hold passes (1,223 swaps kept)
     - -15.77 (TNS -48.49)
     - 4
     - -18.82
     - 220

1,705 cells changed flavor; SLVT went from 5,947 to 6,231 of 96,145 standard cells (6.2% to 6.5%). The four
setup endpoints left are the enables of ``g_lane[0].u_lane.u_pipe_gate`` split gates (worst
``g_lane[0].u_lane.fetch_request`` to ``u_icg_split_4/ENA``), whose paths are SLVT throughout: a gate copy's
clock pin leads its registers by its subtree, so its enable has less than a cycle. The hold endpoints left
have no cell with setup slack to give or are all RVT already, mostly hold buffer chains at the input ports,
the macro write data and the control-to-core toggles (worst ``u_csr.clear_toggle`` to
``u_control.clear_seen``, -18.8 ps); they need buffers, which only a stage before detailed routing can add.

Views (``make views`` on run J's final database, ``build/views``, 97f7c05)
----------------------------------------------------------------------

All three models pass the comparison with the block's own timing at their corner on the routed parasitics
(``flow/views.sh``, ``scripts/views/compare_models.py``); the FF clock-to-output that failed at 4.02% on run Hr
passes. The largest differences, model minus design, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures
     - Input setup
     - Input hold
     - Clock to output
     - Capacitance
   * - SS
     - 4,094
     - 2.88 (``m_match_tready``)
     - 4.18 (``s_key_tkeep[13]``)
     - 5.24 (``scan_out[15]``, of 1,517.9)
     - 0.00
   * - TT
     - 4,094
     - 2.22 (``m_match_tready``)
     - 3.22 (``s_key_tkeep[5]``)
     - 4.29 (``scan_out[15]``, of 1,093.3)
     - 0.00
   * - FF (hold view)
     - 3,431
     - 14.57 (``m_match_tready``, shown only: the FF model carries the late clock derate on data)
     - 2.16 (``s_key_tdata[215]``)
     - 14.85 (``scan_out[15]``, of 704.2; held to 4.0%)
     - 0.00

The SS and TT models have no arc for the earliest clock to output, which the comparison shows without a
tolerance (262.4 ps on ``scan_out[15]`` at SS); the FF model is the hold view. The abstract and the pin map
came out the same as run Hr's (the pins and outline are fixed); the three timing models changed and are
committed.

Chip-level grade on run J's models (``tests/chip_grade/run.sh build/views`` and ``bad_inputs.sh``, 15e8073)
-------------------------------------------------------------------------------------------------------

The grade's chip-level script, sourced in the small top that instantiates the block, timed every block pin
in use at SS, TT and FF with the chip's registers balanced to the models' insertion delays::

  chip_grade: core_clk registers early 593.71 late 757.22, block pin 61.92, model insertion 491.12 to 725.03
  chip_grade: ctl_clk registers early 545.59 late 697.24, block pin 68.61, model insertion 490.86 to 623.03
  chip_grade: ring_clk registers early 278.04 late 351.54, block pin 69.60, model insertion 192.75 to 279.26
  ...
  chip_grade: PASS, every block pin in use is timed at SS, TT and FF, with the registers balanced to the models

(SS lines shown; TT: ``core_clk`` 363.78 to 552.03, ``ctl_clk`` 358.25 to 450.57, ``ring_clk`` 146.97 to
210.51 ps; FF: 291.96 to 451.27, 280.82 to 349.65 and 120.89 to 174.64 ps.) The small top's own slacks are
not the block's: at FF it reports hold -39.36 ps on ``s_key_tready`` and -16.13 ps on ``s_axil_rvalid``,
where the top's registers sit directly at the pins with no chip-level hold repair. The four bad inputs
(late and early model insertion, a fixed ring chain, models without a timed tree) were each rejected.

The routed repair's extraction dropped the router's patch shapes
----------------------------------------------------------------

The release run's LVS and DRC failed on the GDS of this database (``build/signoff/hje`` of the release
checkout)::

  FAIL  lvs          6 of 7 items passed
        fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374
        20.943 um, on M2 at 200.634 22.023 um, on M2 at 194.376 28.503 um, ... and 7 more
  FAIL  drc          2 of 8 items passed
        fail rule/V1.M2.EN.2: 37000 of 'enclosure of V1 by M2 on one side : 5nm' ...
        fail rule/M2.S.6: 662 ..., rule/M3.S.6: 4542 ..., rule/M4.S.2: 6 ..., rule/V1.S.3: 11 ...

Run Hr's GDS had passed both. The first five places are at ``SDFHx1_ASAP7_75t_L`` registers that the
repair had not swapped (their masters are the same in the detailed route). The DEF written from the
repair's database had 258,929 routing segments against 2,329,401 in the detailed route's, and none of its
166,871 patch rectangles. Three sessions on the detailed route, each writing a DEF, found the cause: with
nothing done, or with one ``replace_cell``, the DEF kept all 2,329,401 segments; after ``extract_parasitics``
it had 258,929. The extraction rewrites the wires it reads and drops the router's patches, and the repair
session then saved that database.

The extraction now runs in a session of its own that saves no database (``flow/5_3_extract.tcl``, stage
``5_3_extract``), and the repair session reads its SPEF. The repair session also counts the codes of every
net's wire when it loads the database and again before it saves it, and stops if they differ
(``vt_check_wire_codes``); on the detailed route they are 5,293,032, and on the database that the release run
streamed 983,200. ``tests/vt_swap_bad/wires.tcl`` shows the check failing on that bad input: after an
extraction in the same session it stopped with ``the wires hold 983200 codes against 5293032 as routed``.

The repair was run again with the two sessions on run J's detailed route (run Jb, ``build/flowJ`` of the main
checkout): the same 1,705 swaps and the same timing on the flow's extraction (setup -15.77 ps, hold
-18.82 ps), the wire check passed, and ``signoff run --only lvs,drc`` on its GDS gave::

  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed

and ``signoff run --only routing`` on the same database (``build/signoff/jb_routing``)::

  PASS  routing      6 of 6 items passed

These are checks of that one database, not a sign-off of the fixed flow: the full run of the flow after the
fix has not been made.

Release run
-----------

A clean clone of main at 15e8073 in ``/work/release`` (its ``build/`` a link to an empty cache folder into
which run J's flow folder was copied, so that every content-keyed stage to the GDS was up to date and the
figures come from that one database), then::

  make signoff FLOW_DIR=build/flowJ SIGNOFF_ARGS=--record

``make views`` rebuilt and read back every view, and the three models passed their comparisons as above;
``signoff run`` then gave (``runs/signoff.csv``, recorded by that run):

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - What failed
   * - lock, rebuilt (5 of 5), size, structure, design, coverage, bench (17 of 17), equiv, gatesim (24 of 24),
       mutants, rtl, placement, grid, power, macros, parasitics, corners (11 of 11), ir, exceptions,
       constrained
     - PASS
     - 
   * - lvs
     - FAIL, 6 of 7
     - ``gds/wires``: the patch shapes, see above
   * - drc
     - FAIL, 2 of 8
     - ``gds/wires`` and five rules, from the same cause
   * - routing
     - FAIL, 5 of 25
     - corner spacing on M2 to M7 (1,167, 9,867, 3,926, 862, 16 and 2 markers) and end-of-line rules, from the
       same cause; the command notes ``no wire has a patch: extract_parasitics drops them, so write the
       database and the DEF before it``
   * - crossings
     - FAIL, 2 of 3
     - ``u_ring_sync.stage[0]`` feeds ``scan_lockup_1`` as well as its second stage
   * - slack
     - FAIL, 31 of 38
     - setup -15.8 ps at SS in func (29 of 17,910 endpoints), hold -18.8 ps at FF in func (159) and shift
       (165), -3.1 ps at TT (3); the pending rows for output setup and output hold, which now pass
   * - electrical
     - OPEN, 7 of 13
     - signal transitions, 3,855 pins over at SS, 1,135 at TT, 730 at FF, as listed
   * - clocks
     - FAIL, 17 of 20
     - clock transitions, 120.5 ps at TT on 218 of 14,420 pins; the pending row for shift port skew, which
       now passes
   * - sdc
     - FAIL, 24 of 26
     - the pending rows for the scan ports' func budgets, which now pass

The verdict line::

  SIGNOFF FAIL hje (not signed off): 21 passed; failed: crossings, routing, drc, lvs, slack, clocks, sdc;
  open: electrical; not applicable: frozen, antenna, levels, faults, record

The run took 10,440 s on 8 jobs, most of it in the routing group, which checked the database in several
tilings once it found markers. The rows that now pass were taken out of ``signoff/pending``, and the rows that fail carry this run's
figures. ``make signoff`` then ran the project's target scripts and the scan shift simulation to the end
(``run_all: 5 of 11 checks failed``, ``scan shift: 16 of 16 chains pass`` in 364 s) and exited with an
error, as it must while checks fail. The same scripts had also run on the same database beside the sign-off
run, from the main checkout (``TARGET_WORK=build/targets_rel``), with the same verdicts; the figures below
are from those logs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_skew`` SS
     - FAIL: ``core_clk`` 131.8 ps (the same with the macro pins, lead 48.4 to 70.2 ps); ``ctl_clk`` 25.2 ps;
       ``ring_clk`` 42.9 ps, 28.4 ps from the ring mean; ``ctl_clk`` less ``core_clk`` -54.2 ps
   * - ``clock_skew`` FF
     - FAIL: ``core_clk`` 99.9 ps (lead 27.0 to 42.5 ps); ``ring_clk`` 27.3 ps, 15.5 ps from the mean;
       ``ctl_clk`` less ``core_clk`` -56.5 ps
   * - ``shift_timing`` SS and FF
     - FAIL: shift hold -0.5 ps at SS and -18.8 ps at FF; setup 1,514.8 and 1,889.8 ps; 14,441 of 14,441
       register clock pins reached by the tester clock
   * - ``clock_trunk``
     - FAIL: 495 of 2,908 trunk nets with wire below M6
   * - ``slvt_share``, ``hold_share``, ``utilization``
     - PASS: 6.46%, 3.71%, 56.4%
   * - ``scan_chains``, ``scan_select``, ``reset_x``
     - PASS: 16 chains of 900 and 901
   * - scan shift simulation
     - PASS: 16 of 16 chains (338 s)

``ctl_clk`` now arrives 54.2 ps before ``core_clk`` at SS, against 25.6 ps on the detailed route before the
repair: the 15 tree cells of one ``core_clk`` branch that went back to LVT made that branch, and so
``core_clk``'s mean, later.

``signoff run signoff/hje.toml --release`` runs the whole sign-off again under the release bars, about two
and a half hours on this machine; it was started on the same database and stopped after two minutes, since
with eight rows in ``signoff/pending`` its bar (nothing may be open) cannot pass. Release 1.0 is therefore
released, not signed off.
