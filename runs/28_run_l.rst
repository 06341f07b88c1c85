Run L: the repaired register commands laid out, with hold buffers in the repairs
=================================================================================

Run L is the first layout of the RTL of 8f05def, whose register slave and core control were changed after the
freeze (specification, section RTL freeze): command writes that meet before the apply now merge into one
request, a write taken before the core leaves reset carries no command, and the slave takes no write while a B
response waits. The tests that fail on the RTL before the change are in the bench runs ``commands``,
``registers`` and ``reset_min``. The flow is that of 752879e in ``build/flowL``: run K14's flow, the flow
constraints of 9d8ee3f (the exception between the engine and the ring names the scan links through the ring's
lockup latches) and hold repair that may use ``HB4xp67``. Every stage ran from synthesis on an empty folder, on
8 threads; the keys of every stage match the files at 752879e.

Hold buffers
------------

Hold repair takes one buffer type, the one with the most delay per area. With the flow's ban on the weak
``*xp*`` cells that is a ``BUFx2`` of 16 to 19 ps at FF, so an input that needs 25 ps takes two or three. Run
K14's detailed route left most of its violations in two 40 um squares, at the ring input pins and at the key
pins in the south gap, which held 1,534 and 1,847 hold buffers. ``HB4xp67`` gives 34 to 38 ps at FF in 70% of
the area of two ``BUFx2``, and the flow now lets hold repair use it in the tree repair and at global route.
Run L's hold repairs put in only ``HB4xp67`` (4,325 in the tree repair, 1,306 and 18 in the two passes at
global route); of the 5,649 hold buffers at global route, 555 had been resized to plain buffers by the repairs
in between. The two squares hold far fewer:

.. list-table::
   :header-rows: 1

   * - At global route
     - Run K14
     - Run L
   * - Hold buffers, ring input square (x 0 to 40, y 160 to 200 um)
     - 1,534
     - 604
   * - Hold buffers, south square (x 210 to 250, y 0 to 40 um)
     - 1,847
     - 912

Setup came out far worse than run K14's at the same point:

.. list-table::
   :header-rows: 1

   * - Global route, after the repairs
     - Run K14
     - Run L
   * - Setup, worst / TNS, SS
     - -27.38 / -157.42 ps
     - -90.65 / -6,782.10 ps
   * - Hold, worst, FF
     - -5.73 ps
     - +2.93 ps
   * - Pins over their transition limit
     - 491
     - 603
   * - Design area
     - 43,814 um2
     - 43,669 um2

Of the TNS, -2,854 ps stands on 60 ``u_reorder.m_match_tdata`` inputs and -1,915 ps on 47
``u_reorder.skid_data`` inputs, all from ``m_match_tready``: its 400 ps of input budget, three hold buffers
(134 ps) and the output logic. The worst path, -90.7 ps, runs from ``u_bucket.probe_candidate`` to a lane slot's
data gate enable through eight wire buffers, as in run K11's sign-off. Setup after the tree's repair was
already -89.7 ps (TNS -1,411 ps), on placement parasitics.

Detailed route
--------------

``make detail-route`` ran on 8 threads, beside the variant below on four cores. It ended clean after 9 passes
(of at most 40), in 6,936 s for the stage (the router 1:48:11, peak 39,512 MB), against run K11's 16 passes in
11,147 s:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run K11, violations after the pass
     - Run K14
     - Run L (elapsed)
   * - 0
     - 45,462
     - 63,541
     - 45,385 (31:04)
   * - 1
     - 12,124
     - 23,990
     - 11,254 (36:03)
   * - 2
     - 10,435
     - 20,674
     - 8,196 (19:59)
   * - 3
     - 1,149
     - 10,471
     - 659 (9:48)
   * - 4 to 8
     -
     - (stopped)
     - 135, 33, 21, 21, 0

After pass 1 the square at the south pins (x 210 to 250, y 0 to 10 um) held 231 violations and the one at the
ring input pins (x 0 to 10, y 180 to 200 um) 11, where run K14 had 6,460 and 3,786 after pass 2. The densest
10 um squares after pass 1 lay in a column at x = 150 to 160 um, y = 70 to 180 um, with 538 at most
(counted from ``5_2_route_drc.rpt-1.rpt`` by a short script outside the tree). No antenna violation was found.

Variant M at global route
-------------------------

To see what the hold buffers cost in setup, run L's tree database was taken through a variant of the tree
repair and the global route stage on four cores, outside the flow (``build/flowM``): the tree repair fixes hold
on the functional paths with buffers (scan links set false for that pass) and then on the scan links with
``HB4xp67``, and the global route stage repairs the ring inputs alone with ``HB4xp67`` at 15 ps before the
passes of run L, with the hold buffers barred again. Taking a hold exception off with ``unset_path_exceptions
-hold -to`` also took the links' hold multicycle off, which the first try of the variant showed as a hold
slack of -4 ns; the multicycle is set again after it.

