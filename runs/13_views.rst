Hand-off views on run B
=======================

The hand-off views were rebuilt by ``flow/views.sh`` as a trial on run B's routed database
(``FLOW_DIR=build/flowB VIEW_DIR=build/views_dev``, database of 24 December, 06:58). The views that chip
integration receives will be built the same way from the next routed run, so no view of run B is committed.

What the first views got wrong
------------------------------

The views of run 12 (``build/views_B``) had five faults, each found while the views script was rewritten.

The timing models carried none of the long-life grade. ``write_timing_model`` sets the SDC's port delays, loads
and derates aside while it builds a model, so a model written with the grade and one written after
``unset_timing_derate`` came out identical at SS. The views script now times each model on copies of the
corner's cell views whose ``cell_rise`` and ``cell_fall`` tables are scaled by the grade's factors, read with
``read_liberty -max`` (late) and ``-min`` (early), and on copies of the SPEF whose resistances are scaled by the
net derate. The factors come from the grade script itself, sourced at each corner by ``flow/views_grade.tcl``
with the timer's commands recorded.

The SS model of run 12 was written without wire parasitics. Its session extracted them but never read them, so
``core_clk`` showed 2.32 fF where the extracted net has 19.73 fF. Every model session now reads the SPEF.

``set_drive 0`` did not remove the SDC's ``BUFx2_ASAP7_75t_R`` driving cells, so a driver was counted into every
input arc. On ``core_clk`` alone it added 78.5 ps to the tree's earliest insertion delay in the SS model
(506.1 against 427.6 ps). The model and port-timing sessions now read the constraints with ``set_driving_cell`` turned into a
no-op.

``write_abstract_lef -bloat_occupied_layers`` obstructs the whole outline on every layer from M1 to M9, and on
the six threshold-voltage implant layers, so its M9 obstruction covered the ``VDD`` and ``VSS`` pins. The views
script keeps the tool's pins and replaces its obstructions: M1 to M8 over the whole outline, and M9 everywhere
except over the supply straps. The SDC views were plain copies of the mode files, which source the sign-off
command's SDC procedures and ``constraints/hje_grade.tcl`` and need ``SIGNOFF_CORNER``. They are now written with the reference
registers resolved, the grade merged and no flow variable left.

The views of run B
------------------

The abstract is 395.28 by 199.80 um. Its 1,623 signal pins lie as placed (545 on M4, 531 on M5, 544 on M6 and
3 on M7), and ``VDD`` and ``VSS`` are 37 and 38 straps on M9. Its obstructions cover M1 to M8 whole and M9 in
220 rectangles beside the 73 supply straps. Read back in OpenROAD, every pin matched the database's shape for
shape.

The SPEF is the flow's one extraction with the platform's rules. It equals sign-off's ``SS.spef`` of run B line
for line apart from the date, and the TT and FF files are links to it.

The func view counts its budgets from ``g_lane[0].u_lane.expected[122]$_DFF_P_`` (``core_clk``),
``u_csr.s_axil_rdata[10]$_SDFF_PN0_`` (``ctl_clk``) and ``u_ring.stage1[292]$_SDFF_PP0_`` (``ring_clk``), and
the shift view from ``u_ring.stage1[277]$_SDFF_PP0_``. Both read without a warning on the netlist alone.
``check_setup`` then finds nothing open in func. In shift it lists 26,568 unconstrained endpoints, because
OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so the registers behind the clock
gates are untimed in shift there. Sign-off times them, and the flow leaves ``scan_en`` free for that reason.

Timing models against the block's own timing
--------------------------------------------

``scripts/views/compare_models.py`` compares each model with the block's own STA at the same corner
(``flow/views_ports.tcl``). That session reads the kit's views, the routed SPEF and the functional constraints
with the grade, moves every port budget to the clock port with no uncertainty, and records each port's worst
setup and hold slack, its net capacitance and its load. A setup time is then the period less the setup slack,
a hold time the negative hold slack, and an output's latest and earliest arrival the period less its setup
slack and its hold slack. A figure passes within 2% or 3 ps (capacitance within 2% or 0.01 fF). The reset ports
are shown but not held to the tolerance, because their bound is a ``set_max_delay -ignore_clock_latency``.

.. list-table:: Largest difference, model less design, on run B (ps; capacitance in fF)
   :header-rows: 1

   * - Figure
     - SS, run 12
     - SS
     - TT
     - FF (hold view)
   * - Input setup
     - -181.97 (``ring_in[421]``)
     - 2.98 (``ring_in[457]``)
     - 3.66 (``scan_in[13]``)
     - 14.59 (``m_match_tready``), shown only
   * - Input hold
     - -257.65 (``scan_in[6]``)
     - 4.01 (``scan_in[6]``)
     - 3.26 (``scan_in[13]``)
     - 2.55 (``scan_in[13]``)
   * - Clock to output
     - -686.95 (``scan_out[13]``)
     - -4.85 (``s_key_tready``)
     - -2.98 (``s_key_tready``)
     - 14.39 (``ring_out[543]``), earliest
   * - Input capacitance
     - -17.40 (``core_clk``)
     - 0.00
     - 0.00
     - 0.00
   * - Figures outside the tolerance
     - 3,322 of 4,120
     - 0 of 4,120
     - 0 of 4,120
     - 0 of 3,459

