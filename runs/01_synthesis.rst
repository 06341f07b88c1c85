First synthesis of the full RTL
===============================

The complete RTL (``LANES`` = 4) was synthesized by ``make synth`` at the slow corner with LVT, RVT and SLVT
cells, an empty adder map and ``SYNTH_ARGS = -noabc``. DFFHQx4 was barred on the make command line, so every
register came out as DFFHQNx1, which has a scan twin.

.. code-block:: text

   synth: 49243 cells without macros, 7479.3 um2, 21 macros
   synth: L   14910 of 49243 cells,  30.3%
   synth: R   30073 of 49243 cells,  61.1%
   synth: SL   4260 of 49243 cells,   8.7%
   scan: replaced 14375 flip-flops

The count lies close to the planned 50,000 instances, so ``LANES`` stays at 4. The scan netlist measures
8,552 um2 of cells, which with 29,320 um2 of macros sizes the core at 390.96 x 195.48 um for 49.6%
utilization. That is 11 um wider and 5.5 um higher than the plan's first estimate of 380 x 190 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Cells without macros
     - about 50,000
     - 49,243
   * - Cell area after scan replacement (um2)
     - about 6,500
     - 8,552
   * - SLVT share after synthesis
     - at most 28%
     - 8.7%
   * - Core (um)
     - 380 x 190
     - 390.96 x 195.48

The band heights then give a corridor of 26 um, the heap row at 83.5 um above the core's lower edge, a lane
band of 37.5 um, free ends of 33.4 um at each side of the heap row and a gap of 60.3 um for the key logic in
the south band. Timing was not read at this stage.
