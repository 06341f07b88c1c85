Run N: the lane result queue of four places laid out
=====================================================

Run N is the layout of the RTL of dbe62aa, in which each lane's result queue has an output place and three
waiting entries, so that probes with two candidates keep the probe rate (specification, section RTL freeze).
Synthesis gives 53,885 cells with 15,029 flip-flops, 1,679 cells and 612 flip-flops more than run L. The flow
is run L's with two changes at the route balance stage (``5_1_route_balance``): ``ctl_clk``'s tree is brought
to the ``core_clk`` register mean as well (2e5ae8a), and the drivers of slow clock nets are stepped up before
the balance (0a300bd, with the guard of 642b03a). Every stage ran from synthesis on an empty
folder, ``build/flowN``, on 8 threads, and the keys of every stage match the flow files of 642b03a
(8439175 changed only a comment of ``flow/slew_sizing.tcl`` after it).

Clock sizing at global route
----------------------------

The first pass through the route balance stage (flow of 0a300bd) stepped up every clock buffer that drove a net
with a pin over 36 ps on the global routes, 37 and 9 drivers in two rounds. Three clock nets were slow at the
end of its global route: ``ring_clk``'s leaf feed at 137 ps (98 ps on run L), the bucket claim gate's output at
131 ps and a ``core_clk`` level-2 net of 115 um at 166 ps. Since a larger buffer loads the net at its input, the
detailed route was stopped in its first minutes and a guard was added (642b03a): a driver is stepped up only
where its input net is driven by a clock buffer or inverter and its own input transition is under 27 ps. The
second pass stepped up 33 and 6 drivers and held 4 in each round, and the same nets came out at 137, 138 and
182 ps. So the sizing had not made them slow, and the guard kept the level-2 net's driver at ``BUFx8`` where the
first pass had given it a ``BUFx12`` (166 against 182 ps). All three are long wires on run N's own tree: the
ring feed is one ``BUFx24`` driving 16 leaf buffers about 85 um away, the claim gate's ``ICGx1`` drives its
tree's first buffer 23 um away, and the level-2 net crosses 115 um. No size of their driver mends them, and
they need a buffer part way, as run K15's feed buffer did for far leaf split buffers.

``ctl_clk``'s register mean was 12 ps ahead of ``core_clk``'s at global route, and the rebalance added one
delay step (602.5 to 622.6 ps against a core mean of 615.9 ps).

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Setup at SS, worst / TNS
     - Run L
     - Run N
   * - Detailed placement (ideal clocks)
     - -30.51 / -70.14 ps
     - -49.20 / -817.84 ps
   * - After the tree's repair
     - -89.68 / -1,410.59 ps
     - -78.09 / -587.09 ps
   * - Global route, after the repairs
     - -90.65 / -6,782.10 ps
     - -52.84 / -3,354.29 ps
   * - Hold at FF, global route
     - +2.93 ps
     - +1.03 ps
   * - Pins over 75 ps at global route
     - 603
     - 672
   * - Hold buffers at global route (ring input square / south square)
     - 5,649 (604 / 912)
     - 6,228 (933 / 816)

At detailed placement the worst paths of run N run from ``u_csr.grant_toggle`` in the control domain to the
clear of ``u_bucket.heap_used`` and the event counters across the die (-49.2 ps), none of them in the lanes.
The worst path at global route is ``m_match_tready`` into ``u_reorder.skid_data[0]`` (-47.4 ps).

Detailed route
--------------

``make detail-route`` ran on 8 threads. The router ended clean after 33 passes in 1:59 (stage 2:04, peak 39.5
GB), against run L's 9 passes. The first three passes left more than run L's (50,942, 13,148 and 11,372 against
45,385, 11,254 and 8,196), and from the 24th pass three violations stayed beside heap bank 2 (two M3 spacings
to the supply and an M4 short on ``heap_write_data[203]``) until the 33rd.

Routed repair
-------------

``make gds`` ran the extraction (118 s), the routed repair (1,235 s), fill (101 s) and the GDS (32 s). On the
extracted routes setup missed by 87.29 ps on 328 endpoints before the repair. The setup swaps left 56 endpoints
at -59.92 ps, the worst from ``u_xbar.g_lane[2].data[169]`` to ``g_lane[2].u_lane.waiting_tail[1]``, a path
that the new queue adds: the segment compare decides whether a result is pushed, and the push moves the tail
of the waiting entries. The gate swaps of 5c1218d then took 19 of 21 and 9 of 11 clock gates one flavor
faster, which left 43 endpoints; the hold, setup and transition swaps followed (673 and 134 drivers of the
1,388 pins over the limit). In all 2,358 cells changed flavor and none moved, and the SLVT share is 10.5%.

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Run L
     - Run N
   * - Setup before, worst / endpoints
     - -91.95 ps / 325
     - -87.29 ps / 328
   * - Setup after, worst / endpoints / TNS
     - -66.54 ps / 32 / -884 ps
     - -59.92 ps / 41 / -1,056 ps
   * - Hold after, worst
     - +0.07 ps
     - +0.09 ps
   * - Cells swapped, SLVT share
     - 2,234, 9.4%
     - 2,358, 10.5%

