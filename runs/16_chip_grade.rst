Long-life grade in a chip top on run B's views
==============================================

``integration/hje_chip_grade.tcl`` applies the long-life grade in a chip-level session. It was run in the small
top of ``tests/chip_grade`` by ``tests/chip_grade/run.sh /var/cache/hje-build/views_dev``, that is on run B's
views (``build/views_dev``, built by ``flow/views.sh`` from ``build/flowB``, see the record of the hand-off
views). Each corner ran in an OpenROAD session of its own, which read the ASAP7 cell views of the corner, the
block's abstract and model, the top and its constraints, and then sourced the script. The three sessions took
33 s together. The logs are ``build/chip_grade/SS.log``, ``TT.log`` and ``FF.log``.

The top
-------

The top holds one ``hje`` and connects 34 of its data pins to ``DFFHQNx1_ASAP7_75t_R`` registers, at least
one bit of every interface and every handshake: ``s_key_tdata[0]`` and ``[255]``, ``tkeep[31]``, ``tuser[0]``,
``tlast``, ``tvalid`` and ``tready``, ``m_match_tdata[0]`` and ``[63]``, ``tvalid`` and ``tready``, 16
AXI4-Lite pins, ``ring_in[0]``, ``ring_in[543]``, ``ring_out[0]``, ``ring_out[543]`` and the three resets. A
tie cell holds ``scan_en`` and ``test_mode`` at 0. Each clock port drives a root buffer, which drives a buffer
at the block's clock pin and the registers' branch. The nets carry no wire.

The block's port budgets count from the clock at its own registers, which arrives the block's insertion delay
after its clock pin (427.6 to 786.4 ps on ``core_clk`` at SS in the model). With the registers clocked
together with the block's pin, every input failed hold by up to 578.7 ps at SS. The registers' branch
therefore carries a chain of ``HB4xp67`` cells (seven and one ``HB2xp67`` on ``core_clk``, nine on
``ctl_clk``, eight on ``ring_clk``), as a chip's clock tree would balance them. On ``core_clk`` the registers'
clock then arrives at 610.5 ps (early) to 782.4 ps (late) at SS and 304.0 to 383.6 ps at FF, against 66.3 to
82.0 ps and 34.1 to 41.7 ps at the block's pin.

Port slacks
-----------

.. list-table:: Worst slack at the block's pins by interface, run B's views (ps)
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - Key
     - 284.40
     - 37.04
     - 548.04
     - 43.93
     - 696.48
     - -3.98 (``s_key_tdata[0]``)
   * - Match
     - 226.55
     - 29.49
     - 499.60
     - 47.25
     - 649.95
     - 3.74
   * - AXI4-Lite
     - 1,263.17
     - 3.76
     - 1,524.80
     - 9.49
     - 1,658.14
     - -28.06 (``s_axil_rdata[0]``)
   * - Ring
     - 262.96
     - 180.32
     - 482.97
     - 91.08
     - 601.15
     - 49.87
   * - Resets
     - 323.08
     - asynchronous
     - 530.99
     - asynchronous
     - 640.74
     - asynchronous

The models give the reset pins a setup arc alone, so their hold is reported as asynchronous. Every other pin
in use had a constrained setup and hold path at every corner.

At FF, 13 pins are below 0 in hold: twelve AXI4-Lite pins (-3.64 to -28.06 ps, on inputs and outputs alike)
and ``s_key_tdata[0]`` (-3.98 ps). No length of the registers' branch meets both sides. Measured with the
registers clocked together with the block's pin, the ``ctl_clk`` branch had to add between 337 and 376 ps at
FF, but the grade times that branch early at 0.95 for the launch and late at 1.1235 for the capture, which
asks for a branch of at least 355 ps and at most 335 ps before the derates. The failing AXI4-Lite pins have
at least 1.72 ns of setup slack and ``s_key_tdata[0]`` has 767.22 ps, so the chip's hold repair can add the
delay on the data side. The demonstration repairs nothing.

.. list-table:: Transitions at the block's clock pins (ps, limit 45)
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 31.26
     - 20.76
     - 15.48
   * - ``ctl_clk``
     - 16.91
     - 10.62
     - 7.71
   * - ``ring_clk``
     - 29.23
     - 18.83
     - 13.50

The data pins stay within 75 ps, the worst being ``s_key_tuser[0]`` at 65.21 ps at SS. The ``core_clk`` pin
takes 19.7 fF. A ``BUFx4_ASAP7_75t_R`` drove it at 79.07 ps at SS in a first version of the top, and the
``BUFx12f_ASAP7_75t_R`` now there gives 31.26 ps.

