Run K11 routed and signed off; run K12 at global route
=====================================================

Run K11 is the flow of 597d840 (runs K9 to K11 merged at 50e346d, the detailed route bounded at 40 passes) in
``build/flowK``, whose database up to global route was made on branch k11 (``runs/25_run_k6_route.rst``) and
whose stage keys were checked against main's files before the route. It is taken here through detailed route,
the routed repair, fill, GDS, the views and the whole sign-off from a clean checkout. Run K12 is a change to
placement and to the global route stage on branch k12, judged at global route beside it.

Detailed route
--------------

``make detail-route`` ran alone on the machine for its first two hours, on 8 threads, in 11,147 s (the
router's own call 2:53:46, peak 39,686 MB). Its 17 passes left these violation counts:

.. code-block:: text

   45462 12124 10435 1149 547 288 230 176 86 79 37 14 1 1 1 1 0

and the route ended clean (``drt: 0 violations left``), 1,392,134 um of wire and 1,232,194 vias. Run K6's route
of the same floorplan had stopped at its bound of 20 passes with 5 violations beside the ring input pins; here
pass 16 reached none. The last single violation stood through passes 12 to 15, so a bound of 20 would also
have ended clean, by one pass.

Routed repair
-------------

``make eco`` (``flow/5_3_extract.tcl``, then ``flow/5_3_eco.tcl``, flavor swaps only, 138 s and 868 s) on the
routed database (``build/flowK/logs/5_3_eco.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (run K11)
     - Detailed route, extracted
     - After the swaps
   * - Setup, worst, SS
     - -23.46 ps
     - -65.23 ps, 136 failing endpoints (``u_bucket.lookup_tag[4]`` to ``u_bucket.probe_candidate[1]``)
     - -36.32 ps, 8 failing endpoints (``u_bucket.last_store`` to ``u_bucket.claimed_word[25]``), TNS
       -82.95 ps
   * - Hold, worst, FF
     - +2.47 ps
     - -9.04 ps, 269 failing endpoints (``ring_in[529]`` to ``u_ring.stage1[529]``)
     - -7.03 ps, 70 failing endpoints, the same path
   * - Swaps
     -
     -
     - 1,317 cells changed flavor; LVT 50.6%, RVT 41.5%, SLVT 7.9% of 102,760 cells

Setup again came out worse on the extracted routes than at global route (41.8 ps before the repair, 12.9 ps
after it). The worst paths left are in the bucket unit: ``u_bucket.last_store`` to ``claimed_word[25]`` is the
path that was worst at global route, through two chains of placement repair buffers that carry the lookup
result across the bucket unit, launched by a register behind a split lookup gate 79 ps after the capture
register's clock at global route.

Views
-----

``flow/views.sh`` (four sessions side by side) on run K11's final database: all checks passed (compare SS,
TT and FF, read-back, GDS) in about 11 minutes. The LEF and the pin map came out as committed; the three
timing models were committed at 1cf9058 with the layout picture ``runs/hje_route_K11.png``.

Sign-off from a clean checkout
------------------------------

A fresh clone of main at 1cf9058 in a folder of its own, whose ``build/`` held only run K11's flow folder
copied in (every content-keyed stage up to the GDS up to date, checked before the run), ran ``make signoff
FLOW_DIR=build/flowK SIGNOFF_ARGS=--record``: the views were rebuilt (all checks passed), then the sign-off
command, the target scripts and the scan shift simulation ran side by side. The command's verdict, after
8,947 s on 8 jobs::

  SIGNOFF FAIL hje (not signed off): 22 passed; failed: routing, ir, drc, lvs; open: slack, clocks,
  electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Items, as the command gave them
   * - routing, lvs, drc
     - FAIL, 6 of 8, 7 of 8, 3 of 4
     - only the pending rows for run K6's router violations, which nothing fails under any more: the route,
       its shorts and the deck's rules pass (the deck ran on 160 of the die's 800 windows)
   * - ir
     - FAIL, 1 of 2
     - static drop on VDD 1.0039% (limit 1%), 7.03 mV at ``gate_clock_driver_68`` (104.6, 46.2 um); VSS passes
   * - slack
     - OPEN, 33 of 36
     - setup -36.3 ps at SS in func (8 of 17,921 endpoints), hold -6.4 ps at FF in func and shift (54
       endpoints); hold at TT now passes
   * - clocks
     - OPEN, 16 of 19
     - port skew in func at SS on ``u_reorder.match_event``, 619.8 ps against a mean of 568.3 ps, 51.5 ps
       (limit 50 ps); clock transitions 45.2 ps at TT on 1 of 14,420 pins (``u_hash.key_beat0[143]``)
   * - electrical
     - OPEN, 7 of 13
     - signal transitions, 2,834 pins over at SS, 745 at TT, 489 at FF, worst 221.0 ps on ``place67104/A``
   * - passed
     - 22 groups
     - among them lock, rebuilt (the views committed at 1cf9058 equal those just built), design, bench (17 of
       17), coverage, mutants, crossings, equiv, gatesim (24 of 24), structure, placement, grid, macros,
       parasitics, corners, power, sdc, constrained, exceptions and goals

