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
