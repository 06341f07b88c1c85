Run J: routed repair, fill, GDS and sign-off
============================================

Run J is the flow and constraints of 7f93311 on the RTL of 2a937b7, in ``build/flowJ``, to detailed route
(``runs/20_constraints_and_repair.rst``), then the routed repair stage of 123a4ac (``flow/5_3_eco.tcl`` and
``flow/5_3_eco_route.tcl``), fill and GDS.

Routed repair: three stops and their causes
-------------------------------------------

The routed repair stage ran three times on run J's detailed route before it reached its routing session.
Each stop named its cause.

1. Setup repair stopped with RSZ-0074::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer100129/Y' and net
      'net100122' at grid (285855, 73815): found route to 1 pins, expected 4

   On a routed database ``repair_timing`` sets the parasitics source to detailed routing, and its
   rebuffering then builds a new net's buffer tree from global routes that the new net does not have.
   Estimating from placement before the extraction was read did not help, since ``repair_timing`` sets the
   source itself whenever ``design_is_routed`` says so. The stage now calls it through
   ``repair_timing_placed``, which lets ``design_is_routed`` answer 0 during the call: the nets that the
   repair changes are estimated from placement (Steiner trees) and every other net keeps its extracted
   parasitics.

2. In the same log, the worst setup path before repair was a clock gate's enable,
   ``g_lane[3].u_lane.fetch_last`` to ``g_lane[0].u_lane.u_pipe_gate.u_icg_split_1/ENA``, -83.8 ps. Its
   capture clock ran through 15 SLVT cells, from ``core_clk_port_buffer`` through the root, the delay
   buffers and the leaf buffer to ``gate_clock_driver_248``, while the tree is built of LVT cells. The
   database of each stage shows when they changed (a count of the cells that drive clock nets, by flavor):

   .. code-block:: text

      4_2_cts            L 4208  R 363  SL 14   (the 14 are the tree builder's wire buffers)
      4_3_cts_repair     L 4208  R 363  SL 14
      5_1_global_route   L 4193  R 363  SL 29
      5_2_detail_route   L 4193  R 363  SL 29

   So setup repair after global routing swapped that clock path to SLVT. It clocked the branch's gates about
   60 ps before the others: on the extracted parasitics of the detailed route, 1,457 of 13,233 ``core_clk``
   registers arrived before 620 ps at SS against a median of 655.7 ps, and the gate means ranged from
   585.6 ps (``g_lane[0].u_lane.u_pipe_gate.u_icg_split_1``) to 686.8 ps. The routed repair now returns the
   tree's cells (``clkbuf_*``, ``delaybuf_*``, ``clock_delay_*``, ``gate_clock_driver_*``,
   ``macro_clock_buffer_*`` and the port buffers) to LVT first, and holds every cell that drives a clock net
   (``dont_touch``) during setup repair. With the 15 cells back to LVT, the worst setup slack went from
   -83.8 to -58.65 ps and the worst hold slack from -19.77 to -28.84 ps, before any repair.

3. The first slew round stopped with RSZ-3006 (``Failed to insert buffer before loads for net net94871``):
   the net is the test enable of eight clock gates, all of them held. The clock cells are now held during
   setup repair only, and hold and slew repair leave them free.

The clock step now reads the extracted parasitics again after each round, since a resized driver keeps its
net's routed wire; before, the resized drivers' nets were estimated from placement, which read their slew
higher than routed. With the extracted wires read, 143, 134 and 132 drivers were over 40 ps after the three
rounds: stepping a driver up does not mend a slow leaf whose wire is long. The slowest leaves are leaf nets
whose registers lie far apart: the clock gates that feed them have registers scattered over the core, and the
tree builder gave some of their leaves registers that far apart, in spite of its 30 um clustering diameter:

.. code-block:: text

   clkbuf_3_1_0_g_lane[3].u_lane.g_beat[0].u_beat_gate.u_icg_split_4_gclk (BUFx8) at (193.3, 83.3) um
     5 registers at (179.7, 51.2) (179.2, 51.7) (161.6, 175.9) (162.0, 178.6) (161.0, 179.7)
     routed over 134 um of M5, 21 of M4, 10 of M6; 130.5 ps at SS at its registers
   clkbuf_1_0__f_u_heap.g_bank[5].command_clk (BUFx12) at (242.5, 100.6) um
     5 registers near (277, 76) and one at (276.3, 172.7); 112.4 ps at SS
   clkbuf_3_7__f_u_bucket.claimed_clk (BUFx12) at (145.0, 34.2) um
     4 registers near (142, 31), one at (215.3, 29.3) and one at (173.7, 21.7); 113.6 ps at SS

A leaf that reaches registers 100 um apart needs a buffer of its own near the far ones, which the routed
repair does not add. It is a change to the tree stage (``flow/4_2_cts.tcl``) for a later run.

Routing the repair's changes
----------------------------

The repair changed 9,047 nets (1,628 hold buffers, 1,406 slew buffers in the first round and fewer in the
later ones, the drivers stepped up by the clock step, and every net whose cells moved in legalization).
Its global route routed those 9,047 nets in 2:28 and left 38 overflowing cells. The detailed router,
routing only those nets among the others' wires, on 8 threads in the same session as the global route,
reported:

.. code-block:: text

   Completing 10% with 0 violations.   elapsed time = 00:04:06, memory = 20028.91 (MB).
   Completing 20% with 0 violations.   elapsed time = 00:13:21, memory = 42960.57 (MB).