Run 12's FF model fared no better: 2,503 of 4,120 figures fell outside, with input hold 50.0 ps short on
``ring_in[410]``, which would have hidden a hold miss at the chip level.

Two trial runs failed 54 figures at SS and at FF on 27 ports that reach no register (the 26 unread register
inputs such as ``s_axil_wdata[31:12]``, and ``scan_en``, which the constraints hold at 0). OpenSTA's
``slack_max`` and ``slack_min`` properties read 0 on such a port, and INF only when some earlier query had
happened to search it, so timing the whole design first did not cure it. The port timing session now asks
``find_timing_paths`` about every port that reads 0 both ways and records it as INF when no path starts
there. The last full ``flow/views.sh`` run on run B (31 minutes) still had the earlier script; its port timing
and comparisons were then run again with this one (``build/views_dev_ports.sh``, the same commands), and every
other view in ``build/views_dev`` is from that full run.

The SS and TT models now agree with the block within 5 ps everywhere, and the derate emulation itself is
exact: on ``m_match_tdata[63]`` at FF, the earliest arrival timed on the scaled views was 360.03 ps against
360.45 ps with the grade's derates. Two differences remain at FF, and both are shown by the script rather than
failed. The FF model carries the clock's late derate (1.1235) on data too, where the grade has 1.05, so its
input setup times are up to 14.6 ps pessimistic, which matters to no sign-off check at FF. Its clock-to-output
arcs come from a model timed on the early views alone, but the model writer times every arc with the max
analysis's slews and pin capacitances, which put them 4.9 to 14.4 ps (at most 3.2%) after the block's own
earliest arrival. That tolerance is 4% for the hold view alone.

The SS model's single clock-to-output arc is the latest arrival. Against the block's earliest arrival it is
later by 129 ps (``s_key_tready``), 140 to 144 ps (``m_match_tdata``), 162 to 169 ps (``s_axil_*``), 170 to
198 ps (``ring_out``) and 148 to 202 ps (``scan_out``). A chip-level hold check at SS on the block's outputs
gains that much wrongly from the SS model. ``make views`` prints this table for each run in
``compare_ss.txt``.

The reset ports keep a model arc that counts from the clock port (for example ``core_rst_n``, setup -333.5 ps in
the SS model against 166.3 ps of the block's ``set_max_delay`` bound). ``scan_in[15]``, ``scan_out[14]`` and
``scan_out[15]`` start or end chains in the ring, so their model arcs are against ``ring_clk`` while the
functional constraints time them against ``core_clk``. These are listed as notes and not compared.

The earliest clock-to-output is not an arc of the SS and TT models, whose single clock-to-output arc is the
latest arrival. The difference is what a chip-level hold check at SS on the block's outputs gains wrongly from
the SS model.

A bad input
-----------

Each read-back was run once on a bad input, on run B's files (``build/views_dev_bad``):

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``compare_models.py``
     - SS model with the ``ring_in[5]`` setup arc raised by 20 ps
     - ``FAIL ring_in[5]: input setup -239.00 in the model, -260.22 in the design``, exit 1
   * - ``compare_models.py``
     - SS model cut after 20,000 lines
     - ``4 groups left open``, exit 1
   * - ``compare_models.py``
     - missing port timing file
     - ``FileNotFoundError``, exit 1
   * - ``views_check.tcl``
     - run 12's abstract
     - ``FAIL an obstruction on M9 covers a supply pin`` for all 73 straps, exit 1
   * - ``views_sdc_check.tcl``
     - func view with one reference register misspelt
     - ``STA-0363 pin ... not found`` and ``STA-0130``, exit 1
   * - reference scan in ``views.sh``
     - run 12's ``hje_func.sdc``
     - six lines found (the sign-off SDC procedures, ``flow_scan_free``, the grade's path, ``at_mean_arrival``)
   * - ``check_gds.py``
     - run B's GDS against a height of 190.8 um
     - ``expected 395.28 by 190.8 um``, exit 1

What was not checked
--------------------

- The views were built from run B only. The final views, and the files in ``views/``, come from the next
  routed run.
- The abstract was read back in OpenROAD and compared with the database, but no chip-level placement or
  route used it.
- No chip-level timing run read the models. The clock ports' ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs were not compared with the block's own latencies.
- The reference registers were chosen at SS alone. Whether a TT or FF session would pick others was not
  checked.
- ``VDD`` and ``VSS`` appear in every model as plain inputs, as the model writer makes them.
- The GDS was read back for its top cell and size only. DRC and LVS are sign-off's.
