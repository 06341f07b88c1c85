First placement
===============

The first pass through ``make place`` ran global placement (timing-driven, density 0.55), port buffering and
slew repair, then legalization and a repair of the worst setup path only. Timing is read at SS in ``func``
with the long-life grade in force, scan flip-flops and clock gates in place, and ideal clocks.

.. code-block:: text

   [INFO RSZ-0094] Found 666 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 1 out of 666 (0.00%) violating endpoints...
   tns max -4711.94
   wns max -112.52

The worst endpoints fall into three groups, all on ``core_clk``. ``ctl_clk`` (26.8 ps) and ``ring_clk``
(99.3 ps) meet.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``u_control.g_counter[*].u_counter_gate.u_icg/ENA``
     - -112.5
     - ``u_control.state`` through four levels of logic and about 20 wire buffers to the counter gates
   * - ``u_bucket.g_bank[0..1].u_sram.u_macro/wd_in[*]``
     - -93.4
     - ``u_bucket.lookup_bank`` (fanout 44) through the bank select to the write data of the west banks
   * - ``u_bucket.probe_candidate[0]``
     - -49.1
     - ``u_bucket.lookup_bank`` through the bank select and the tag compare

In both bucket paths about 330 ps go to buffering ``lookup_bank`` across the south band before any logic,
because the bucket banks stand in two groups at the two side edges, 390 um apart, and their read data meet at
the centre. In the counter path about half of the delay is wire buffering between the control state register
and the gates.

The RTL changes that would help are given to the RTL owners rather than worked around in the flow:

- Copy ``lookup_bank`` (and the row address) into one register per bank group, west and east, kept apart with
  a keep attribute, so that each copy drives four banks nearby.
- Register the selected bucket row before the claim's write data is formed, and forward it to the next
  cycle's read, so that read, select and write of the read-modify-write are not one cycle.
- Register each counter's clock gate enable, computed one cycle earlier, so that the gate is driven from a
  flip-flop. The counters are read over the timed core-to-control path, so one cycle of delay is invisible.

The slew repair inserted 2,913 buffers after global placement. Some long nets still showed up to 437 ps of
transition after legalization, which the clock tree stage must repair. Hold was not read, since clocks are
ideal until the tree is built.
