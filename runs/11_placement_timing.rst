Placement timing and the clock gate split
=========================================

Run B's placement (RTL at 2782c63) ended at -91 ps with ideal clocks. Its log shows why: setup repair reached
+0.9 ps, and the slew repair that followed put 828 buffers on 436 nets and gave 92 ps back. The detailed
placement stage now repairs slew first and setup second (873e13c).

Run C: slew first, and a forward select per bucket bank
-------------------------------------------------------

Run C is ``build/flowC``, from synthesis, with the stage order changed and one RTL change in ``hje_bucket``.
The worst path of run 09 started at ``u_bucket.lookup_forward``, one register that selected between the
claimed word and the read data in all eight banks, 512 multiplexers behind six buffers (about 250 ps). Each
bank now has its own copy of the select, set only for the bank that the key reads, so that Yosys keeps the
eight registers apart. The bench passed 12 of 12 on it.

.. code-block:: text

   final |       9 |      14 |        5 |      0 |     1 |    -0.0% |    1.167 | ... | u_bucket.probe_candidate\[1\]$_DFF_P_/D
   Design area 41238 um^2 54% utilization.
   tns max -230.70
   wns max -68.31

Setup repair reached +1.2 ps, and legalization took it to -68 ps. The failing endpoints after legalization:

.. code-block:: text

   u_control.g_counter[3].u_counter_gate.u_icg/ENA   -68.31
   u_control.g_counter[0].u_counter_gate.u_icg/ENA   -53.20
   u_build.heap_write_data[84]$_DFFE_PP_/D           -27.74
   u_control.g_counter[2].u_counter_gate.u_icg/ENA   -25.67
   u_control.g_counter[4].u_counter_gate.u_icg/ENA   -22.70
   u_control.u_overflow_gate.u_icg/ENA               -22.70
   u_control.g_counter[1].u_counter_gate.u_icg/ENA    -6.52
   u_bucket.claimed_word[8]$_DFF_P_/D                 -2.11
   u_hash.fold_word[10]$_DFF_P_/D                     -1.59
   u_bucket.probe_candidate[1]$_DFF_P_/D              -0.16