against 13,232 MB and 26,662 MB at the same points of the full detailed route (``5_2_detail_route.log``),
which peaked at 39.1 GB. At 1.6 times the full route's memory, the first pass would not have fitted in the
machine's 47 GB, so it was stopped at 44.2 GB resident. The stage now has three sessions: the global route
(``flow/5_3_eco_groute.tcl``), the detailed route (``flow/5_3_eco_droute.tcl``), which removes every signal
wire and routes the whole design again along the guides, as the full detailed route did, and the extraction
and report (``flow/5_3_eco_route.tcl``).

Clock figures of the detailed route, before the repair
------------------------------------------------------

The project's scripts on run J's detailed route (``5_2_detail_route.odb``) with the repair stage's
extraction of it (``5_3_eco_before.spef``, the platform's rules), before any repair, so with the 15 SLVT
cells still in the clock path:

.. list-table::
   :header-rows: 1

   * - Figure (``scripts/targets/clock_skew.tcl``, ``clock_trunk.tcl``)
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion, mean of 13,233 registers
     - 650.2 ps
     - 397.0 ps
     -
   * - ``core_clk`` skew at the registers
     - 132.6 ps
     - 95.9 ps
     - 80 ps
   * - ``core_clk`` skew with the 21 macro pins (macro lead)
     - 165.6 ps (44.0 to 99.6 ps)
     - 98.6 ps (26.5 to 46.9 ps)
     - 80 ps
   * - ``ctl_clk`` skew, 91 registers
     - 25.2 ps
     - 10.5 ps
     - 80 ps
   * - ``ring_clk`` skew, 1,090 registers
     - 42.9 ps
     - 27.3 ps
     - 80 ps
   * - Ring registers from the ring's mean
     - 28.4 ps
     - 15.5 ps
     - 40 ps
   * - ``ctl_clk`` insertion less ``core_clk``'s
     - -25.6 ps
     - -47.2 ps
     - +-30 ps
   * - Trunk nets with wire below M6 (of 2,908)
     - 496
     -
     - 0

The ring registers' window (47.0 ps on run Hr) and the control tree's balance hold at SS. The ``core_clk`` skew at SS is the SLVT branch
(registers down to 583.6 ps) against the slowest leaves (up to 716.2 ps, ``g_lane[3]`` beat registers behind
the far-reaching leaves above). The trunk misses are short legs: 253 of the 496 nets have a single shape below M6
outside the 1.0 um pin window, 1.1 to 1.9 um long, where the router leaves a pin on M2 to M5 before it climbs
to M6. The gate drivers beside each clock gate (``flow/4_2_cts.tcl``) did not change that count (491 on run
Hr).

Result of the reroute
---------------------

The detailed route of the repaired design took 10,504 s (2:55) on 8 threads and ended with no violation
(passes: 41,254 7,774 5,639 305 52 37 33 33 0; no antenna violation). Its extraction
(``5_3_eco.log``, the platform's rules) gave:

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - Before the repair (detailed route)
     - Repair's estimate before routing
     - After the reroute
   * - Worst setup slack, SS
     - -83.8 ps
     - -11.5 ps
     - -175.3 ps (``u_bucket.claimed_word[31]`` to ``u_bucket.g_bank[6].u_sram.u_macro/wd_in[16]``)
   * - Setup TNS, SS
     - -1.64 ns
     - -0.01 ns
     - -17.96 ns
   * - Worst hold slack, FF
     - -19.8 ps
     - +5 ps (margin)
     - -29.8 ps (``u_bucket.build_beat0[164]`` to ``g_lane[1].u_lane.g_slot[1].beat0[164]``)
   * - Design area
     -
     -
     - 43,494 um2, 57%

The reroute undid the repair. The worst setup path is launched at 719.0 ps, through the bucket's claimed gate,
and captured by the macro at 466.2 ps, 253 ps earlier, where the stage meant the macros to lead the register
mean by about 50 ps; the worst hold path has 108 ps between its launch and capture clocks at FF. Two causes
show in the paths. The clock step made 373 size steps (143 drivers in its first round, 134 and 96 in the next two) (the port buffer and the root
to BUFx24, ``macro_clock_buffer_6`` from BUFx4 to BUFx12), each of which moved its branch's arrival
without regard to the balance that the tree stage had set; and every clock net was routed again, so the
arrivals on which the repair had fixed hold and setup moved once more. The repair is only valid with the
clock nets' wires kept, which needs a detailed route of the changed nets alone that fits in memory, and the
clock step does not belong in it: it mended few leaves (132 drivers still over 40 ps) and broke the balance,
so it was taken out of the stage after this run.
The slow leaves need the tree stage's change named above.

``scripts/targets/clock_skew.tcl`` at SS on it (``5_3_eco_after.spef``): ``core_clk`` insertion 672.5 ps,
skew 126.7 ps at the registers (132.6 ps before the repair) and 179.3 ps with the macro pins, whose lead is
now 58.0 to 111.7 ps; ``ctl_clk`` insertion 48.0 ps under ``core_clk``'s (limit 30 ps); ring registers
within 34.7 ps of their mean. Returning the SLVT branch to LVT took only 5.9 ps off the skew at the
registers, since the late leaves and the clock step's changes set the spread.

This database is not taken to sign-off, and the views are not rebuilt from it: its fill and GDS ran, and the
committed views stay those of run Hr.

A trial after this run (``build/drt_test``, outside the flow) routed from the repair's global route with the
guides of the 93,712 wired nets removed, so that the router would only route the changed nets: at 10% of its
first pass it held 17.8 GB after 4:42, and the machine passed 39 GB before 20%, so it was stopped. Removing
the guides does not bound the router's memory; routing the changed nets alone is still open.
