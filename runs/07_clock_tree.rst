Clock tree
==========

The clock tree stage (``flow/4_2_cts.tcl``) ran on the stitched database of the flow run with the key pins
in the key logic gap (``build/flowB``, RTL at 2782c63). It was run several times while the stage was written,
each time from the same stitched database, and the figures below are the register arrivals at SS that each
version reported, before any timing repair.

Nearly all of the 13,222 ``core_clk`` registers sit behind one of 128 clock gates. The stock tree builder
treats the gates as sinks of the root tree and builds a separate tree under each gate, and it balances the
two levels only coarsely.

.. list-table:: ``core_clk`` register arrival at SS (ps)
   :header-rows: 1

   * - Tree
     - Min
     - 5%
     - Median
     - 95%
     - Max
   * - Stock tree, macros on the port net
     - 437
     -
     -
     -
     - 652
   * - Stock tree with ``-balance_levels``
     - 392
     -
     - 548 (mean)
     -
     - 630
   * - Delay buffers ahead of each early gate
     - 548
     - 615
     - 649
     - 690
     - 708
   * - Wide gates split, then delay buffers
     - 552
     - 598
     - 607
     - 617
     - 658
   * - As above, with ungated registers delayed too
     - 585
     - 598
     - 607
     - 617
     - 658

The gates with the widest spread (up to 154 ps between their own registers) were the lane gates of 256 to
346 registers, whose registers lie along the whole lane band under one subtree. Splitting every gate of more
than 80 registers into copies of at most 64 registers, each at the centre of its group, cut the spread to 73
ps. Delay buffers ahead of each gate then brought the gate means within about 40 ps of each other. The control
and ring trees are brought to the core mean by delay buffers at their roots, the control tree because paths
between ``ctl_clk`` and ``core_clk`` are timed, and the ring tree because shift runs all three clocks from one
tester clock.

The split was taken out again. Each split gate's enable then runs about 200 um along the lane from one
OAI21x1, and slew repair buffered that net as a chain of 35 ``BUFx2`` cells, so the first timing after the
tree showed -551 ps on a beat gate enable, and setup repair made no progress on it in eight minutes. Without
the split the same timing showed -322 ps, on the lane pipeline gate enable, and the skew stays as in the
third row. The split needs the copies' enables buffered as a tree, which is open.

Three faults showed in the first timing after the tree and were fixed before repair.

- With ``scan_en`` free in the flow, the lockup links from ``core_clk`` into ``ctl_clk`` and ``ring_clk`` were
  timed at the functional periods (-433 ps and -617 ps). They carry data only in shift, so the flow's
  constraints drop their setup check and keep hold, and drop paths between ``ring_clk`` and the other two
  clocks, which no functional path has.
- The reset ports' input delays counted from the mean arrival, so the bound of one period on the wire to a
  synchronizer lost the tree's insertion delay (-30 ps on ``ring_rst_n``). They now count from the clock edge.
- A clock gate's clock pin arrives a subtree ahead of its registers, 100 to 250 ps at SS, so gate enables
  that met timing with ideal clocks now lead the setup misses.