Against run K6's sign-off: the route, LVS and DRC now pass, hold from -12.8 ps on 90 endpoints to -6.4 ps on
54 (the ``ctl_clk`` to ``core_clk`` paths now pass), the port register from 56.7 to 51.5 ps, clock transitions
from 2 pins to 1, signal transitions from 2,860 to 2,834 pins, setup from -34.4 to -36.3 ps, and the static
drop on VDD from a pass (0.93% at worst in the same row, from the command's own drop map of run K6) to 1.0039%.
The 44 cells over 0.9% all stand in the row at y = 46.17 um between x = 100.8 and 109.4 um (16 cells in run
K6); the grid's feed of that row has not been read yet. ``runs/signoff.csv`` holds the run's 17 figures.
``signoff/pending`` now carries this run's figures: the rows for the router violations are removed and one for
the drop on VDD is added, with what is known of its cause. ``--release`` was not run.

The bucket setup paths and the split gate enables left after the routed repair (from the command's setup
report at SS)::

  -36.3  u_bucket.last_store to u_bucket.claimed_word[25]
  -16.8  g_lane[2].u_lane.fetch_request to g_lane[3].u_lane.u_pipe_gate.u_icg_split_3/ENA
  -11.9  u_dispatch.allocate_pointer[5] to g_lane[3].u_lane.g_slot[0].u_data_gate.u_icg_split_5/ENA
   -7.7  u_bucket.claimed_word[25] to u_bucket.probe_candidate[0]
   -4.4  u_bucket.g_bank[1].u_sram.u_macro/rd_out[61] to u_bucket.probe_candidate[1]
   -2.8  u_dispatch.allocate_pointer[5] to g_lane[3].u_lane.g_slot[0].u_data_gate.u_icg/ENA
   -2.1  g_lane[2].u_lane.fetch_request to g_lane[0].u_lane.u_pipe_gate.u_icg_split_5/ENA
   -1.0  g_lane[2].u_lane.fetch_request to g_lane[0].u_lane.u_pipe_gate.u_icg/ENA

and the hold misses at FF in func: 53 paths from ``ring_in`` into ``u_ring.stage1`` (worst -6.4 ps, bit 529)
and one lane path (-1.1 ps).

The project's target scripts (``scripts/targets/run_all.sh`` on ``build/flowK/6_final.odb``, beside the
sign-off command) and the scan shift simulation:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_skew`` SS
     - FAIL: ``core_clk`` 105.5 ps at the registers (insertion 623.5 ps), 108.0 ps with the macro pins (lead
       1.1 to 44.8 ps); ``ctl_clk`` 25.5 ps; ``ring_clk`` 36.0 ps, 22.0 ps from the ring mean; ``ctl_clk``
       less ``core_clk`` -23.3 ps
   * - ``clock_skew`` FF
     - PASS: ``core_clk`` 69.9 ps, 80.0 ps with the macro pins (lead -9.0 to 29.1 ps); ``ring_clk`` 27.4 ps,
       15.9 ps from the mean; ``ctl_clk`` less ``core_clk`` -25.7 ps
   * - ``shift_timing`` SS and FF
     - SS PASS (hold +11.6 ps, setup 1,499.9 ps); FF FAIL (hold -7.0 ps, setup 1,900.0 ps); 14,441 of 14,441
       register clock pins reached by the tester clock
   * - ``clock_trunk``
     - FAIL: 497 of 2,994 trunk nets with wire below M6 (6,772.3 um of trunk wire below M6, pin access
       included, against 17,508.8 um on M6 and above)
   * - ``slvt_share``, ``hold_share``, ``utilization``
     - PASS: 7.87%, 5.52%, 57.2%
   * - ``scan_chains``, ``scan_select``, ``reset_x``
     - PASS: 16 chains of 900 and 901
   * - scan shift simulation
     - PASS: 16 of 16 chains (362 s)

Transitions: where the placement and global route estimates fall short
--------------------------------------------------------------------

Run K6's sign-off put 2,860 signal pins over 75 ps at SS. A session on run K6's final database with the
sign-off parasitics (``build/signoff/hje/parasitics/SS.spef`` of its clean checkout) and the flow's
constraints, ``test_mode`` left free, found the same 2,860 pins. On the same database the placement estimate
and the global route estimate of run K6's global route database were compared with them:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Pins over 75 ps at SS
     - Of them among the routed 2,860
   * - Routed, sign-off extraction
     - 2,860
     - 2,860
   * - Placement estimate, the platform's wire values
     - 258
     - 157
   * - Placement estimate, M2's wire values
     - 562
     - 273
   * - Placement estimate, resistance and capacitance times 1.3
     - 1,432
     - 635
   * - Placement estimate, resistance and capacitance times 1.5
     - 4,238
     - 1,414
   * - Global route estimate
     - 1,047
     - 987
   * - Global route estimate, limit set to 50 ps
     - 21,918
     - 2,858

