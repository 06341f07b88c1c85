Constraints under the early sign-off run
========================================

The mode constraints were read by ``signoff run signoff/hje.toml --early`` on the database after the power
grid, with ideal clocks. The first run failed two groups.

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 3 of 14 exceptions match no path in any mode: set_clock_groups at
           constraints/hje_func.sdc:25, set_false_path at constraints/hje_func.sdc:71, ...:73
   FAIL  sdc          22 of 24 items passed
           fail input_delay/shift: m_match_tready, ring_in[0], ring_in[100] and 864 more:
           no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)

The clock groups between ``ring_clk`` and the engine's clocks matched no path, because no signal crosses
between them. They were removed, and a comment states why ``ring_clk`` needs no groups. The false paths on
the scan ports in ``func`` matched nothing before the chains are stitched. They were replaced by zero delays.

The ``shift`` failure comes from the locked limits. Their port entries for the key, match, register and ring
ports name ``func`` only, and the catch-all entry gives no delay, so any delay on those ports in ``shift`` is
refused. Without delays the ``constrained`` group fails instead.

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
           fail input_delay/shift: 906 inputs have no set_input_delay: m_match_tready, ring_in[0], ...
           fail output_delay/shift: 647 outputs have no set_output_delay: m_match_tdata[0], ...

.. list-table::
   :header-rows: 1

   * - Run
     - exceptions
     - sdc
     - constrained
   * - First constraints
     - fail (3 unmatched)
     - fail (shift port delays)
     - pass
   * - Groups and scan false paths removed
     - pass
     - fail (shift port delays)
     - pass
   * - Shift port delays removed
     - pass
     - pass
     - fail (1,553 ports)

The functional budgets were kept in ``shift``, so every endpoint stays constrained, and the limits need a
``shift`` budget for those ports before the ``sdc`` group can pass. Slack, clocks and port skew were not
judged, since the early run leaves them to the routed design.