.. list-table::
   :header-rows: 1

   * - Global route, after the repairs
     - Run L
     - Variant M
   * - Hold buffers in the tree repair
     - 4,325 ``HB4xp67``
     - 8,760 ``BUFx2`` and 149 ``HB4xp67``
   * - Setup after the tree's repair, worst / TNS
     - -89.68 / -1,410.59 ps
     - -89.68 / -876.23 ps
   * - Setup at global route, worst / TNS
     - -90.65 / -6,782.10 ps
     - -83.67 / -1,492.41 ps
   * - Hold at global route, worst
     - +2.93 ps
     - +3.05 ps
   * - Pins over their transition limit
     - 603
     - 363
   * - Hold buffers, ring input square / south square
     - 604 / 912
     - 1,554 / 1,920
   * - Design area
     - 43,669 um2
     - 43,955 um2

Nearly all of the tree repair's hold buffers are on functional paths, and with ``BUFx2`` the two squares hold
as many as in run K14, whose detailed route did not converge. The variant keeps the setup that run L lost on
the ``m_match_tready`` paths but not the short route; it has not been routed. The worst path, from
``u_bucket.probe_candidate`` to a lane slot's data gate enable, is the same in both and was there before any
hold buffer.

Routed repair, fill, GDS and views
----------------------------------

``make gds`` ran the extraction (121 s), the routed repair (512 s), fill (103 s) and the GDS (30 s). On the
extracted routes setup missed by 91.95 ps on 325 endpoints before the repair, the worst from ``m_match_tready``;
the flavor swaps left 32 endpoints, worst -66.54 ps from ``g_lane[1].u_lane.g_slot[1].valid`` to
``g_lane[3].u_lane.g_slot[0].u_data_gate.u_icg/ENA``, and no hold miss. The transition pass swapped 570 drivers
of the 1,118 pins over the limit. In all 2,234 cells changed flavor and none moved; the SLVT share went from
8.1% to 9.4%.

``make views`` (four sessions at a time) wrote every view, read each back and compared the models with the
block's own timing. SS and TT passed; at FF the hold model's clock to output on 19 ``ring_out`` ports came out
4.03 to 4.35% later than the block's timing (186.77 against 179.53 ps up to 200.51 against 192.16 ps), against
the comparison's 4%, so the target failed. The models are committed as built (dbe0818): a hold model whose
clock to output is late is optimistic at the top by up to 8.4 ps on these ports, which the integration notes
must carry until the writer's bias is mended.

Sign-off
--------

The sign-off command ran on run L's folder from the working checkout at dbe0818, with the committed views of
run L, on every group but the function groups (run at edfc943 on the same RTL: lock, design, bench, coverage
and mutants all passed), ``rebuilt`` and ``record``::

  signoff run signoff/hje.toml -D flow=build/flowL -j 8 --only gatesim,size,equiv,rtl,structure,crossings,\
    placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,\
    constrained,exceptions,levels,goals,faults --out build/signoffL/layout

It is not a full run: it has no ``--record``, it was not made from a clean checkout, and ``rebuilt`` was left
out. It took 1:05 in all. Its groups, with the pending rows' reasons shortened:

