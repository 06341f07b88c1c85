Hash join engine interface
==========================

The hash join engine (``hje``) joins two relations on a string key. You
first stream the build keys into it, each with its row ID, and it stores
them in a bucket table and a key heap. You then stream the probe keys, and
for every stored build key that equals a probe key the engine returns one
match word with both row IDs. Keys arrive on an AXI4-Stream input, matches
leave on an AXI4-Stream output, and you control the engine through
AXI4-Lite registers.

This document gives everything that can be seen at the ports and
registers. A testbench written from it alone must be able to predict every
output.


Ports
-----

The top module ``hje`` has one parameter, ``LANES`` (default 4), the number
of compare lanes. It changes throughput and the ``CONFIG`` register, and
nothing else that you can observe.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - Register clock, 500 MHz, rising edges aligned with ``core_clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 1.1 GHz, asynchronous to the others
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``s_key_tdata``
     - in
     - 256
     - core
     - Key bytes, byte *i* in bits 8\ *i*\ +7 to 8\ *i*
   * - ``s_key_tkeep``
     - in
     - 32
     - core
     - Byte valid, bit *i* for byte *i*
   * - ``s_key_tlast``
     - in
     - 1
     - core
     - Last beat of the key
   * - ``s_key_tuser``
     - in
     - 32
     - core
     - Row ID, sampled on the first beat of a packet
   * - ``s_key_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``s_key_tready``
     - out
     - 1
     - core
     - Beat accepted
   * - ``m_match_tdata``
     - out
     - 64
     - core
     - Probe row ID in bits 63:32, build row ID in bits 31:0
   * - ``m_match_tvalid``
     - out
     - 1
     - core
     - Match word valid
   * - ``m_match_tready``
     - in
     - 1
     - core
     - Match word taken
   * - ``s_axil_awaddr``
     - in
     - 12
     - ctl
     - Write address (byte address)
   * - ``s_axil_awvalid``
     - in
     - 1
     - ctl
     -
   * - ``s_axil_awready``
     - out
     - 1
     - ctl
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ctl
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ctl
     - Write byte strobes
   * - ``s_axil_wvalid``
     - in
     - 1
     - ctl
     -
   * - ``s_axil_wready``
     - out
     - 1
     - ctl
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - ctl
     - Always OKAY (``2'b00``)
   * - ``s_axil_bvalid``
     - out
     - 1
     - ctl
     -
   * - ``s_axil_bready``
     - in
     - 1
     - ctl
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - ctl
     - Read address (byte address)
   * - ``s_axil_arvalid``
     - in
     - 1
     - ctl
     -
   * - ``s_axil_arready``
     - out
     - 1
     - ctl
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - ctl
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ctl
     - Always OKAY
   * - ``s_axil_rvalid``
     - out
     - 1
     - ctl
     -
   * - ``s_axil_rready``
     - in
     - 1
     - ctl
     -
   * - ``ring_in``
     - in
     - 544
     - ring
     - Ring segment input
   * - ``ring_out``
     - out
     - 544
     - ring
     - Ring segment output
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs, 0 in the RTL
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Reset synchronizer bypass for scan

Every output is driven by a flip-flop, and every input goes to flip-flops
first. In functional operation ``scan_en`` and ``test_mode`` must be 0.
``test_mode`` = 1 only makes each reset follow its port, as the Resets
section states, and the testbench checks that at the ports. The scan chains are stitched after
synthesis, and only then do ``scan_in`` and ``scan_out`` carry data.


Key packets
-----------

A key is one packet on ``s_key``, from 1 to 8 beats of 32 bytes, and its
row ID is the ``s_key_tuser`` value of the first beat. Later beats'
``tuser`` is ignored. Every beat but the last must have all 32 bytes
(``tkeep`` all ones), and the last beat carries *n* bytes (1 to 32)
contiguous from byte 0, so its ``tkeep`` is ``(1 << n) - 1``. The key
length is then 32 x (beats - 1) + *n*, from 1 to 256 bytes.

Any other packet is malformed and is dropped whole. That covers an empty or
non-contiguous ``tkeep`` on the last beat, an earlier beat that is not full,
and a packet of more than 8 beats. A long packet is consumed up to its
``tlast`` and dropped as one packet. A malformed packet increments
``DROP_COUNT`` once, in either phase, and changes nothing else. It is not a
build, a probe or an overflow, and it takes no place in the match order.

Bytes whose ``tkeep`` bit is 0 are replaced by zero at ingress, so their
``tdata`` values never matter. The engine follows the AXI4-Stream rules, so
``s_key_tready`` can fall at any beat, including in mid-packet, and you must
hold a beat stable until it is accepted.

The key source must abandon its packet when ``core_rst_n`` is asserted.
The first beat accepted after a core reset always starts a new packet, so a
source that carried on with the rest of an interrupted packet would have it
taken as a new key. The source must therefore share the core reset.


Normalization
-------------

``KEY_FORMAT`` describes up to four integer fields at the start of the key.
The engine rewrites them so that the byte order of the key equals the
numeric order of the fields. Field *i* (0 to 3) is described by the three
bits ``KEY_FORMAT[3i+2:3i]``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bit
     - Name
     - Meaning
   * - 3\ *i*
     - enable
     - 1 when the field is present
   * - 3\ *i*\ +1
     - wide
     - 0 for 4 bytes, 1 for 8 bytes
   * - 3\ *i*\ +2
     - signed
     - 1 for a signed field

Field 0 starts at byte 0, and each later field starts right after the one
before it. The list ends at the first field whose enable bit is 0, and
later fields are ignored even if enabled. All fields therefore lie within
the first 32 bytes.

A field is converted only when the key wholly contains it (offset + width
at most the key length). A field that the key does not wholly contain is
left unchanged, and so is every later field. To convert a field, its bytes
are read as a little-endian integer and written back big-endian, which
reverses the bytes within the field. For a signed field, bit 7 of the first
byte after the reversal is then inverted. Unsigned fields are only
reversed.

For example, with ``KEY_FORMAT`` = ``0x005`` (field 0 signed, 4 bytes) the
6-byte key ``05 00 00 00 61 62`` becomes ``80 00 00 05 61 62``, and the
value -1 (``ff ff ff ff``) becomes ``7f ff ff ff``.

Hashing, the table, the heap and the compare all see the normalized key
with its zeroed bytes.


Hash
----

The hash is given bit exact, because it decides the bucket of each key and
so which builds overflow. All arithmetic is on 32-bit words, and
``rotl(x, r)`` rotates *x* left by *r* bits.

1. Split the normalized key, with the bytes past its end zero, into beats
   of 32 bytes. In beat *b*, word *w[i]* (*i* = 0 to 7) is bytes 4\ *i* to
   4\ *i*\ +3 read little-endian (byte 4\ *i* in bits 7:0).
2. Fold each beat into ``fold(b)``, the XOR over *i* of
   ``rotl(w[i], (5 * i) mod 32)``.
3. Start from ``state(0) = 0x9E3779B9`` and for each beat *k* from 0 to
   beats - 1 form ``state(k+1) = rotl(state(k), 7) ^ fold(k)``.
4. Mix in the length (1 to 256, 9 bits) at bits 31:23:
   ``x0 = state(beats) ^ (len << 23)``.
5. Finalize: ``x1 = x0 ^ (x0 >> 16)``, ``x2 = x1 ^ (x1 << 5)`` (kept to 32
   bits), ``x3 = x2 ^ (x2 >> 11)``.
6. The bucket bank is ``x3[2:0]``, the row ``x3[10:3]`` and the tag
   ``x3[22:11]``.

.. list-table:: Hash examples
   :header-rows: 1
   :widths: 34 12 18 18 6 6 6

   * - Key bytes (hexadecimal, after normalization)
     - Length
     - ``state(beats)``
     - ``x3``
     - Bank
     - Row
     - Tag
   * - ``61 62 63``
     - 3
     - ``0x1bdfbeae``
     - ``0x51a10fb6``
     - 6
     - 246
     - ``0x421``
   * - ``00 01 02`` ... ``27`` (bytes 0 to 39)
     - 40
     - ``0x2572212c``
     - ``0x1f33fd9d``
     - 5
     - 179
     - ``0x67f``
   * - ``80 00 00 05 61 62``
     - 6
     - ``0x1eb0906f``
     - ``0xabb44219``
     - 1
     - 67
     - ``0x688``


Bucket table and heap
---------------------

The bucket table has 2,048 buckets, eight banks of 256 rows, and each
bucket holds two entries. The key heap holds 2,048 segments of 32 bytes.
You cannot read either directly, but their layout decides when a build
overflows and what ``HEAP_USED`` reads.

A build key whose bucket has a free entry takes the first entry that is not
valid (entry 0 before entry 1), provided that the heap has room for its
record. The record is the 4-byte build row ID (little-endian) followed by
the key bytes, so it takes ``nseg = ceil((4 + len) / 32)`` segments, from 1
to 9. The heap has room when ``HEAP_USED + nseg`` is at most 2,048.
Segments are handed out consecutively from segment 0 and are freed only by
a clear, so ``HEAP_USED`` is the sum of ``nseg`` over every stored build
since the last clear.

A build key is dropped when both entries of its bucket are valid or when
the heap has no room. ``OVERFLOW_COUNT`` then increments,
``STATUS.OVERFLOW`` is set and stays set, and neither the table nor
``HEAP_USED`` changes. Equal keys are stored again as separate entries,
because the engine does no duplicate check. Since equal keys share one
bucket, at most two copies of a key can be stored.

A probe key's candidates are the valid entries of its bucket whose tag and
length equal the probe's. The engine compares every candidate's stored key
with the probe key in full, and each that is equal gives one match word.
A probe can match both entries of its bucket, and a probe with no match
gives no output.

For reference, an entry is 32 bits: bit 31 valid, bits 30:19 tag, bits
18:8 the first heap segment, and bits 7:0 the length minus one. Entry 0 is
in bits 31:0 of the bucket row and entry 1 in bits 63:32. Heap segment *p*
lies in bank *p* mod 8, row *p* div 8, and the unused bytes of a record's
last segment are zero.


Match output
------------

Each match word has the probe row ID in bits 63:32 and the build row ID in
bits 31:0. Match words leave ``m_match`` in probe order, which is the order
in which the probe packets were accepted, and within one probe in entry
order (entry 0 first). Once ``m_match_tvalid`` is high it stays high, with
``m_match_tdata`` stable, until ``m_match_tready`` takes the word.


Registers
---------

The registers are on AXI4-Lite, on ``ctl_clk``, at 12-bit byte addresses
with 32-bit data. The two low address bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x484A4501
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x000B0B04
     - Sizes, fields below (the reset value is for ``LANES`` = 4)
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - Phase and clear, fields below
   * - 0x00C
     - ``KEY_FORMAT``
     - RW
     - 0
     - Bits 11:0 as in Normalization, bits 31:12 read 0
   * - 0x010
     - ``STATUS``
     - RO
     - see fields
     - Engine state, fields below
   * - 0x020
     - ``BUILD_COUNT``
     - RO
     - 0
     - Build keys stored in the table
   * - 0x024
     - ``PROBE_COUNT``
     - RO
     - 0
     - Well-formed probe keys accepted
   * - 0x028
     - ``MATCH_COUNT``
     - RO
     - 0
     - Match words handed over on ``m_match``
   * - 0x02C
     - ``DROP_COUNT``
     - RO
     - 0
     - Malformed packets dropped, in either phase
   * - 0x030
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - Build keys dropped for a full bucket or a full heap
   * - 0x034
     - ``HEAP_USED``
     - RO
     - 0
     - Bits 11:0, heap segments allocated (0 to 2,048)

Every other address reads 0. Bits of ``CONFIG``, ``CTRL``, ``STATUS`` and
``HEAP_USED`` that no table lists read 0. Writes to read-only or unmapped
addresses are ignored.

.. list-table:: ``CONFIG`` fields
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Name
     - Value
   * - 3:0
     - ``LANES``
     - The ``LANES`` parameter
   * - 15:8
     - Bucket count
     - 11, the base-2 logarithm of 2,048 buckets
   * - 23:16
     - Heap size
     - 11, the base-2 logarithm of 2,048 segments

.. list-table:: ``CTRL`` fields
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``PHASE``
     - 0 for build, 1 for probe. Reads the value last written.
   * - 1
     - ``CLEAR``
     - Write 1 to clear the table. Always reads 0.

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 15 15 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``IDLE``
     - The engine holds no key, no command is pending, no clear runs, and
       the reorder buffer and output register are empty. A packet whose
       ``tlast`` has not been accepted can leave ``IDLE`` at 1.
   * - 1
     - ``CLEARING``
     - The clear walk of the bucket table is running
   * - 2
     - ``OVERFLOW``
     - A build key has been dropped since the last clear or core reset
   * - 3
     - ``PHASE``
     - The phase in force in the core (0 build, 1 probe)
   * - 4
     - ``PENDING``
     - A written command has not yet been applied

Only the byte lanes whose ``wstrb`` bit is 1 are written. A ``CTRL`` write
with ``wstrb[0]`` = 0 writes nothing and is not a command. A
``KEY_FORMAT`` write with ``wstrb[1:0]`` = 0 is not a command, and one with
either of those strobes set writes its byte lanes and is a command.

The six counters are 32 bits wide and wrap, except ``HEAP_USED``, which is
the allocator position. They count on ``core_clk``. A read returns the
value that the counter had in one core cycle between the AR handshake and
``rvalid``, never a mix of two cycles. A key is counted when it reaches the
stage that decides it (``PROBE_COUNT`` and ``DROP_COUNT`` after the
packet's ``tlast`` is accepted, ``BUILD_COUNT`` and ``OVERFLOW_COUNT`` at
the bucket stage), and a match word one core cycle after its handshake.
Every count is exact once a ``STATUS`` read has returned ``IDLE`` = 1.
Every counter, ``HEAP_USED`` and ``STATUS.OVERFLOW`` are zeroed by a core
reset and by a clear.
``BUILD_COUNT`` plus ``OVERFLOW_COUNT`` is the number of well-formed keys
accepted in the build phase.


AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time, and the two channels are
independent. The write address and write data can arrive in either order
or together. After both have been taken the slave raises ``bvalid`` and
holds it until ``bready``, and takes no further write until then. A read
raises ``rvalid`` with its data after the AR handshake and holds both until
``rready``, and the slave takes no further read until then. Both responses
are always OKAY.

The write response of ``CTRL`` or ``KEY_FORMAT`` does not wait for the
command to be applied. To know that a command is in force, read ``STATUS``
after the write's B handshake until ``PENDING`` is 0 and, after a clear,
``CLEARING`` is also 0. Every read that starts after the B handshake
returns ``PENDING`` = 1 until step 4 of Commands has loaded the copies or
started the walk.

While ``ctl_rst_n`` or ``core_rst_n`` is in effect, ``awready``, ``wready``
and ``arready`` are low. After ``core_rst_n`` falls, the slave can take a
transfer up to the fourth ``core_clk`` edge, counting the first edge at
which the reset synchronizer samples the fall as the first. A write taken by then is completed and its command
is dropped.


Commands
--------

A write of ``CTRL`` or ``KEY_FORMAT`` is a command to the core, which keeps
its own copies of the phase and the key format. The core applies it in
these steps:

1. It waits until no packet is in progress at the key port, that is until
   the current packet's ``tlast`` has been accepted.
2. It holds ``s_key_tready`` low from then on.
3. It waits until the engine is empty, with no key left in ingress, the
   normalizer, the hasher, the bucket stage, the build writer, dispatch or
   the lanes. Match words that wait in the reorder buffer or the output
   register can remain, and they still leave in order. With the reorder
   buffer full and a probe not yet dispatched, this also waits for
   ``m_match_tready`` to take words.
4. It applies the command. The phase and format copies are loaded with the
   values that ``CTRL.PHASE`` and ``KEY_FORMAT`` hold at that moment. A
   clear walks the 256 rows of every bucket bank to make all entries
   invalid (256 core cycles), sets ``HEAP_USED`` to 0, zeroes every counter
   and clears ``STATUS.OVERFLOW``. ``STATUS.CLEARING`` is 1 during the
   walk.
5. It lets ``s_key_tready`` rise again after the copies are loaded, or
   after the last row of a clear.

Writes that arrive before the core applies them merge. The core applies the
latest values, and one clear if any of the writes set ``CLEAR``. A write
of ``CTRL`` with an unchanged ``PHASE`` and ``CLEAR`` = 0, and a write of
``KEY_FORMAT`` with its current value, are still commands. They drain the
engine and load both copies as in step 4. A write that arrives while a
command is being applied (during a clear walk, for example) is a new
command and is applied after it.

A probe therefore sees every build that was accepted before the change to
the probe phase, and every key is normalized with the format in force when
its first beat was accepted.

The usual sequence is to write ``CTRL.CLEAR``, write ``KEY_FORMAT``, write
``CTRL.PHASE`` = 0 and stream the build keys, then write ``CTRL.PHASE`` = 1
and stream the probe keys, waiting each time for ``PENDING`` to be 0.


Latency and throughput
----------------------

The probe-to-match latency runs from the core clock edge of the handshake
of a probe's last beat to the first edge at which ``m_match_tvalid`` is
sampled high with that probe's first match. With an otherwise empty engine
and ``m_match_tready`` held at 1, it is at most 20 core cycles for every
key length from 1 to 256 bytes.

With keys of 1 to 32 bytes, every probe matching at most one stored key,
``s_key_tvalid`` high in every cycle and ``m_match_tready`` held at 1, the
engine sustains min(1.0, 0.225 x ``LANES``) probes per core cycle (0.9
for ``LANES`` = 4). The rate is counted as probes accepted over the core
cycles from the first to the last probe beat.

With ``m_match_tready`` low, match words collect in the reorder buffer,
which holds 32 probes in flight, and ``s_key_tready`` falls once it or the
staging memory of 128 key beats is full. Nothing is lost or reordered, and
the engine resumes when ``m_match_tready`` rises. The cycle in which
``s_key_tready`` falls is not specified, and ``s_key_tready`` can also be
low for bank conflicts, busy lanes and commands.


Resets
------

Each domain has its own active-low reset port, which can be asserted and
released at any time with respect to every clock. The reset is synchronized
in its own domain by two flip-flops and then acts synchronously, so its
clock must run while it is asserted. From any state, including the random
state at power-up, a reset held low for at least its minimum length brings
its domain to the state below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Empties the engine. Keys in flight and match words not yet handed
       over are lost. The phase in force becomes build and the format in
       force 0. Every counter, ``HEAP_USED`` and ``STATUS.OVERFLOW`` become
       0, and pending commands are dropped. ``s_key_tready`` and
       ``m_match_tvalid`` are low until the reset ends, and the AXI4-Lite
       slave takes no new transfer. ``CTRL`` and ``KEY_FORMAT`` keep their
       values, but the core does not reload them, so you must write them
       again. After the reset the engine clears the bucket table by itself
       (256 core cycles, ``STATUS.CLEARING`` = 1), and ``s_key_tready``
       rises only after that walk.
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - Resets the AXI4-Lite slave, which abandons a transfer in progress
       and gives it no response, and sets ``CTRL`` and ``KEY_FORMAT`` to 0.
       A command that the core has not started to apply is dropped. The key
       stream, the core's copies of phase and format, the table, the
       counters and the match output are untouched.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Both ring stages hold zero, and ``ring_out`` is 0 while the reset
       lasts. The engine is untouched.

The outputs of a domain reach their reset values within three edges of its
clock after the reset port falls (two synchronizer edges and one through
the clock gate). A beat or word handed over before they do is handled as
in normal operation, and a key beat accepted in that window is lost with
its packet. After the reset port rises, the domain leaves reset within
three of its clock edges. A transfer that you offer in the first cycle
after a reset ends, and hold valid as the AXI rules require, is accepted
when the ready signal rises. The AXI4-Lite slave accepts a transfer once
both the control and the core domain are out of reset, so a ``STATUS`` read
offered in the first cycle after a core reset returns ``CLEARING`` = 1.

The resets can be asserted together or in any overlap, and each domain then
behaves as its own row describes. With ``test_mode`` = 1, each synchronized
reset follows its port directly, which is meant for scan only.


Ring segment
------------

``ring_out`` is ``ring_in`` delayed by exactly two ``ring_clk`` cycles,
through two register stages. The ring has no connection to the engine.
After a ring reset, ``ring_out`` stays 0 until the data sampled at the
first edge after the domain leaves reset has passed both stages.


Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as
follows. Where it says that the order is free, a testbench must accept
either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Builds into one bucket, at any distance and back to back
     - Each build sees every build accepted before it. The first stored
       takes entry 0, the second entry 1, and every later one overflows.
       Equal keys behave the same way.
   * - Builds when the heap is nearly full
     - Room is checked in the order of acceptance. A key that does not fit
       is dropped, and a later, shorter key that fits is stored.
   * - Probes of one bucket
     - Independent, and their match words keep probe order.
   * - ``CTRL.PHASE`` or ``KEY_FORMAT`` written in mid-packet
     - The packet in progress finishes with the old values, and the drain
       follows its ``tlast``. A packet whose first beat is accepted before
       the write's W handshake uses the old values, and one whose first
       beat is accepted after ``PENDING`` is seen at 0 uses the new. For a
       packet between the two the order is free.
   * - ``CTRL.CLEAR`` with keys in flight
     - Every key accepted before the clear is finished first. Builds are
       stored and then cleared, and probes are compared with the table
       before the walk. Their match words leave in order, during or after
       the walk. Whether a match word handed over while the clear drains or
       walks is counted in ``MATCH_COUNT`` is free, and every other counter
       is exact.
   * - Writes before the core applies them
     - They merge into one command with the latest values and at most one
       clear.
   * - A write during a clear walk
     - A new command, applied after the walk ends.
   * - A read and a write of one register in progress together
     - The order is free, so the read returns the old or the new value.
   * - A counter read while it counts
     - The value of one core cycle in the read's window, never torn. Which
       cycle is free.
   * - Back-pressure with the reorder buffer and staging full
     - ``s_key_tready`` stays low, possibly in mid-packet. Nothing is lost,
       and traffic resumes when ``m_match_tready`` rises.
   * - ``core_rst_n`` alone in mid-traffic
     - As in Resets. The source abandons its packet, and the first beat
       after the reset starts a new packet. A write or read that the
       AXI4-Lite slave had already taken is completed, a command it carried
       is dropped, and a counter read returns either the old count or 0.
       For a write whose address or data is taken before the core leaves
       reset and the other after, whether it is a command is free.
   * - ``ctl_rst_n`` alone in mid-traffic
     - As in Resets. Keys and matches flow on. A command written but not
       yet started is dropped, so the phase and format in force are either
       the old ones or those of the command (the order is free), and a
       clear runs whole or not at all.
   * - ``ring_rst_n`` alone
     - Only ``ring_out`` is affected.
