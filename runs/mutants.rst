Mutant survivors and coverage
=============================

The mutant check of ``signoff run --only mutants`` passed its bars on the twelve-run testbench, but three
mutants of the first draw survived. The bench was improved for each one that a port can show, the check
was run again on the same draw and on a second one (``--seed 2``), and coverage was run last.

.. code-block:: text

   all pass 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 15 (all): rtl/hje_sync.sv:18: u_ring_sync.rst_n_in stuck at 0 in '~rst_n_in'
   survivor 16 (all): rtl/hje_sram_128x64.sv:13: u_staging.g_macro[0].u_sram.ren stuck at 1
   survivor 102 (control): rtl/hje_staging.sv:123: u_staging.read_issued stuck at 0


Staging read register (102)
---------------------------

With ``read_issued`` stuck at 0 the staging read-data register never loads, so every beat from 1 to 7
that a lane or the build writer fetches reads as the register's start value. The build writer then
stores that same value in the heap record, and the lane compares it with itself, so every probe whose
beat 0, length and hash agree with a stored key still matched. The colliding pairs in ``long_keys`` and
``same_bucket`` were solved from random keys and differed in beat 0, where the compare works from the
descriptor and not from staging.

``long_keys`` now ends with twins that differ only after beat 0. Because the hash is linear over XOR,
a change of ``v`` in word *i* of a later beat and of ``rotl(v, 5i - 5j)`` in word *j* of the same beat
leaves the 32-bit hash unchanged. For every key of 2 to 8 beats the generator builds the key and its
twin changed in the last beat back to back, so the bucket holds two candidates with equal tag and
length, and a third twin overflows. The probes then take the key and one twin for each later beat (1 to
7), first in order and then reversed. Each probe must give exactly its own match word, or none, and the
mutant gives two words for the first probe.


Test-mode reset bypass (15)
---------------------------

No run drove ``test_mode`` high, so the bypass in the reset synchronizers was never exercised. The
``ring`` run now ends with a section in test mode. The port monitors expect every reset to act at the
first edge of its clock and to end at the first edge after its port rises:

- ``ring_out`` is 0 after the first ring edge with ``ring_rst_n`` low, still 0 after the first edge
  past release, and equal to ``ring_in`` of two edges before from the second edge on.
- ``s_key_tready`` and ``m_match_tvalid`` are low after the first core edge of a core reset. A core
  reset is applied with match words held at the output (``m_match_tready`` low), so the valid falls.
- ``awready``, ``wready`` and ``arready`` are low after the first control edge of a control or core
  reset, and ``bvalid`` and ``rvalid`` after the first edge of a control reset.
- Builds, probes, reads and a ``STATUS`` read in the first cycle after each reset follow, so a domain
  that stays in reset hangs the run.

The mutant was rebuilt by hand before the sign-off run and failed at once (``ring_out is not ring_in of
two ring cycles before``). So did three hand-made variants on the other synchronizers: the bypass removed
from the core synchronizer (``s_key_tready high during core reset``) and from the control synchronizer
(``AXI4-Lite ready high while a reset is asserted``), and either domain held in reset in test mode
(watchdog).


Throughput and latency (second draw, 11)
----------------------------------------