.. code-block:: text

   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 207 s
   PASS  crossings    3 of 3 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  rtl          6 of 6 items passed, 662 s
   PASS  lvs          7 of 7 items passed, 687 s
   PASS  gatesim      24 of 24 items passed, 781 s
   PASS  power        5 of 5 items passed, 884 s
   PASS  grid         7 of 7 items passed, 984 s
   OPEN  electrical   7 of 13 items passed, 1536 s
           fail slew/func/SS: 583 pins over; worst place65354/A 0.1499 ns (at most 0.075), place66237/A 0.1413 ns (at most 0.075) [open: pending row]
           fail slew/func/TT: 289 pins over; worst place65354/A 0.1476 ns (at most 0.075), place66237/A 0.1374 ns (at most 0.075) [open: pending row]
           fail slew/func/FF: 268 pins over; worst place65354/A 0.1472 ns (at most 0.075), place66237/A 0.1357 ns (at most 0.075) [open: pending row]
           fail slew/shift/SS: 583 pins over; worst place65354/A 0.1499 ns (at most 0.075), place66237/A 0.1413 ns (at most 0.075) [open: pending row]
           fail slew/shift/TT: 289 pins over; worst place65354/A 0.1476 ns (at most 0.075), place66237/A 0.1374 ns (at most 0.075) [open: pending row]
           fail slew/shift/FF: 268 pins over; worst place65354/A 0.1472 ns (at most 0.075), place66237/A 0.1357 ns (at most 0.075) [open: pending row]
   PASS  parasitics   3 of 3 items passed, 1540 s
   FAIL  slack        35 of 37 items passed, 1543 s
           fail pending/hold/*: nothing fails under the pending row hje:slack:hold/*: remove the row
           fail setup/func/SS: -0.066543 ns (at least 0), g_lane[1].u_lane.g_slot[1].valid$_SDFF_PP0_/QN to g_lane[3].u_lane.g_slot[0].u_data_gate.u_icg/ENA; 32 of 17934 endpoints miss, by 0.8839 ns in all [open: pending row]
   PASS  corners      11 of 11 items passed, 1545 s
   FAIL  ir           2 of 3 items passed, 1733 s
           fail pending/drop/VDD: nothing fails under the pending row hje:ir:drop/VDD: remove the row
   PASS  drc          3 of 3 items passed, 1822 s
   PASS  macros       19 of 19 items passed, 3027 s
   PASS  exceptions   3 of 3 items passed, 3139 s
   FAIL  clocks       17 of 20 items passed, 3140 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row hje:clocks:port_skew/func/SS/core_clk: remove the row
           fail slew/func/TT: 88.757 ps (at most 45), u_normalize.beat_data[162]$_DFF_P_/CLK; 3 of 14423 pins over [open: pending row]
           fail slew/shift/TT: 88.757 ps (at most 45), u_normalize.beat_data[162]$_DFF_P_/CLK; 3 of 14423 pins over [open: pending row]
   PASS  constrained  19 of 19 items passed, 3140 s
   PASS  sdc          24 of 24 items passed, 3142 s
   PASS  routing      6 of 6 items passed, 3909 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        2 of 4 items passed, 0 s
           error probe_rate_over_required: this run measured no figure bench_probes_per_cycle; it has all_levels_cells, cell_area_um2, clock_arrival_core_clk_func_FF_ns, clock_arrival_core_clk_func_SS_ns, clock_arrival_core_clk_func_
           error bench_probe_latency_cycles: this run measured no figure bench_probe_latency_cycles; it has all_levels_cells, cell_area_um2, clock_arrival_core_clk_func_FF_ns, clock_arrival_core_clk_func_SS_ns, clock_arrival_core_clk
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL hje (not signed off): 18 passed; failed: ir, slack, clocks, goals; open: electrical; not applicable: antenna, levels, faults; not run: lock, design, bench, coverage, mutants, frozen, rebuilt, record

``goals`` fails only because the bench figures that two goals read come from the function groups, which this
run left out. ``rebuilt`` passed (5 of 5) in a run of its own on the committed views.

Hold now passes at every corner in both modes (worst +0.07 ps at FF), the static drop passes (VDD 0.68%,
VSS 0.81%) with the bucket grid's 1.5 um halo, and the port register window passes; their pending rows were
removed, since sign-off fails a row under which nothing fails. Setup misses by 66.5 ps on 32 endpoints, 31 of
them clock gate enables. The clock pins at TT miss on 3 pins at up to 88.8 ps.

The project's target scripts (``scripts/targets/run_all.sh`` on ``6_final.odb``) and the scan shift simulation
ran beside it: 6 of 14 checks failed (``core_clk`` skew 80.2 ps with the macro pins at SS, ``ctl_clk``
insertion 42.2 ps under ``core_clk``'s at SS and 43.3 ps at FF, clock net transitions at all three corners,
and 567 trunk nets below M6), and 16 of 16 chains shifted. ``tests/chip_grade/run.sh`` on run L's views
passed.

Paths between ``core_clk`` and ``ctl_clk``
------------------------------------------

The worst paths from the registers of one clock to those of the other were timed with the target scripts'
set-up (``scripts/targets/common.tcl``: the corner's views, the grade and the functional constraints) on the
sign-off run's own extraction (``parasitics/SS.spef`` and ``FF.spef``), by
``scripts/reports/crossing_slack.tcl``. Three of the four equal the worst crossing paths in the sign-off run's
endpoint tables; the fourth, setup from ``ctl_clk`` to ``core_clk``, ends at a register whose own worst path starts in the core, so
the endpoint tables do not show it.

.. list-table::
   :header-rows: 1

   * - Direction
     - Setup at SS
     - Hold at FF
   * - ``core_clk`` to ``ctl_clk``
     - 58.1 ps, ``g_lane[3].u_lane.result_valid`` to ``u_csr.s_axil_rdata[0]``
     - 48.7 ps, ``u_control.drop_count[20]`` to ``u_csr.s_axil_rdata[20]``
   * - ``ctl_clk`` to ``core_clk``
     - 165.3 ps, ``u_csr.grant_toggle`` to ``u_control.state[0]``
     - 0.2 ps, ``u_csr.ctl_format[11]`` to ``u_control.format[11]``

So ``ctl_clk`` may reach the block's pin at most 48.7 ps after ``core_clk`` and at most 0.2 ps before it, which
the integration notes now state.

Full sign-off with ``--record``
-------------------------------

A clean clone of 0ff6c83, its ``build/`` a link to an empty cache folder into which run L's flow folder and
the views built from it were copied, then::

  signoff run signoff/hje.toml -D flow=build/flowL -j 10 --record --out build/signoff/hje

gave SIGNOFF OPEN (26 passed; open slack, clocks and electrical, every failure on the pending list) in 3,659 s, with the figures of the run above and the function groups, and renewed
``runs/signoff.csv``. The views were copied rather than rebuilt by ``make views``, and the target scripts and
the scan shift simulation are those above.
