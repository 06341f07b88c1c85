Integration notes
=================

The hash join engine (``hje``) is a flat hard block for the columnar
database accelerator, which carries eight copies. This note gives what you
need to place and connect it at the chip level. Its behaviour at the ports
is given in the Hash join engine interface, and its budgets and floorplan
in the Hash join engine specification.


Hand-off views
--------------

The views describe the routed block as chip integration uses it: a hard
macro with an abstract for placement and routing, timing models for each
corner, and the layout, netlist, parasitics and constraints for sign-off at
the chip level. ``make views`` writes them into ``build/views`` (or
``$VIEW_DIR``) from the final database of the flow folder (``$FLOW_DIR``, by
default ``build/flow``), and fails if any of them cannot be read back. The
abstract and the three timing models are also kept in ``views/``, each with
a header that names the command and the database that wrote it, and
``make views VIEW_COMMIT=views`` copies them there once every check has
passed. The GDS, netlist and SPEF are never committed.

The committed abstract, timing models and pin map come from run N
(``runs/29_run_n.rst``): the layout of the RTL of dbe62aa, its detailed
route after the routed repair stage of 5c1218d (threshold voltage swaps
only, so every wire stays as routed), filled and streamed, committed at
9f65401. That database is not signed off, and its misses are listed in
``signoff/pending``. ``flow/views.sh`` on it built and read back every view.
The SS and TT models passed the comparison with the block's own timing. The
FF model failed it on the clock-to-output of 23 ``ring_out`` ports, which
the model gives 4.0 to 4.4% later than the block's timing (up to 8.95 ps
on 209.58 ps), against the 4% allowed, so a hold check at the top on paths
from ``ring_out`` is optimistic by up to that much on this model. The
abstract and pin map are the same as those of runs Hr, K11 and L, whose pins
and outline are the same.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - View
     - File
     - Content
   * - GDS
     - ``hje.gds``
     - The routed block exactly as sign-off checked it (a copy of
       ``6_final.gds``), with the ASAP7 standard cells. The SRAM macros
       are empty cells in the kit.
   * - LEF
     - ``hje.lef``
     - Size, signal pins on their layers and edges as placed, ``VDD``
       (``USE POWER``) and ``VSS`` (``USE GROUND``) as the M9 straps, and
       the obstructions below
   * - Liberty
     - ``hje_ss.lib``, ``hje_tt.lib``, ``hje_ff.lib``
     - One timing model per corner, with the long-life grade in its arcs
   * - Netlist
     - ``hje.v``
     - The final netlist, with the scan chains stitched
   * - SPEF
     - ``hje_ss.spef``, ``hje_tt.spef``, ``hje_ff.spef``
     - The routed parasitics. The platform has one set of extraction
       rules, so the three files hold the same extraction.
   * - SDC
     - ``hje_func.sdc``, ``hje_shift.sdc``
     - The block's clocks, port budgets, case analysis and exceptions for
       each mode, with the reason for each, and the grade merged in

Abstract
~~~~~~~~

Nothing may be routed across the block. M1 to M8 are obstructed over the
whole outline, because the block's signals use M1 to M7 and its power mesh
takes M8 and M9. M9 is obstructed everywhere except over the ``VDD`` and
``VSS`` straps, which are the supply pins (1.6 um wide, running the full
height of the core). The chip's grid connects to those straps, either from
above or with straps of its own that lie exactly on them. Signal pins
overlap the obstructions of their layer at the block's edge and are reached
from outside the outline.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that holds only its own
corner, from the routed parasitics, with the clock trees propagated and
without the input driving cells, so that a driver is not counted into every
input arc. Clock ports carry the tree's earliest and latest insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``).

The arcs include the grade's cell and net derates. The model writer
(``write_timing_model``) sets aside the SDC's derates while it works, so the
views script times each model on copies of the corner's cell views with
their delay tables scaled by the grade's late and early factors, and on
parasitics with their resistances scaled by the net derate. At FF the late
factor is the clock's (1.1235), which the grade puts on the capture clock of
every hold check.

