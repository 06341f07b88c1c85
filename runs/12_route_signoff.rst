Detailed route and the first full sign-off run
==============================================

Run B (``build/flowB``, RTL of 2782c63) was routed in detail from the global route of run 10, then filled,
streamed to GDS and signed off with the whole of ``signoff run``. The stages after global routing are those of
efd3e4a: ``5_2_detail_route`` (8 threads, seed 42, at most 20 passes), ``5_3_fill`` and ``6_gds``.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 36,826
     - 54:31
   * - 1
     - 8,859
     - 47:35
   * - 2
     - 6,654
     - 26:48
   * - 3
     - 566
     - 13:56
   * - 4
     - 96
     - 2:56
   * - 5 to 7
     - 61, 34, 34
     - 11:34
   * - 8
     - 0
     - 11:14

The route took 2:48:46 on 8 threads with a peak of 38.7 GB, and pin access another 7:32. The first three
passes ran beside other jobs on the machine. It ended clean: 1,353,614 um of wire and 1,158,794 vias, with
nothing on M8 or M9. Fill placed 974,387 fillers of the three threshold flavours, and the GDS is 215 MB.

Sign-off
--------

``signoff run signoff/hje.toml -D flow=build/flowB -j 6 --record`` ran from a checkout of efd3e4a, so that
the RTL and the netlist agree. It took 84 minutes, and its figures are in ``runs/signoff.csv``. The lock
check had no lock to compare there and is N/A in that run; it passes from the project's own checkout. The
configuration then had no pending list, so the verdict reads FAIL:

.. code-block:: text

   SIGNOFF FAIL hje (not signed off): 22 passed; failed: ir, slack, clocks, electrical, sdc;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The bench, coverage, mutants, gate-level simulation, size, structure, crossings, equivalence, RTL match,
placement, macros, grid, routing, DRC, LVS, parasitics, corners, power, constrained, exceptions and goals
pass. ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no
device. DRC found no class of marker beyond a stock block's. Power on the workload at TT is 154.5 mW, of
which 124.4 mW is the macros'.

The failing items, each now a row in ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.35333 ns, scan_lockup_0/Q to u_csr.aw_word[2]$_DFF_P_/SI; 583 of 32059 endpoints miss
   fail output_setup/func/SS: -0.19243 ns, u_ring.ring_out[407]$_SDFF_PP0_/QN to scan_out[15]
   fail hold/func/SS: -0.1974 ns, u_reorder.match_event$_SDFF_PP0_/QN to u_bucket.lookup_stage_base[6]$_DFF_P_/SI; 4680 endpoints
   fail hold/func/FF: -0.14225 ns, g_lane[1].u_lane.stage_read_row[0]$_DFFE_PP_/QN to g_lane[0].u_lane.g_slot[0].stage_base[6]$_DFF_P_/SI; 7212 endpoints
   fail slew/func/SS: 4121 pins over; worst u_csr.aw_word[2]$_DFF_P_/SI 1.153 ns (at most 0.075), scan_lockup_0/Q 0.838 ns
   fail capacitance/func/SS: 1 pins over; worst scan_lockup_0/Q 51.15 fF (at most 46.08)
   fail port_skew/func/SS/core_clk: 0.084339 ns (at most 0.05); 9 of 805 port registers over
   fail slew/func/TT: 338.4 ps (at most 45), g_lane[0].u_lane.g_slot[0].beat0[211]$_DFF_P_/CLK; 270 of 14404 pins over
   fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns
   fail drop/VDD: 1.2669 % (at most 1), 8.87 mV at u_staging.g_macro[2].u_sram.u_macro
   fail drop/VSS: 1.2559 % (at most 1), 8.79 mV at u_staging.g_macro[2].u_sram.u_macro

