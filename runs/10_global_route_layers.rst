Global route with room on the clock layers
==========================================

Run 09 left 1,283 overflowing cells on M6 and M7 only. A count on its database shows what uses those layers
by rule: of the 2,358 clock nets, 1,114 feed no register or macro clock pin, and the router keeps exactly
those on M6 and M7 (the leaf nets take the signal layers). 524 of them are nets inside the delay chains of the
clock balance (``clock_delay_*``), 101 join the tree's own delay buffers, and the rest are the tree's trunk
and the nets into the clock gates. The chains stand on one spot each, so their nets are short but need M6 and
M7 tracks in the same few cells.

Three global routes were run side by side from the run 09 database (pin access and the dropped non-default
rules kept), each with other layer adjustments, 4 threads each:

.. list-table::
   :header-rows: 1

   * - Variant
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Overflow (M2 / M4 / M6 / M7)
     - WNS at SS
   * - Run 09
     - 0.12
     - 0.25
     - 0.12
     - 0.25
     - 0.12
     - 0.25
     - 3 / 3 / 631 / 646
     - -179 ps
   * - A
     - 0.5
     - 0.35
     - 0.2
     - 0.15
     - 0.1
     - 0.1
     - 19 / 366 / 868 / 358
     - not read (stopped after the route)
   * - B
     - 0.3
     - 0.25
     - 0.15
     - 0.15
     - 0.05
     - 0.05
     - 1 / 5 / 535 / 452
     - -213 ps
   * - C
     - 0.12
     - 0.25
     - 0.12
     - 0.25
     - 0.05
     - 0.05
     - 0 / 0 / 0 / 0
     - -208 ps

Moving signal wires off M2 (A and B) pushes them up to M4 and M6, where they take the clock nets' tracks, so
the overflow there grows. Freeing M6 and M7 alone (C) clears every layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1524104        639780           41.98%             0 /  0 /  0
   M4             1472672        474398           32.21%             0 /  0 /  0
   M6             1725279        522121           30.26%             0 /  0 /  0
   M7             1684603         64670            3.84%             0 /  0 /  0
   Total          9697435       2338046           24.11%             0 /  0 /  0
   tns max -23376.94
   wns max -208.37
   worst slack min -153.34

``flow/5_1_global_route.tcl`` now sets C's adjustments. Variant C's database is the stage's result in
``build/flowB`` (its key written by hand, as in run 08), since it differs from a run of the stage only in
starting from run 09's pin access. Timing was not repaired: setup is -208 ps at SS and hold -153 ps at FF on
global-route parasitics, against -77.5 ps and -119 ps on placement parasitics after the tree (run 08). The
worst setup path is still ``u_bucket.lookup_forward`` to ``u_bucket.probe_candidate[1]``, where the forward
select fans out to all 512 bits of the eight banks' read data through six buffers (about 250 ps) before the
tag compare. Detailed routing starts from here, with that timing, so that the routed database reaches
sign-off in this pass.

Run 09's detailed route log, read again, shows that its first pass did end: 41,405 violations after 42:43,
at 35.7 GB, mostly ``eolKeepOut`` and shorts on M2. The stage now stops after 20 passes and saves the database
before its checks.