A Liberty arc serves both the early and the late analysis, so each model
gives one clock-to-output per output. The SS and TT models give the latest
arrival, for setup at the chip level. The FF model is the hold view, and
its clock-to-output arcs give the earliest arrival, within 4% (the model
writer times every arc with the late analysis's slews). When you check hold
at SS on paths that start at the block's outputs, the SS model is
optimistic by the gap between the latest and the earliest arrival.
``make views`` lists that gap for each output group in ``compare_ss.txt``
in the view folder. On run B it was 129 to 202 ps, on run Hr 68.4 to
270.1 ps, on run J 69.2 to 262.4 ps, and on run K11 68.7 to 247.4 ps
(``ring_out`` 68.7 to 82.0 ps, ``scan_out`` up to 247.4 ps).

``make views`` compares every model with the block's own timing at its
corner (input setup and hold, clock-to-output and input capacitance) and
fails if a figure differs by more than the larger of 2% and 3 ps, or 4% for
the FF model's clock-to-output. The FF model's input setup times are shown
but not held to that, because the model carries the clock's late derate on
data too and is up to 15 ps pessimistic there.

Input setup and hold arcs count from the clock at the block's clock port.
The reset ports are the exception: the block bounds them by
``set_max_delay -ignore_clock_latency``, and their model arcs are timed from
the clock port like any input. ``VDD`` and ``VSS`` appear in the models as
plain inputs, which carry no timing.

Constraints
~~~~~~~~~~~

Each SDC view can be read on its own with the block's netlist. It contains
the grade, and it refers to no flow file or variable. The grade takes its
corner from the ASAP7 cells that are loaded. In a session that holds
several corners, set ``hje_corner`` to ``SS``, ``TT`` or ``FF`` before you
read the file. Each port budget counts from the clock's arrival at one named
register, the one whose arrival is nearest the mean of its clock's
registers, as the block was signed off. The shift view holds ``scan_en`` at
1, and OpenSTA then passes no clock edge through the clock gates, so the
registers behind them are untimed in an OpenSTA session in that mode.

Reading the views
~~~~~~~~~~~~~~~~~

For placement and routing, read ``hje.lef`` after the ASAP7 technology LEF.
For timing with the block as a macro, read the model of the session's
corner::

    read_liberty views/hje_ss.lib

For timing with the block flat, read the ASAP7 technology and cell LEFs
and the corner's Liberty, then the netlist, the parasitics and the
constraints of each mode::

    read_verilog build/views/hje.v
    link_design hje
    read_spef build/views/hje_ss.spef
    read_sdc build/views/hje_func.sdc

Timing figures that rest on the SRAM macros' views are estimates, because
those views are typical only. The grade allows for this with a further 10%
derate on the macros in each direction.


Pins
----

The pins face the blocks that they connect to. The key and match pins
are on the south edge, towards the blocks that abut it there, and the
AXI4-Lite pins are on the north edge, towards the distant control fabric.
The ring segment passes through from west to east, so ``ring_in`` is on the
west edge and ``ring_out`` on the east edge. ``ring_out[i]`` is level with
``ring_in[i]`` and on the same layer (even bits on M4, odd bits on M6), so
that the ring lines up across abutting engines. The south pins lie in the
gap between the staging macros and the reorder macro, so that none is
under a macro. Bus bits run in index order along each edge and layer, with
bit 0 at the From end of the table below. The supply pins are the M9
straps.

``make views`` writes the map below from the final database, and stops if
a pin has no shape, lies off the die's edge or is on a layer other than M4
to M7 (M9 for the supplies). The LEF gives every pin's exact shape.

.. include:: pin_map.rst


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0 GHz
     - Reference for the key and match ports
   * - ``ctl_clk``
     - 500 MHz
     - From the same PLL as ``core_clk``, divided by two, with its rising
       edges aligned with those of ``core_clk`` at the block's pins
   * - ``ring_clk``
     - 1.1 GHz
     - Asynchronous to both, shared with the ring's neighbours

The block times every path between ``core_clk`` and ``ctl_clk`` as
synchronous, in one core period, and balances its own ``ctl_clk`` tree to
the ``core_clk`` insertion delay. On run N that tree arrives 24.4 ps early
at SS and 34.4 ps early at FF, against a target of 30 ps (listed in the
README's open items). Any skew that the chip adds between the two pins comes
out of those paths, and the delivered timing models carry no path between
the two clock pins, so a chip-level run cannot see it. On run N's final
database (``scripts/reports/crossing_slack.tcl`` with its own extraction),
the worst functional paths between the two clocks have these slacks: from
``core_clk`` to ``ctl_clk`` 37.4 ps of setup at SS and 15.5 ps of hold at FF
(``u_control.match_count[3]`` into the read data register), and from
``ctl_clk`` to ``core_clk`` 25.9 ps of setup at SS and 14.6 ps of hold at FF
(``u_csr.ctl_format[5]`` into the core's copy of the format). At the block's
pins ``ctl_clk`` can therefore come at most 15.5 ps after ``core_clk`` and at
most 14.6 ps before it, so the chip's clock plan must deliver the two pins
within that window. In the ``shift`` mode all three clock pins
take one tester clock at 200 MHz. The shift constraints call it
``scan_clk`` at ``core_clk`` and ``ctl_clk`` and ``scan_ring_clk`` at
``ring_clk``, with the same waveform, so that the ring ports' shift budgets
count from the ring registers' own arrival, as in ``func``.

The timing models carry each clock pin's insertion delay, from the pin to
the block's registers and macros, as its earliest and latest clock tree
path. ``tests/chip_grade/run.sh`` read them from run N's models at 9f65401
(``runs/29_run_n.rst``):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 534.8 to 746.2
     - 396.3 to 555.0
     - 314.4 to 449.2
   * - ``ctl_clk``
     - 512.9 to 670.7
     - 373.7 to 485.1
     - 292.1 to 376.3
   * - ``ring_clk``
     - 193.4 to 294.7
     - 148.6 to 227.0
     - 122.9 to 191.3

The spread within each pin's range is the block's own skew with the macro
clock pins counted, which is over the 80 ps target at SS (README, open
items).


Resets
------

Each reset pin is active low and asynchronous at the pin, and the block
synchronizes it in its own domain. Every clock must run while its reset is
asserted, because the resets act synchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Requirement
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Shared with the key source, which must abandon its packet when the
       reset is asserted, because the first beat that the block accepts
       after a core reset starts a new packet. The match sink loses the
       match words that were not handed over.
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - The AXI4-Lite master must abandon a transfer in progress, which gets
       no response.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Clears both ring stages, so ``ring_out`` is 0 until new data has
       passed them.

At power-up, hold all three resets for at least their minimum lengths with
the clocks running. The resets can then be used alone or together in any
order. ``test_mode`` must be 0 in functional operation, because it makes
each synchronized reset follow its pin directly.


Port budgets
------------

The block uses the part of each period that is left after the outside
budget below, counted from the mean clock arrival at its port registers.
The chip side of each interface must fit within the outside budget.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - Interface
     - Clock
     - Outside budget
     - Load or driver
   * - ``s_key_*``
     - ``core_clk``
     - 400 ps on inputs, 450 ps on ``tready``
     - 4 fF
   * - ``m_match_*``
     - ``core_clk``
     - 450 ps on outputs, 400 ps on ``tready``
     - 4 fF
   * - ``s_axil_*``
     - ``ctl_clk``
     - 1.0 ns each way
     - 10 fF
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 400 ps at each edge
     - 4 fF
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - shift clock
     - 2.0 ns each way; in ``func``, where they carry nothing, a token 100 ps each way on ``core_clk``
     - 10 fF

Every input is timed as driven by ``BUFx2_ASAP7_75t_R``, with a minimum
input delay and output hold of 0 ps. The ring passes through the block in
exactly two ``ring_clk`` cycles, with no other connection to the engine.


Power
-----

The block's supply pins are its M9 straps, and the chip's grid connects to
them from above. Signals use M1 to M7 inside the block and M8 and M9 carry
its power mesh, so plan no chip-level signal across the block. The static drop limit of 2% per rail
is shared, with 1.0% inside the block and 1.0% for the accelerator's grid
down to the block's M9 straps. The block's drop includes 51.5 mW of macro
power (4 mW for each of the eight 256x256 banks and 1.5 mW for each of the
13 smaller macros) and the standard cells' power from the workload's
activity. On run K11's database sign-off read 1.0039% on VDD, in one row
above the west bucket macros at (104.6, 46.2 um), over the block's 1.0%;
VSS passed (``runs/26_run_k11_route.rst``). The block's share is listed as
open in ``signoff/pending`` until it is met.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``scan_in[15:0]``
     - Chain inputs
   * - ``scan_out[15:0]``
     - Chain outputs, each driven by the last flip-flop of its chain
   * - ``scan_en``
     - Scan shift enable, and the test enable of every clock gate
   * - ``test_mode``
     - Reset synchronizer bypass

In the ``func`` mode ``scan_en`` and ``test_mode`` are 0, and in the
``shift`` mode both are 1 with every clock at 200 MHz. There are 16 chains
balanced within 10%, and they include the ring's 1,088 registers. Every
chain begins and ends on a ``core_clk`` register. The ring's west half lies
inside the first chain, its east half inside the last, and the control
registers inside one chain in between, and each of the six changes of clock
domain carries a lockup latch. In ``func`` every path into a scan
flip-flop's SI pin is false, because ``scan_en`` is 0 there. The scan
flip-flop has only an inverted output, so a chain can invert its data, and
the scan netlist gives each chain's length and parity for the tester
patterns.


Long-life grade
---------------

The block is closed under the ten-year long-life grade, and the paths into
and out of it must be timed and repaired under the same grade at the chip
level. ``integration/hje_chip_grade.tcl`` applies the grade in a chip-level
OpenROAD or OpenSTA session. It sets the following:

- the end-of-life derates on the chip's own cells and nets (early cells
  0.95, late clock cells 1.1235, late data cells 1.1235 or 1.05 in the fast
  role, nets 5% each way, and a further 10% on the kit's SRAM views where
  the chip uses them)
- a maximum transition of 75 ps on signal nets and 45 ps on clock nets
- in an OpenROAD session, clock routing on M6 and M7 for clock nets that
  drive no register

The block's timing models already carry the grade in their arcs, so the
script sets a derate of 1.0 on the ``hje`` cell. Never derate it again in
your own constraints.

Source the script once the session holds its Liberty files, the linked
design (in OpenROAD, the database) and the chip's clocks. It expects the
variables below and stops with an error if ``hje_corner`` is missing or
either variable has an unknown value.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Variable
     - Values
     - Use
   * - ``hje_corner``
     - ``SS``, ``TT``, ``FF``
     - Required. The session must hold the block's model of that corner
       (library ``hje_ss``, ``hje_tt`` or ``hje_ff``).
   * - ``hje_role``
     - ``slow``, ``typical``, ``fast``
     - Optional. Chooses the late data derate, 1.05 for ``fast`` and
       1.1235 otherwise. The default is ``slow`` at SS, ``typical`` at TT
       and ``fast`` at FF.

For example, at SS, after the ASAP7 cell views of the corner::

    read_liberty views/hje_ss.lib
    read_verilog chip.v
    link_design chip
    read_sdc chip.sdc
    set hje_corner SS
    source integration/hje_chip_grade.tcl

The transition limits are converted to the session's time unit, which is
that of the first Liberty file read (ps for the ASAP7 cells and for the
block's models, ns for the kit's SRAM views). Your own constraints are
read in that unit too, so read first a Liberty file in the unit that they
are written in.

OpenSTA checks no clock pin against the 45 ps clock limit. Compare the
transitions at the block's clock pins, and at the chip's own clock pins,
with 45 ps separately (for example with each pin's ``slew_max``). The
``core_clk`` pin takes 19.7 fF, so it needs a strong driver (a
``BUFx12f_ASAP7_75t_R`` at the pin gave 31 ps at SS on run B's model, without
wire).

The router keeps to M6 and M7 only the clock nets that reach no register
clock pin. The block's clock pins are register clock pins in its models, so
the net into each of them keeps the signal layers. Drive each clock pin
from a buffer placed at the pin, so that the clock reaches that buffer on
M6 and M7.

The block's port budgets count from the clock's arrival at its own
registers, which lies the block's insertion delay after its clock pin (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each model).
Your clock tree must clock the registers at the block's ports that much
later than the block's pins. Under the grade's early and late derates the
hold margin at FF is small on the AXI4-Lite and key ports, and the setup
slack there allows hold repair on the data side.

``tests/chip_grade/run.sh`` times a small top with one ``hje`` under the
script at SS, TT and FF. Give it the folder that holds ``hje.lef`` and the
three models (by default ``build/views``).