Most of them have one cause: the scan links are made after placement's slew repair, and nothing repaired
them again, so a link that jumps between stripes, domains or gate groups runs up to 1 ns of transition. The
repair stage after the tree now starts with slew repair (its commit follows this run). The hold misses are
scan links between different gates' subtrees, as in run 08, and routing widened the core_clk skew to 262 ps
at SS (below). Run E's gate-ordered chains met hold after the tree with 5,276 buffers, but it is not routed
yet. The scan ports' func budgets are now in the configuration; that check was run again alone on this
layout, and its result is in the closing section below. The drop sits at a staging macro on the south
edge, the furthest point from the M9 straps' middle, and was not worked on in this run.

The project's own target scripts
--------------------------------

``scripts/targets/run_all.sh`` on the routed database (extracted with the platform's rules):

.. code-block:: text

   SS core_clk skew at 13221 registers                            262.1 ps   limit 80.0 ps          FAIL
   FF core_clk skew at 13221 registers                            171.1 ps   limit 80.0 ps          FAIL
   SS ctl_clk skew at 91 registers                                  9.0 ps   limit 80.0 ps          PASS
   SS ring_clk largest distance from the ring mean                  6.8 ps   limit 40.0 ps          PASS
   SS ctl_clk insertion delay less core_clk's                     -10.3 ps   limit +-30.0 ps        PASS
   shift hold slack at SS                                        -197.4 ps   limit >= 0             FAIL
   shift hold slack at FF                                        -142.3 ps   limit >= 0             FAIL
   trunk wire on M6 and above                                   17916.8 um
   trunk wire below M6, pin access included                      7050.1 um
   trunk nets with wire below M6                                       333   limit 0                FAIL
   SLVT share of standard cells                                     4.58 %   limit 28.0 %           PASS
   hold buffer share of standard cell area                          8.98 %   limit under 10.0 %     PASS
   utilization of the core                                          56.6 %   limit 45.0 to 60.0 %   PASS
   longest chain over shortest                                   901 / 900   limit +10.0 %          PASS
   RESET_X PASS

The router keeps only nets that feed no clock pin on the clock layers, and a clock gate's clock input is a
clock pin, so the nets from the tree into the gates and the delay chains' last nets took the signal layers.
The trunk rule counts them as trunk, and 333 nets break it. Holding them on M6 and M7 needs a per-net layer
range, which the global router does not offer; it is open.

The scan shift simulation (``tests/scan_shift/run.sh``) on the routed netlist passed 16 of 16 chains in 410 s.

Afterwards
----------

``make views`` ran on run B (``FLOW_DIR=build/flowB``): the GDS, an abstract LEF, the netlist, the SPEF from
the platform's extraction rules, the SDCs, and a Liberty model at SS and one at FF, each written in a session
of its own. They are in the cache folder only.

The bad-input runs of the target scripts (``tests/targets_bad/run.sh``) on run B's routed database showed the
shift timing and SLVT share checks failing on their bad inputs. The clock skew case was not shown, because the
base already fails skew. The clock trunk case was not shown either: the bad input moved
``clknet_1_1_0_g_lane[0].u_lane.g_slot[1].data_clk`` onto M3, and the wire below M6 grew from 7,050 um to
7,169 um, but that net was already among the 333 failing nets, so the count stayed and the net's line was not
among those printed. The bad input needs to pick a net that passes on the base. The remaining cases had not
finished when this record was written.

The same runs on run D's database after the tree (``build/flowD/4_3_cts_repair.odb``), whose register skew
passes, showed the clock skew case: 49.2 ps on the base and 343.0 ps with one register's clock delayed by 12
buffers, so the check failed as it should. The SLVT share case was shown there too.

The ``sdc`` check, run again alone on run B with the scan ports' func budgets of [0, 0] ns in the
configuration (``--only sdc``, 56 minutes), still fails on the same ports:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0] ns against the mean clock arrival at SS (max above 0)

With the tree built, the func constraints count the scan ports' zero delays from the mean clock arrival, which
the budget of [0, 0] does not allow. The same check passed 24 of 24 in the early check of CI on the placed
database at bb18251, with ideal clocks. The budget or the func constraints for the scan ports still need
to agree after the tree.

A clean clone of bb18251 passed ``.ci/run`` with an empty HOME in about 28 minutes.