Survivor 11 of the second draw stuck bit 1 of ``{1'b0, pop} + 2'd1`` at 0 in ``u_bucket.issue_ok``. The
bucket stage then never issues in a cycle in which its descriptor leaves, which halves the probe rate
but loses no key. The ``workload`` run printed the rate and the latency as figures without judging
them. It now fails when the rate falls below min(1.0, 0.225 x ``LANES``) or the probe-to-match latency
exceeds 20 cycles. The mutant, built by hand, gives 0.5004 probes per cycle and fails.


Survivors that no port-level test reaches
-----------------------------------------

Three survivors change only how a staging register file is read or written, in ways that the read-data
register never passes on. They stay as survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no port shows it
   * - 16 (first draw)
     - ``ren`` of staging macro 0 stuck at 1
     - The macro then also reads in cycles without a grant. The read-data register loads only in the
       cycle after a granted read, when the macro output holds that read's row in both designs, and a
       read never changes the stored data.
   * - 2 (second draw)
     - ``read_issued`` loads 1 instead of ``grant_any``
     - The read-data register then loads in every cycle instead of only after a grant. The macro
       output changes only at a granted read, which the register takes in the next cycle in both
       designs, so the extra loads store the value that it already holds.
   * - 14 (second draw)
     - write clock of staging macro 3 inverted
     - The write lands half a cycle early with the same row and data, because every write input comes
       from a flip-flop. Only a read of that row in the same cycle could see the difference. A beat is
       read only after its key has passed the hasher and the bucket stage, and its row is written again
       only after the key is freed.

For mutant 14, a temporary monitor bound to ``hje_staging`` (outside the repository) counted the cycles
in which a granted read and a write address the same row. Over the twelve runs it found none in 10,295
granted reads.


Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All drawn
     - Control
     - Survivors
   * - Seed 1, previous bench
     - 28 of 30
     - 19 of 20
     - 15, 16, 102
   * - Seed 1, final bench
     - 29 of 30
     - 20 of 20
     - 16
   * - Seed 2, bench with twins and test mode
     - 27 of 30
     - 20 of 20
     - 2, 11, 14
   * - Seed 2, final bench
     - 28 of 30
     - 20 of 20
     - 2, 14

On the first draw 3 mutants were proved equivalent and 1 was set aside as a scan-only change. On the
second draw 1 was proved equivalent. Each mutant run took about 200 s with 6 jobs.

Coverage of the final bench reached every line and every branch of the RTL (737 of 737 lines, 256 of
256 branches), and no exclusion was needed. Before the test-mode section the only miss was the
``test_mode`` arm of ``hje_sync.sv`` line 18 (255 of 256 branches).

All twelve runs pass with ``tests/run_bench.sh`` in about 10 s of simulation. The new ``long_keys``
section adds about 1,500 core cycles and the test-mode section of ``ring`` about 3,200.


Beat gate enable register (103)
-------------------------------

The beat gate enables were moved into registers a cycle ahead for setup after the clock tree (see the
specification, section RTL freeze). The next mutant draw at that RTL left mutant 103 alive:

.. code-block:: text

   survivor 103 (control): rtl/hje_lane.sv:424: g_lane[2].u_lane.stage_parity[0] stuck at 0 in
   'stage_parity[STAGE_LATENCY-2] == 1'(p)', in the logic of g_lane[2].u_lane.g_beat[0].capture_next

With it, lane 2's parity-0 beat register also takes every parity-1 beat. That shows only when a lane is
given beat k+1 from staging while its heap request for segment k (k even, at least 2) is still held by
another lane, and no run did so. A first stimulus with long keys only gave that case no time in any lane,
because staging, not the heap, set the pace. The ``long_keys`` run now ends with a section of 48 long keys
of 97 to 256 bytes and 160 short keys beside same-hash twins, with 2,000 probes back to back and 1,000 with
gaps and output stalls. An instrumented copy counted the case 13, 16, 16 and 13 times in lanes 0 to 3. A
copy of the RTL with the mutant in lane 2 fails ``long_keys`` at match word 284 (core cycle 8022), and the
same mutant in lanes 0, 1 and 3 fails too. The other eleven runs pass on that copy.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - Beat gate RTL, bench before the new section
     - 29 of 30
     - 19 of 20
     - 16 (all), 103 (control)
   * - Beat gate RTL, bench with the new section
     - 29 of 30
     - 20 of 20
     - 16

``long_keys`` now runs 16,471 core cycles (1.5 s). Both rows are ``signoff run --only mutants`` at the
beat gate RTL, before and after the new section.

Slot descriptor reset register
------------------------------

The slot descriptor gates now take the reset from a lane register (see the specification, section RTL
freeze). ``signoff run --only lock,design,bench,coverage,mutants`` at 2a937b7 passed all five groups:

.. list-table::
   :header-rows: 1

   * - Figure
     - Beat gate RTL
     - Descriptor reset RTL (2a937b7)
   * - Mutants, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Lines
     - 739 of 739
     - 741 of 741
   * - Branches
     - 258 of 258
     - 258 of 258
   * - Survivors
     - 16
     - 16

The one survivor is mutant 16 again, the staging register file's read enable stuck at 1, which the
read-data register never passes on (section on the first draw above). The four-state reset simulation
(``tests/reset_x/run.sh``) passes on the same RTL.

Not checked
-----------

The gate-level runs and the coverage group were not repeated with the longer ``long_keys``.

The gate-level runs were not repeated. The ``ring`` run now drives ``test_mode`` high, and that
section has run only on the RTL.


Result queue gates (second draw, 0)
-----------------------------------

The second draw, run again at 01e3425 (``signoff run --only mutants --seed 2``), gave 26 of 30 with 20 of 20
in control logic, and survivors 0, 2, 10 and 14, where the table above has 28 of 30 with 2 and 14 for the
same seed on an earlier RTL.

.. code-block:: text

   survivor 0 (all): rtl/hje_lane.sv:503: g_lane[0].u_lane.compare_last stuck at 1 in
   'compare_valid & compare_last', in the logic of g_lane[0].u_lane.compare_done

With ``compare_last`` stuck at 1 the queue and waiting gates of lane 0 open on every compare. A compare of a
segment that is not the last of its record then clears the waiting place while the result place is still
held, so the lane loses its second result and the probe never completes. A lane fills both places only when
it fetches two one-segment records with nothing queued, and its first result must then lose the write port
of the reorder buffer for two cycles. No run did so.

``backpressure`` now ends with four chains of twelve probes, sent with the output stage full so that every
match goes through the write port. A chain gives its first lane a key stored twice, a second such key and a
key of two segments. The next three lanes get twins that match nothing, which leave the write port free for
the first lane's opening matches, and then keys stored twice, whose matches take the port for three cycles
as the first lane's queue fills. Each chain's records are stored in lane order from a multiple of 8
segments, so that every lane reads a pair of heap banks of its own, and each chain starts one lane on from
the one before. On the lane RTL of branch k5, whose pipeline timing is the same, an instrumented copy
(outside the repository) saw the case once in each lane, with both places full for three cycles, and copies
with the mutant made by hand in lane 0, 1, 2 or 3 each hung in ``backpressure`` in the chain of that lane.
``backpressure`` grows from 6,881 to 7,771 core cycles.

.. list-table::
   :header-rows: 1

   * - Run at d098dd9
     - All drawn
     - Control
     - Survivors
   * - Seed 1
     - 29 of 30
     - 20 of 20
     - 16
   * - Seed 2
     - 27 of 30
     - 20 of 20
     - 2, 10, 14

Coverage with the chains is 741 of 741 lines and 258 of 258 branches. Mutant 10 of the second draw inverts
bit 0 of the priority mask of heap bank 1, which is always 0, so lane 0 wins that bank whenever it asks
instead of taking its turn. A lane that wins moves on to its next bank, so only the cycle in which a lane
gets bank 1 changes. Match words keep probe order, and the interface leaves the cycles of ``s_key_tready``
and ``m_match_tvalid`` free beyond the latency limit, which assumes no contention, so no port shows it. The
gate-level runs were not repeated with the chains.

