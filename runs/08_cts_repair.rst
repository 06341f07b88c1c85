Timing repair after the clock tree
==================================

``flow/4_3_cts_repair.tcl`` ran on the balanced tree of run 07 (``build/flowB``, RTL at 2782c63), with the
slow and fast views loaded together, the constraints read again with the tree built, and ``scan_en`` free.
Its ``4_2_cts.odb`` is the database that the clock tree stage wrote before the stage was cut in two, with the
same tree and balance code, and only the supply connection of the new cells added by hand.

.. code-block:: text

   Before repair      tns max -26347.22   wns max -322.19   worst slack min -145.55
   [INFO RSZ-0094] Found 658 endpoints with setup violations.
       final |  102 |  405 |  80 |  1 |  20 | -0.0% | -77.486 | ... |  5 | u_control.g_counter\[2\].u_counter_gate.u_icg/ENA
   [INFO RSZ-0046] Found 13911 endpoints with hold violations.
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 16706 hold buffers.
   Design area 43262 um^2 57% utilization.
   tns max -826.27    wns max -77.50    worst slack min -119.27

Setup repair took the worst slack from -322 ps to -77 ps, and the five endpoints still failing are clock gate
enables of the counters and lanes. A gate's clock pin arrives a subtree ahead of its registers, so enables
lose 100 to 250 ps against the ideal-clock placement.

Nearly all of the 13,911 hold misses at FF are scan links, flip-flop QN to the next SI with no logic between,
where the two ends sit under different gates. The core's arrival spread (175 ps at SS, 129 ps at FF, from the
skew script below) is larger than a link's clock-to-output, so each link needs delay. Hold repair inserted
16,706 buffers, 8.98% of the standard cell area, and stopped with -119 ps left. The ports show the other kind
of miss: ``s_axil_awaddr`` into ``u_csr.aw_word`` misses hold by 50 ps at FF, because the derates on 360 ps
of insertion delay at FF open a window that the zero minimum input delay does not cover.

The project's target scripts ran on this database (``scripts/targets/run_all.sh``, log in
``build/targets_cts``):

.. code-block:: text

   SS core_clk skew at 13221 registers                            175.1 ps   limit 80.0 ps          FAIL
   SS ring_clk largest distance from the ring mean                  6.4 ps   limit 40.0 ps          PASS
   SS ctl_clk insertion delay less core_clk's                     +14.0 ps   limit +-30.0 ps        PASS
   FF core_clk skew at 13221 registers                            129.4 ps   limit 80.0 ps          FAIL
   shift hold slack at SS                                       -124.1 ps   limit >= 0             FAIL
   shift hold slack at FF                                         -92.5 ps   limit >= 0             FAIL
   trunk nets without routing                                         1271   limit 0                FAIL
   SLVT share of standard cells                                     4.58 %   limit 28.0 %           PASS
   hold buffer share of standard cell area                          8.98 %   limit under 10.0 %     PASS
   utilization of the core                                          56.6 %   limit 45.0 to 60.0 %   PASS
   longest chain over shortest                                   901 / 900   limit +10.0 %          PASS

The clock trunk check fails only because the database is not routed yet. The core skew is the cause of the
hold buffers and of the shift hold misses. Splitting the wide gates (run 07) cut it to 73 ps, and is the next
change once the split gates' enables are buffered as trees. The placed cell count is now 101,399, against
the plan's 50,000: about 34,000 timing and slew buffers from placement, 16,706 hold buffers and about 1,200
clock delay buffers.