A margin on the placement estimate does not find the routed misses, since the routes' detours and not the
wire's unit values make the difference; the global route estimate finds nearly all of them below the limit.
On the 2,858 pins the routed transition was 1.08, 1.25 and 1.40 times the global route one at the 10th, 50th
and 90th percentile (at most 1.65). A repair on global route parasitics with 30% of margin (52.5 ps) was
then tried on run K6's global route database, in a session of its own, with the incremental global route
and legalization after it (``repair_design -slew_margin 30 -cap_margin 20``, one thread): it took 3,751 s,
inserted 8,692 buffers in 4,788 nets (1.9% of area) and left 123 pins over 75 ps on global route parasitics,
86 of them among the routed 2,860. But setup at SS went from -32.64 to -243.51 ps (TNS -16.7 ns) and hold
from +2.75 to -25.10 ps. The worst path, ``u_build.heap_write_data[114]`` to
``u_heap.pair_write_data[882]``, runs through nested pairs of wire buffers (``wire91769`` and ``wire91768``,
``wire95848`` and ``wire95847``, ``wire96594`` and ``wire96593``, then this repair's ``wire107456`` and
``wire107455``, ``wire112978`` and ``wire112977``): each repair put a pair at the two ends of the long segment
that it was meant to cut, and only the innermost pair drives the segment (12.6 fF). The repair was not
adopted. The same repair inside the global route stage's own session, right after the route, was started in
run K12 and stopped after 40 minutes without a progress line; ``repair_design`` prints progress only with
``-verbose``, so that stop says nothing about its speed.

Runs K12 and K13 at global route
--------------------------------

Both are on branch k12 in their own build folder, run beside run K11's detailed route and sign-off on four
cores with their memory first in line for the kernel's out-of-memory killer.

Run K12 (1686dcb) places ``u_reorder.match_event`` beside its port before global placement and holds it there
for that step, as the ring stages are held (``place_beside_port`` in ``flow/ring_place.tcl``). In run K11's
global route database it stood at (193.6, 175.5) um beside the event counters, 175 um from its port pin
``m_match_tready`` at (243.0, 0.0); as the only ungated ``core_clk`` register it took its clock from the
ungated registers' tree, whose buffers stand by the south pins, through two wire buffers (``wire96228`` at
(233.0, 94.5) and ``wire96227`` at (233.0, 133.9), 57.2 ps of transition at the chain's input) and its balance
chain of three delay buffers. Run K12 put it at (242.3, 10.3) um. Its global route stage also repaired hold
with 15 ps of margin everywhere; that found 11,545 endpoints under the margin, and the hold repair had not
ended after two hours, so it was stopped. ``scripts/targets/clock_skew.tcl`` at SS on the two runs' tree
repair databases (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure after the tree's repair, SS
     - Run K11
     - Run K12
   * - ``core_clk`` insertion, register mean
     - 599.8 ps
     - 643.4 ps
   * - ``core_clk`` skew at the registers / with the macro pins
     - 85.6 / 92.4 ps
     - 57.0 / 68.5 ps
   * - Macro lead, least to most
     - 19.9 to 33.7 ps
     - 17.0 to 35.3 ps
   * - ``ctl_clk`` insertion less ``core_clk``'s
     - +5.3 ps
     - +4.4 ps

Run K13 (7ec3a81) is run K12's tree repair database taken through a global route stage that repairs hold with
5 ps of margin everywhere and then with 15 ps on the paths from the input ports and from ``ctl_clk``
registers to ``core_clk`` alone: for that second pass every other path's hold is set false, and the exceptions
are taken off after it (a session on run K12's database showed the worst hold slack back at its value once
they were taken off). The first pass inserted 1,233 hold buffers, the second found 530 endpoints and inserted
490. At its global route setup was -58.19 ps (TNS -2,718 ps) and hold -4.29 ps, against -23.46 ps and +2.47 ps
for run K11. The worst setup path runs from ``u_bucket.claimed_word[32]``, clocked at 676.5 ps, to
``u_bucket.probe_candidate[1]``, clocked at 535.5 ps; the worst hold path at FF, from
``u_build.heap_write_data[178]`` to ``u_heap.pair_write_data[434]``, had its capture clock 90 ps after its
launch clock. Run K12's placement brought the gate means together on placement parasitics, but on global route
parasitics the branches spread again, by more than in run K11. Neither run K12's placement nor its tree is
taken to main; the hold pass on the input ports and the crossing is the part to keep for the next route.