Views
-----

``flow/views.sh`` (four sessions at a time) wrote every view and compared the models with the block's own
timing. SS and TT passed; at FF the hold model's clock to output on 23 ``ring_out`` ports came out 4.0 to 4.4%
later than the block's timing (up to 8.95 ps on 209.58 ps), as on run L, so the comparison failed. The models are committed as built
(9f65401), and the LEF and pin map did not change.

Target scripts
--------------

``scripts/targets/run_all.sh`` on ``build/flowN/6_final.odb`` at 0932288 (8 of 14 checks pass), and the scan
shift simulation on its netlist:

.. list-table::
   :header-rows: 1

   * - Target
     - Run L, routed
     - Run N, routed
   * - ``core_clk`` skew at the registers / with the macro pins, SS
     - 70.1 / 80.2 ps
     - 94.9 / 102.3 ps (fail)
   * - ``core_clk`` skew at the registers / with the macro pins, FF
     - 50.7 / 55.6 ps
     - 62.6 / 72.5 ps
   * - ``ctl_clk`` insertion less ``core_clk``'s, SS / FF
     - -42.2 / -43.3 ps (fail)
     - -24.4 / -34.4 ps (fail at FF)
   * - ``ring_clk`` skew, largest distance from the ring mean, SS
     - 29.5, 17.6 ps
     - 50.4, 29.9 ps
   * - Clock net pins over 45 ps, SS / TT / FF
     - 258 / 137 / 96
     - 292 / 176 / 115 (fail)
   * - Worst clock net pin, SS
     - 111.6 ps
     - 160.3 ps, ``clkload26/A`` on a lane 2 crossbar data gate copy's net
   * - Register and macro clock pins over 45 ps, SS / TT / FF
     - 29 / 3 / 3
     - 48 / 12 / 3
   * - Shift hold with ``scan_en`` free, SS / FF
     - +11.9 / +0.1 ps
     - +7.5 / +0.1 ps
   * - Trunk nets with wire below M6
     - 567 of 3,096
     - 577 of 3,222 (fail)
   * - SLVT share, hold buffer share, utilization
     - 9.37%, 3.99%, 57.1%
     - 10.47%, 4.28%, 57.7%
   * - Scan chains
     - 16 of 901 and 902
     - 16 of 939 and 940
   * - Scan shift simulation
     - 16 of 16 (287 s)
     - 16 of 16 (312 s)

The ``core_clk`` skew was the same 94.9 ps at SS on the detailed route before the routed repair, so the gate
swaps did not cause it. The clock sizing at the route balance stage did not bring the clock net transitions
down either: the slow nets are long wires on run N's tree (the ring feed, the claim gate's output, the level-2
net and the far leaf split buffers fed from delay chains), which no size of their driver mends. Which of the
route balance changes, or run N's own tree, moved the register spread was not measured.

Sign-off
--------

The full sign-off ran from a clean clone of e4a8c2e, its ``build/`` empty apart from run N's flow folder and
the views built by ``flow/views.sh`` copied in::

  signoff run signoff/hje.toml -D flow=build/flowN -j 12 --record

A first start at 9f65401 was stopped after the ``design`` group failed on the three-lane testbench's parameter
override (``bench/parameters``), which e4a8c2e removed. Setup misses by 59.9 ps on 41 of 18,551 endpoints
(-1.056 ns in all): 20 are the new queue's counters, whose push decision comes from the segment compare in the
same cycle (``waiting_tail`` and ``waiting_count`` to -59.9 ps, ``claim_count`` to -52.1 ps, ``result_space``
to -22.8 ps), 12 are ``u_bucket.heap_used`` (-24.3 ps), 7 are clock gate enables (the bucket heap gate at -58.4
ps, the rest to -32.8 ps), and ``u_bucket.probe_candidate`` is at -42.6 ps. The gate swaps took the clock gate
enables among the misses from run L's 31 to 7. Signal transitions are open on 730 pins at SS, 346 at TT and 257
at FF (worst 237.4 ps on ``wire92906/A``), against run L's 583 at SS.

The run was stopped by the end of the session after about 5,100 s, while the timing audits of the ``func``
mode were running. By then 20 groups had passed (lock, rebuilt, design, size, bench, structure, coverage,
placement, mutants, equiv, grid, crossings, gatesim, LVS, rtl, DRC, parasitics, corners, power and macros),
two were not applicable (frozen, antenna), slack and electrical were open on their pending rows, and ir,
clocks, routing, sdc, constrained, exceptions, levels, goals and faults had not reported, so the run gave no
verdict and ``runs/signoff.csv`` was not renewed. Hold is met in every mode and corner (+0.09 ps at FF, from
the timing group's own tables). The static drop, the port register window and the register clock pins at TT
were not measured on run N.