Grade checks
------------

The block's models are kept at a derate of 1.0. On the path from ``u_hje/core_clk`` to ``s_key_tready`` at SS
the model's arc counts 779.17 ps, which equals its table value at that load (``report_dcalc``). A copy of the
script without those two lines (``build/chip_grade/scratch``) derated the arcs a second time:

.. list-table:: Slack with the block's models kept at 1.0 and derated again (ps)
   :header-rows: 1

   * - Pin
     - SS setup
     - SS hold
     - FF hold
   * - ``s_key_tready``
     - 712.58, 616.35
     - 37.04, -1.80
     - 16.25, -2.93
   * - ``m_match_tdata[0]``
     - 710.59, 614.11
     - 40.72, 1.70
     - 11.21, -7.72
   * - ``ring_out[0]``
     - 408.45, 283.03
     - 257.77, 206.62
     - 114.33, 89.60
   * - ``s_axil_rdata[0]``
     - 1,682.91, 1,572.92
     - 3.76, -40.61
     - -28.06, -48.52

The inputs did not change (``s_key_tdata[0]`` 419.11 and 139.60 ps at SS both times), because the models'
setup and hold are timing checks, which the grade does not derate.

In an OpenSTA 3.1.0 session that read the kit's ``fakeram7_256x256.lib`` first, ``report_units`` gave ns and
``report_check_types -max_slew`` gave a limit of 0.0750 on ``u_hje/s_key_tdata[0]``. That session has no
``set_routing_layers``, and the script set everything but the layer rule.

OpenSTA checks no clock pin against the clock limit that the script sets with
``set_max_transition -clock_path``. With propagated clocks, the first version of the top reported
``u_hje/core_clk`` at 79.07 ps against ``max slew 75.00``. With ideal clocks and a clock transition of 60 ps,
``report_check_types -max_slew -violators`` listed nothing. OpenSTA's slew check takes the clock limit only
for pins of an ideal clock, and it does not check those. The port report therefore compares the clock pins
with 45 ps itself.

A bad input
-----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - Model folder with ``hje_ss.lib`` a copy of ``hje_ff.lib``
     - ``hje_chip_grade.tcl: corner SS needs the model hje_ss, but the session holds {hje_ff}``, and
       ``run.sh`` ends with ``chip_grade: FAIL``, exit 1
   * - SS model without the hold arc of ``s_key_tdata[0]``
     - ``chip_grade: FAIL SS s_key_tdata[0] hold is unconstrained``, exit 1
   * - Session script without ``set hje_corner``
     - ``hje_corner is not set, so the grade cannot choose its derates (set it to SS, TT or FF)``,
       OpenROAD exit 1
   * - ``hje_corner`` set to ``WC``
     - ``unknown corner 'WC' in hje_corner (SS, TT or FF)``, exit 1
   * - ``hje_role`` set to ``hold``
     - ``unknown role 'hold' in hje_role (slow, typical or fast)``, exit 1
   * - An extra line ``port s_key_tvalid input setup 1.00`` in the report (copies of ``run.sh`` and the
       session script)
     - ``chip_grade: FAIL SS unparsed line: port s_key_tvalid input setup 1.00``, exit 1
   * - A model folder that does not exist
     - ``chip_grade: missing build/no_such_views/hje.lef, so the test cannot run``, exit 1

The logs are in ``build/chip_grade/bad``.

What was not checked
--------------------

- Only run B's views were used. The final views come from the next routed run, and
  ``tests/chip_grade/run.sh`` must be run again on them.
- The top was neither placed nor routed, so every slack and transition is that of nets without wire.
- ``set_routing_layers -clock M6-M7`` ran without an error in every session, but no route was made. That the
  router gives the signal layers to the nets into the block's clock pins rests on the model
  (``is_register_clock`` is 1 on ``core_clk``) and on the router's rule for leaf clock nets in the OpenROAD
  source, not on a route.
- Only a few bits of each bus were connected. The pins without arcs in the models (``s_axil_wdata[31:12]``,
  ``s_axil_wstrb[3:2]``, ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axil_bresp``, ``s_axil_rresp``),
  the scan pins and the shift mode were not timed.
- The hold slacks at SS on the block's outputs rest on the SS model, whose single clock-to-output arc is the
  latest arrival, so they are optimistic by 129 to 202 ps on run B.
- No session with several corners was run, and ``hje_role`` was tried only with a wrong value.
- The ns session was an OpenSTA session with the top's clocks alone, not the whole demonstration.
- The negative hold slacks at FF were not repaired.
