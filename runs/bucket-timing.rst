Bucket read-modify-write timing
===============================

The first global placement of the full design (run place-1, commit 9203e72) missed setup at SS by 271 ps.
Of the 535 endpoints that failed, 512 were the write data pins of the bucket banks::

    u_bucket.g_bank[0].u_sram.u_macro/wd_in[41] (fakeram_256x64)  920.00 1190.89 -270.89 (VIOLATED)
    u_bucket.probe_candidate[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    940.20 1129.90 -189.70 (VIOLATED)
    u_control.g_counter[4].u_counter_gate.u_icg/ENA               911.60 1092.50 -180.90 (VIOLATED)

The worst paths started at the lookup registers, not at the macros. The three-bit bank number fanned out to the
select of an eight-way, 64-bit multiplexer spread over the whole width of the south band, which took twelve
buffers (about 420 ps). The heap room test (HEAP_USED plus the record's segments, against 2,048) then sat in
series with the claim, and the claim drove the write data of the same bank and the clock gate enables of the
counters.

Fix (commit 81321ce, placed in run place-2 with the back end of commit 3b27939):

- Each bank compares tag and length and claims its free entry on its own read data, next to its pins. A
  registered one-hot bank select keeps each select local, and only the chosen bank's few result bits are merged.
- The room test is computed when the key is issued, once for the case that the build ahead of it claims its
  segments and once for the case that it does not, and the claim only picks one.
- The build and overflow events are registered before they reach the counters' clock gates. The counters count
  one cycle later, which no register read can see, because a count is read over at least two core cycles.
- The allocator's clock gate opens for every build, and the claim only selects its data.

All twelve bench runs passed before and after the change.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - place-1, global placement
     - -271
     - -101.0
     - 535
   * - place-2, detailed placement
     - -111
     - -0.85
     - 7

What is left (place-2): the probe candidate registers, 111 ps short. The path leaves bank 6 at the east end of the
south band and crosses to the descriptor register near the centre, with about ten wire buffers. The floorplan
places the bucket banks at the outer ends of the band, not beside the centre as planned. Moving them inward, or
registering each bank's candidate bits at the bank, is the next step. The figures are from OpenROAD's placement
estimate of the wires, before any clock tree.
