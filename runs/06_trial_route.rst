Placement and trial global route
================================

``make all`` ran the flow through detailed placement and the trial global route on the current RTL, then the
placed checks in both modes and the floorplan check. Timing is at SS in ``func`` with the grade, scan
flip-flops and clock gates in, and ideal clocks.

.. code-block:: text

   [INFO RSZ-0094] Found 104 endpoints with setup violations.
   Design area 41681 um^2 55% utilization.
   tns max -466.59
   wns max -60.03
   place: SL   4462 of 82580 cells,   5.4%

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack (ps)
     - Worst endpoint
   * - ``core_clk``
     - -60.0
     - ``g_lane[2].u_lane.u_result_gate.u_icg/ENA``
   * - ``ctl_clk``
     - 62.1
     - ``u_csr.s_axil_rdata[0]``, from ``u_ingress.main_valid``
   * - ``ring_clk``
     - 107.8
     - ``u_ring.stage1[105]``, from ``ring_in[105]``

On ``core_clk`` the lane's clock gate enables (result, queue and waiting gates, -60 to -53 ps) come from
``compare_ignore`` through the compare result, the bucket bank write data of bank 7 (-42 ps) and
``u_bucket.build_pointer`` (-30 ps) follow. The target at placement is -50 ps.

The trial route ends with overflow on M4 and M6, and most of it sits in the south band between 160 and
200 um, where the key pins, the staging read data and the bucket write data meet.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1305574        534591           40.95%             3 /  0 / 80
   M3             1710028        464683           27.17%             0 /  2 /  2
   M4             1320700        495640           37.53%             3 /  0 / 399
   M5             1580749        271788           17.19%             0 /  2 /  4
   M6             1324572        465017           35.11%             3 /  0 / 554
   M7             1295277         46177            3.57%             0 /  1 /  1
   Total          8536900       2277896           26.68%             9 /  5 / 1040

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
   * - South band, 160 to 200 um
     - 782
   * - South band, elsewhere
     - 77
   * - Lane band
     - 91
   * - Heap row
     - 90

The heap row's M6, which carries the lane buses, stays at 35% overall and shows little overflow, so four
lanes fit there as the plan expects. The south band centre does not, and the key logic gap (60 um) needs
either more width or the staging macros moved away from the key pins. M7 is almost unused, because the
clock layer rule keeps it for the trunk and the signal nets still prefer the lower layers.

The placed check passed in ``func`` and ``shift`` on this database, and the floorplan check passed on the
trial route. On the RTL of an earlier landing the same check had failed in ``func`` with 1,292 unconstrained
endpoints (the SI pins of ``u_build.heap_write_data`` and the D pins of ``u_heap.pair_write_data``). The build
writer's write register gate had an enable that was always high, and OpenSTA passes no clock through a gate
held open, so those registers were untimed. The gate now opens only to load or retire a segment, and the
current netlist no longer shows the fault.

The cell count after placement is 82,580 without taps, against 49,243 after synthesis. Of the 34,431
buffers, 22,398 were left by the timing-driven global placement and 6,013 by the slew repair, so the
placement settings must be revisited before the planned size can be compared. Hold, clock skew and DRC were
not run.