The bucket path is met. The counter gates lead, because their enables held ``clear_start``, which tests that
the whole pipeline is empty (an AND over every lane slot's valid bit), and a gate enable has the gate's 68 ps
setup and, after the tree, a clock a subtree early. The counter gates and the sticky overflow gate now open
for every cycle of a clear's drain (``clear_window``, from the state and the pending toggles, both registers),
and each register decides for itself whether to count, clear or hold. The registers change in exactly the
same cycles as before, and the bench passed 12 of 12 again.

Splitting the wide clock gates after global placement
------------------------------------------------------

Run 07 showed that splitting the wide lane gates cut the register arrival spread from 160 ps to 73 ps, but
the split came after placement, and slew repair then buffered each split enable, about 200 um long, as a chain
of 35 ``BUFx2`` cells (-551 ps). The split now happens in the detailed placement stage, right after global
placement, so that the copies' enables are repaired with the rest of the design. A gate with more than 80
registers is cut in halves along the wider side of its registers' spread until each part holds at most 64,
and each part gets a copy of the gate at its centre.

A trial of the stage on run C's global placement (``build/split_exp``):

.. code-block:: text

   split: 41 gates split into 199 more copies
   [INFO RSZ-0038] Inserted 1466 buffers in 556 nets.
   final |      30 |     111 |       12 |      1 |     5 |    -0.0% |    0.146 | ... | g_lane\[3\].u_lane.u_pipe_gate.u_icg_split_1/ENA
   tns max -125.50
   wns max -44.40

The clock tree stage then ran on it unchanged (scan chains, tree, macro taps, three balance passes):

.. list-table:: ``core_clk`` register arrival before timing repair (ps)
   :header-rows: 1

   * - Run
     - Corner
     - Min
     - 5%
     - Median
     - 95%
     - Max
   * - 07/08, no split
     - SS
     - 548
     - 615
     - 649
     - 690
     - 708
   * - Split trial
     - SS
     - 613
     - 618
     - 626
     - 635
     - 658
   * - Split trial
     - FF
     - 337
     - 340
     - 346
     - 352
     - 370

The spread fell from 160 ps to 45 ps at SS and 33 ps at FF. Before repair, setup was -257 ps (TNS -17.8 ns)
and hold -120 ps, against -322 ps (TNS -26.3 ns) and -146 ps in run 07. The trial's database and logs are
in the cache folder only. The target scripts were not run on it.

Run D: all three changes, to global route
-----------------------------------------

Run D is ``build/flowD``, from synthesis at 873e13c: slew repair first, the forward select per bank, the
counter gates opened over a clear's drain, and the gate split in the detailed placement stage. Synthesis
gave 52,024 cells.

.. code-block:: text

   place: split 41 clock gates into 199 more copies
   [INFO RSZ-0038] Inserted 1485 buffers in 562 nets.
   final |      52 |     152 |      13 |      2 |     4 |    -0.0% |    1.046 | ... | u_hash.fold_word\[26\]$_DFF_P_/D
   Design area 41708 um^2 55% utilization.
   tns max -137.21
   wns max -47.75

Placed setup at SS with ideal clocks is -47.75 ps, 4.8% of the core period, on the enable of one copy of the
build writer's gate (``u_build.u_write_gate.u_icg_split_3``). Every other clock meets.

After the tree (``4_2_cts``), before repair, the register arrivals at SS were 548 to 591 ps for ``core_clk``
(43 ps), 556 to 611 ps for ``ctl_clk`` and 564 to 582 ps for ``ring_clk``, and at FF 302 to 333 ps for
``core_clk`` (32 ps). The insertion delay fell from about 650 ps (run 08) to 565 ps at SS, since the tree has
fewer delay buffers to carry. Setup was -237 ps and hold -106 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 and 10 (2782c63)
     - Run D (873e13c)
   * - Setup after repair, placement parasitics
     - -77.5 ps
     - -98.7 ps, 7 endpoints, led by the lane beat gate enables
   * - TNS after repair
     - -0.83 ns
     - -3.16 ns
   * - Hold after repair, FF
     - -119 ps
     - -56 ps, on ``u_csr.aw_word`` behind the register slave's address port
   * - Hold buffers
     - 16,706
     - 13,091
   * - Cells after repair
     - 101,399
     - 100,230
   * - Global route overflow
     - 0 (run 10)
     - 0
   * - Setup at global route
     - -208 ps, TNS -23.4 ns
     - -125 ps, TNS -12.5 ns
   * - Hold at global route
     - -153 ps
     - -81 ps

Setup after the tree is now led by the split gates' enables. A copy sits at the centre of its 64 registers,
so its clock pin is only a small subtree ahead of them, but the balance still delays the early copies, and
the beat gates' enables come from the lane's fetch logic across the lane band. Hold misses are still
spread over 11,053 endpoints before repair, nearly all scan links: with the long-life grade's derates on
310 ps of insertion at FF, a link between two gates' subtrees, whose common path ends near the root, keeps
less credit than its clock-to-output covers. Stitching the chains by gate, so that most links share a leaf
buffer, is the next change for hold.

The global route stage stopped after saving its database because the router writes no congestion report
when no cell overflows. The stage now says so and goes on (72daa03 onward), and its key was written by hand
for the database it had saved. Run D has not been routed in detail.

Run E: scan chains stitched one gate at a time
----------------------------------------------

Run E (``build/flowE``) starts from run D's placement and changes only the scan chain order
(``flow/4_1_scan_chains.tcl``): the registers behind one clock gate, or one copy of it, follow one another
along the serpentine, placed at their group's centre, and each ungated register is a group of its own. Most
links then share a leaf buffer and keep the common path's hold credit. The chains are still 900 or 901 long
with 2 lockup latches. The tree came out as in run D.

.. code-block:: text

                                      Run D              Run E
   hold endpoints before repair       11,053             3,035
   hold buffers                       13,091             5,276
   hold after repair                  -56.4 ps           +0.002 ps (-0.16 ps after legalization)
   setup after repair                 -98.7 ps, 7 ends   -118.4 ps, 2 ends (TNS -0.27 ns)
   cells                              100,230            92,442
   design area                        43,332 um2 (57%)   42,763 um2 (56%)

Setup before repair had 606 failing endpoints, against 423 in run D, because some links now jump between
gate groups and run at the functional period with ``scan_en`` free. Repair cleared all but the two lane
beat gate enables. The target scripts were not run on run E.
