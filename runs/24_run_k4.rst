Runs K4 to K6: transitions and clock leaves at global route
============================================================

Run K4 is run K3's database after the tree's repair (``build/flowK``, stages to ``4_3_cts_repair`` as in
``runs/23_run_k.rst``) taken through a new global route stage. Runs K5 and K6 try two further changes, to
global route only, and run K6 is now on main. None of them has been routed in detail: the detailed route
needs the machine alone for three hours, and the global route attempts below took the time that it needed.

Transitions
-----------

Run J's routed database had 3,855 pins over the 75 ps limit at SS at sign-off (``electrical``), and run K3's
global route stage listed 1,738 (454.6 ps worst). Two causes were read on run K3's databases:

- The worst pin, ``_71972_/B``, is on net ``_36746_``, which an ``INVx1`` drives from ``test_mode`` to seven
  loads over 124 um. The net is the same from detailed placement on, so slew repair never buffered it:
  ``test_mode`` is held at 0 by case analysis in the flow's constraints, and ``repair_design`` skips a
  constant net, while sign-off still judges its transition.
- Setup repair removes buffers that slew repair put in (``RSZ-0059``: 168 after the tree, 120 at global
  route). ``net72925`` had a ``BUFx12f`` after the tree and none after its repair, which left a ``BUFx24``
  driving 161 um.

The global route stage now repairs slew with the case analysis of ``test_mode`` lifted, with margins of 20%,
on placement parasitics before the global route, and its setup repair runs with ``-skip_buffer_removal``.
On run K4 the repair found 1,593 violations and inserted 2,882 buffers on 1,529 nets.

Three forms were tried before that one, each stopped by the tool:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Form
     - Result
   * - Slew repair on global route parasitics, the tree's cells held
     - ``RSZ-3006``: a held clock gate's test enable pin needed a buffer ahead of it
   * - The same with the tree's cells free
     - first pass not ended after 28 minutes: every inserted buffer routed its nets again
   * - Slew repair on placement parasitics after the global route
     - setup repair then crashed (signal 11 in ``GlobalRouter::addDirtyNet``)

Clock leaves
------------

Run J's routed database had 218 register clock pins over the 45 ps clock limit at TT at sign-off
(``clocks``). Run K3's global routes left 253 of 14,441 over 45 ps at SS (78.0 ps worst, on
``u_build.heap_write_data``). The flow's limit report does not list them, so they were counted with an analysis script (below). The
worst leaves have a strong driver (27.9 ps at its output) that sits 24 to 63 um from its registers: the tree
builder places a subtree's buffers at the branch points of its H-tree, which for a gate whose registers lie in
two groups can be far from both.

Run K4 first mended them at global route, after timing repair: a driver more than 8 um from the centre of its
registers was moved there, and one already there was stepped up to the next larger LVT buffer. Three rounds
took the pins over 45 ps from 232 to 45, but the stage's final report then read setup -114.9 ps and hold
-91.0 ps, against -29.9 ps and +3.3 ps for the same stage without the step: moving a driver shifts its
registers' clock after the balance step and after timing repair. The step was taken out again. The stage's
commit message blamed the step also for 211 ps at a leaf split buffer's input. That one is in run K4 without
the step as well, and in run K3 (207.0 ps at ``clock_leaf_split_14/A``), so it comes from the leaf split,
whose far buffers hang on the driver's input net. The 193 ps at heap macro clock pins came with the step. Run K6 moves the drivers in the
tree stage instead, ahead of the balance step (``centre_leaf_drivers`` in ``flow/clock_leaves.tcl``, branch
k6 at 3f982be, on run K4's placement): 115 leaf drivers more than 15 um from their registers' centre were
moved, none of them fed straight from a clock gate. At global route 34 register clock pins were over 45 ps at
SS against 232 in run K4 (the worst now the bucket and heap macro clock pins, 66.7 ps), for 2.8 ps of setup and 4.6 ps more ``core_clk`` skew, but 159 more pins over 75 ps
in the limit report, the worst of them at clock buffer inputs (188.1 ps at
``clkbuf_3_0_0_g_lane[3].u_lane.g_beat[1].u_beat_gate.u_icg_split_4_gclk/A``, 224.6 ps at a leaf split buffer).

Pipe gate enable and the tree's outliers (run K5)
--------------------------------------------------

Run K5 is the RTL change for the split pipe gate enables (specification, section RTL freeze, fourth change)
with the tree stage's last outlier round (a reach across the die, clock buffers left driving nothing removed,
lockup latches left out of the moves), from synthesis in ``build/flow5`` on branch k5. After the tree the
``core_clk`` arrivals at SS on placement parasitics spread from 510.0 to 579.6 ps (lockup latches included),
against 527.1 to 634.9 ps in run K3, and the outlier rounds moved no ``core_clk`` register. At global
route, however, setup repair stopped at -152.6 ps on ``u_hash.u_key_gate.u_icg/ENA``: the hasher's key gate
takes ``key_ready`` from the bucket stage, and on this placement that path crosses from
``u_bucket.probe_valid`` through a long chain of logic and long-wire buffers (-144.6 ps after the tree's repair). Run K3's
placement met it. Run K5 is kept on its branch until that path is fixed at its cause.

Figures at global route
-----------------------

Setup and hold are the global route stage's own report (global route parasitics, SS for setup, FF for
hold). Pins over 75 ps are the lines of its limit report, which includes the clock buffers' inputs. The
register clock pins over 45 ps at SS (macro clock pins included) were counted on each database with
``scripts/clock_pin_slew.tcl`` on global route parasitics, and skew is ``scripts/targets/clock_skew.tcl``
at SS, which estimates parasitics from placement on a database without detailed routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K3
     - Run K4
     - Run K5
     - Run K6
   * - Setup, worst (TNS)
     - -26.42 ps (-61.0 ps)
     - -29.88 ps (-417.5 ps)
     - -142.12 ps (-1,637.6 ps)
     - -32.64 ps (-423.9 ps)
   * - Hold, worst
     - -0.40 ps
     - +3.29 ps
     - -5.77 ps
     - +2.75 ps
   * - Hold buffers inserted at global route
     - 238
     - 1,620
     - 1
     - 1,498
   * - Pins over 75 ps in the limit report
     - 1,738
     - 888
     - 1,088
     - 1,047
   * - Register clock pins over 45 ps at SS
     - 253
     - 232
     - 148
     - 34
   * - ``core_clk`` skew at SS, registers / with the macro pins
     - 120.4 / 155.1 ps
     - 120.0 / 154.7 ps
     - 46.0 / 91.7 ps
     - 124.6 / 170.4 ps
   * - ``ctl_clk`` insertion less ``core_clk``'s at SS
     - -3.4 ps
     - -3.9 ps
     - +5.4 ps
     - -3.4 ps
   * - Overflow
     - none
     - none
     - none
     - none
   * - Design area
     - 43,161 um2
     - 43,535 um2
     - 43,410 um2
     - 43,471 um2

