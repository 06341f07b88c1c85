Setup repair of every endpoint at placement
===========================================

To see whether placement alone can come within 50 ps of the ``core_clk`` period, the detailed placement stage
was run once with ``repair_timing -repair_tns 100`` in place of the repair of the worst path, on the global
placement of the first pass.

.. code-block:: text

       0* | ... | -288.354 | ... |    666 | u_bucket.g_bank\[0\].u_sram.u_macro/wd_in[21]
    final | ... |   -7.819 | ... |      8 | u_bucket.g_bank\[0\].u_sram.u_macro/wd_in[15]
   [INFO RSZ-0059] Removed 151 buffers.
   [INFO RSZ-0038] Inserted 1210 buffers in 625 nets.
   tns max -17241.93
   wns max -180.73
   real    21m25.722s

The repair itself reached -7.8 ps, but it removed 151 buffers, and the slew repair that followed put 1,210
buffers on 625 nets, after which the worst slack was -180.7 ps. The repair and the slew fix work against each
other at this stage, and the pass took 21 minutes.

.. list-table::
   :header-rows: 1

   * - Detailed placement stage
     - WNS (ps)
     - TNS (ps)
     - Run time
   * - Worst path only
     - -112.5
     - -4,712
     - 2.5 min
   * - Every endpoint, then slew repair
     - -180.7
     - -17,242
     - 21.4 min

The stage keeps the repair of the worst path. Closing the bucket and counter paths needs the RTL changes in
the first placement's record, and the full repair belongs after the clock tree, with propagated clocks.
