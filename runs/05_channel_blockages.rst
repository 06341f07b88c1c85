Partial blockages in the heap channels
======================================

The heap channels carry the pins of two banks each, over a thousand on M4 along 84 um. To leave room for the
routes into those pins, the floorplan was given a partial placement blockage over each of the four channels,
with a maximum density of 50%. Global placement honoured the limit, but legalization took the blockages as
hard and could not place the cells that global placement had put there.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1796 instances:
   [INFO DPL-0035]  _60318_
   [INFO DPL-0035]  place66698
   [ERROR DPL-0036] Detailed placement failed.

The failing cells lie in the channels, for example ``_60318_`` at (236.5, 125.6) um inside the channel from
230.9 to 244.9 um. The blockages were removed again, so the channels hold the crossbar taps and write
registers without a limit, and the trial global route is the check of their pin access.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global placement TNS (ps)
     - Detailed placement
   * - No channel blockages
     - -10,211
     - legal
   * - 50% blockages in the heap channels
     - -3,883
     - failed (DPL-0036, 1,796 cells)

A hard blockage would empty the channels, against the plan, and was not tried.