Run K7 added a second slew repair on global route parasitics after both timing repairs, for the 888 pins of
run K4. After hold repair it had not ended its first pass in 20 minutes (every buffer that it inserts routes
its nets again), and it was stopped, as was run K8, run K6's tree with the same stage. The step was taken out.

Run K5's ``core_clk`` skew of 46.0 ps is the first under the 80 ps limit at this stage, but its cause is not
isolated: no ``core_clk`` register moved in its outlier rounds, three idle clock buffers were removed, and its
synthesis and placement differ from run K3's. Run K5's hold repair inserted a single buffer
(``RSZ-0064``): hold repair does not take setup slack that is already negative.

The database for the detailed route
-----------------------------------

Main now carries run K6's tree stage and run K4's global route stage, which is run K6 itself. Its database up
to global route is in ``build/flowK``, each stage's key checked against main's files, and its detailed route
is the next run. Against run K4 it trades 2.8 ps of setup and 4.6 ps of ``core_clk`` skew for 198 fewer
register clock pins over 45 ps, which sign-off judges, while both miss the signal transition limit on about a
thousand pins and ``core_clk`` skew by about 40 ps.

Still open at global route, with their causes as read here:

- The leaf split's far buffers hang on the driver's input net, which then reaches the far group: 207.0 to
  224.6 ps at their inputs in runs K3 to K6.
- ``core_clk`` skew of 120 to 125 ps on run K3's placement, set by a few leaves (``runs/23_run_k.rst``), and 46.0
  ps on run K5's placement, for a reason not isolated.
- Signal transitions on about a thousand pins after the repair on placement parasitics; a repair on global
  route parasitics does not end in useful time.
- Run K5's RTL change moves the setup miss of the split pipe gates away, but its placement gave a new one on
  the hasher's key gate, whose enable takes the bucket stage's ready.

Run K6's global route log was overwritten when run K8 started in its folder. The stage was run again on the
same inputs: its key, its report (setup -32.64 ps, TNS -423.9 ps, hold +2.75 ps, 43,471 um2, 1,047 lines in
the limit report) and the clock pin count (34) came out the same, though the database file is not byte for
byte the same. That database and its log are the ones in ``build/flowK``.

Lines of that log (``build/flowK/logs/5_1_global_route.log``):

.. code-block:: text

   [INFO RSZ-0034] Found 1585 slew violations.
   [INFO RSZ-0038] Inserted 2875 buffers in 1522 nets.
   [INFO RSZ-0032] Inserted 1498 hold buffers.
       final |     +0.6% |     122 |    2875 |          1522 |         0
       final |       0 |    1675 |       77 |      4 |    32 |    +0.0% |  -32.645 |   -42855.1 |     -241.9 |   
   Design area 43471 um^2 57% utilization.
   tns max -423.91
   wns max -32.64
   worst slack min 2.75
   clock_leaf_split_33/A                  75.00  224.59 -149.59 (VIOLATED)
   clock_leaf_split_30/A                  75.00  213.68 -138.68 (VIOLATED)
   clock_leaf_split_14/A                  75.00  211.98 -136.98 (VIOLATED)
