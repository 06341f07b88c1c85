Design review
=============

The plan of the hash join engine went through a design review before
design work, in which concrete cases were worked through it and its
budgets recomputed. Each finding below is a case that fails. Findings R1
to R14 come from that review, and S1 to S5 were found afterwards, while
the specification was written. The fixes are in the Hash join engine
specification and the Hash join engine interface. Any later change to the
architecture gets the same review and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 200-byte build reads its bucket and finds entry 1 free, but the
       writer only writes the entry after copying 7 segments. A build two
       keys later reads the same bucket meanwhile and takes the same entry.
       One build is lost without an overflow count, and its segments leak
       until a clear.
     - high
     - The bucket stage claims the entry (valid, tag, heap pointer, length)
       in its own read-modify-write, and the writer copies afterwards.
       Forwarding covers back-to-back builds.
     - Bench run ``same_bucket`` (distances 1 to 10, short and long keys, a
       third build that overflows)
   * - R2
     - The core read the phase and key format from the control domain. A
       control reset alone in mid-probe turned the following probes into
       builds, and a phase write in the middle of an 8-beat key held
       ``s_key_tready`` low until an empty pipeline that the key could
       never reach.
     - high
     - The core keeps its own copies, reset only by ``core_rst_n`` and
       loaded between packets. A control reset alone leaves the key stream
       untouched.
     - Bench runs ``reset_alone`` and ``commands`` (a phase or format write
       in every beat of a long key)
   * - R3
     - From a random start state, a reset of minimum length with no
       traffic leaves the flip-flops behind closed clock gates unreset, so
       they inject a key or show a nonzero count.
     - high
     - Each domain's synchronized reset is ORed into every clock gate
       enable, and the minimum reset length counts the synchronizer and
       the gate's latch cycle.
     - Sign-off gate simulation from random starts, bench run
       ``reset_min``, and the project's four-state reset simulation
   * - R4
     - Over the heap row only M6 carries horizontal signals, 1,312 tracks
       and about 1,130 after the straps. Four lanes need 1,024, five 1,280
       and six 1,536.
     - high
     - ``LANES`` is 3 or 4 with this floorplan. The heap row's M6 strap
       pitch is widened as far as the drop allows, or one bus moves to M4
       in the lane band.
     - Congestion map of the first global route at the chosen ``LANES``,
       recorded in the run records.
       Routed with four lanes (run Hr, ``runs/18_run_h_route.rst``): global
       route without overflow, detailed route with no violation left. Run J
       (``runs/21_run_j.rst``): global route without overflow, detailed route
       with no violation left in 2:59 on 8 threads.
       Run J's release sign-off (``runs/22_run_j_release.rst``): the routed
       repair swaps flavors only, so the detailed route's wires are signed
       off as routed.
       Run K6 (sign-off at bda9481, ``runs/25_run_k6_route.rst``): global
       route without overflow; the detailed route stopped at its bound of 20
       passes with 5 violations beside the ring input pins, which sign-off's
       routing, LVS (3 shorts) and DRC (one V4 spacing) checks fail. The bound
       is now 40.
       Run K11 (sign-off at 1cf9058, ``runs/26_run_k11_route.rst``): global
       route without overflow; the detailed route ended clean after 16 passes,
       and sign-off's routing, LVS and DRC pass.
   * - R5
     - At FF only the 7% on the capture clock was applied. A hold path
       with 100 ps of non-common clock on each side needs about 18 ps of
       pessimism and got 7, and sign-off wants 5% early and late in every
       session.
     - high
     - At FF late clock cells get 1.1235 and late data cells 1.05, early
       cells 0.95, nets 5% and macros a further 10%.
     - Sign-off timing at SS and FF, with the grade script read in both.
       Routed (run Hr): sign-off's corners check passes (11 of 11) with the
       grade script read at SS, TT and FF; setup and hold misses are listed in
       ``signoff/pending``. Run J's release sign-off: corners 11 of 11 again;
       setup -15.8 ps at SS in func on 29 endpoints, hold -18.8 ps at FF on
       159 endpoints and -3.1 ps at TT on 3 (``runs/22_run_j_release.rst``).
       Run K6's sign-off: corners 11 of 11; setup -34.4 ps at SS in func on 8
       endpoints, hold -12.8 ps at FF on 90 endpoints and -3.1 ps at TT on 1
       (``runs/25_run_k6_route.rst``).
       Run K11's sign-off: corners 11 of 11; setup -36.3 ps at SS in func on 8
       endpoints, hold -6.4 ps at FF on 54 endpoints, met at SS and TT
       (``runs/26_run_k11_route.rst``).
   * - R6
     - A 32-byte key built as one beat and probed as two beats with an empty
       second beat has the same length but hashes one more beat, so the
       match is missed. A 256-byte key with an empty ninth beat passes a
       length check.
     - medium
     - Only a last beat of 1 to 32 contiguous bytes after full beats, at
       most 8 beats, is a key. Any other packet is dropped whole and
       counted.
     - Bench run ``malformed``
   * - R7
     - With ``scan_en`` held at 1, OpenSTA passes no clock through the
       ICGs, so the flow repairs no shift hold behind them. At FF an
       ``SDFH`` clock-to-output of about 33 ps against 80 ps of leaf skew
       misses hold by about 55 ps on a direct link.
     - medium
     - The flow's constraints leave ``scan_en`` free, so hold is repaired
       behind the gates. Setup on the links into ``SI`` pins is timed over
       five functional periods, the shift period, because ``SI`` is
       selected only while ``scan_en`` is 1.
     - Project shift timing script (see S1) and the project's scan shift
       simulation through every chain. Open: after the tree the shift
       hold still misses by 124 ps at SS and 93 ps at FF (run 08),
       because the core's arrival spread exceeds a scan link's delay.
       Routed without the routed repair (run Hr): shift hold -243.8 ps at SS
       and -154.1 ps at FF, now on the ring output ports, whose shift budgets
       refer to the mean tester clock arrival while the ring launches about
       400 ps earlier. The ring ports now count from the ring's own
       arrival in ``shift`` (``scan_ring_clk``), and sign-off's shift output
       hold and port skew passed on run Hr's database with that change
       (``runs/20_constraints_and_repair.rst``). In ``func`` the links into
       ``SI`` are false paths within a domain, proved by
       ``scripts/targets/scan_select.tcl``, and bounded as crossings through
       the lockup latches. Release run of run J (``runs/22_run_j_release.rst``):
       shift hold with ``scan_en`` free -0.5 ps at SS and -18.8 ps at FF,
       shift setup 1,514.8 ps at SS; sign-off's shift output hold and port
       skew pass; the scan shift simulation passes 16 of 16 chains.
       Run K6's sign-off: shift hold with ``scan_en`` free +6.4 ps at SS and
       -12.8 ps at FF, shift setup 1,518.0 ps at SS; the scan shift simulation
       passes 16 of 16 chains (``runs/25_run_k6_route.rst``).
       Run K11's sign-off: shift hold with ``scan_en`` free +11.6 ps at SS and
       -7.0 ps at FF, shift setup 1,499.9 ps at SS; the scan shift simulation
       passes 16 of 16 chains (``runs/26_run_k11_route.rst``).
   * - R8
     - A cut beside dispatch is crossed by heap write data, staging read
       data and beat 0 (768 wires) plus about 100 control wires, 85% of the
       1,030 M4 and M6 tracks of the lane band. The plan had counted M2.
     - medium
     - Heap write data and staging read data run on M6 over the south band
       (about 565 tracks). The budget counts M4 and M6 only.
     - Per-layer congestion map of the first global route
   * - R9
     - The bands and halos came to 192 um against a core of 190 um, and
       30 um of side edge holds about 528 ring pins, short of 544 (545 on
       the west).
     - medium
     - A ring corridor of 26 um, and ring pins over about 40 um of each
       side edge, down beside the free ends of the heap row, with no M6
       strap across them.
     - Floorplan pin placement and the CI floorplan check of pin sides
       and counts
   * - R10
     - Counters on ``ctl_clk`` sample one-cycle core strobes every 2 ns,
       so the workload's 4,096 probes read as about 2,048.
     - medium
     - The counters count on ``core_clk`` and are read over the timed
       core-to-control path.
     - Bench run ``workload`` (every counter against the testbench's own
       count)
   * - R11
     - Ring registers within 45 ps of the mean allow one branch 45 ps early
       and the other 45 ps late, 90 ps of skew against 80 ps.
     - medium
     - Every ring register lies within 40 ps of the ring's mean.
     - Project skew script per domain, after clock tree synthesis and
       after routing. After the tree every ring register lies within
       6.4 ps of the ring's mean at SS and 3.5 ps at FF (run 08).
       Routed (run Hr): ring registers within 47.0 ps of the ring's mean at SS
       (over the 40 ps) and 23.1 ps at FF; ring skew 63.7 ps at SS. Run J's
       detailed route before the routed repair: within 28.4 ps at SS and
       15.5 ps at FF, ring skew 42.9 ps at SS (``runs/21_run_j.rst``). Release
       run of run J, after the routed repair: the same, 28.4 ps at SS and
       15.5 ps at FF (``runs/22_run_j_release.rst``).
       Run K6's sign-off: within 24.9 ps at SS and 17.5 ps at FF, ring skew
       41.2 ps at SS (``runs/25_run_k6_route.rst``).
       Run K11's sign-off: within 22.0 ps at SS and 15.9 ps at FF, ring skew
       36.0 ps at SS (``runs/26_run_k11_route.rst``).
   * - R12
     - A macro tap 50 ps early at FF is about 100 ps early at SS, over the
       80 ps skew. A macro on a port path would break the 30 ps port window,
       and hold chains on all 3,438 macro inputs would take about 19% of
       the cell area.
     - medium
     - The macro clock leads by about 12 ps at FF (20 ps at SS; 30 and 50 ps
       up to run K9) and stays within 80 ps at every corner. The rest of the
       50 ps hold comes from path delay and hold buffers. No port goes to a
       macro pin.
     - Project skew script with macro pins, the project's hold buffer area
       script, and sign-off's clocks check.
       Routed (run Hr): the macro pins lead the ``core_clk`` registers by 49.0
       to 73.8 ps at SS, skew with the macro pins 123.1 ps at SS and 83.2 ps
       at FF (over 80 ps); hold buffers 3.69% of cell area. Run J's detailed
       route before the routed repair: lead 44.0 to 99.6 ps at SS and 26.5 to
       46.9 ps at FF, skew with the macro pins 165.6 ps at SS and 98.6 ps at
       FF, with one branch swapped to SLVT by setup repair; the routed repair
       returns it to LVT (``runs/21_run_j.rst``). Release run of run J: lead
       48.4 to 70.2 ps at SS and 27.0 to 42.5 ps at FF, skew with the macro
       pins 131.8 ps at SS and 99.9 ps at FF (the registers' own spread);
       hold buffers 3.71% of cell area (``runs/22_run_j_release.rst``).
       Run K6's sign-off: lead 33.7 to 78.9 ps at SS and 21.9 to 41.1 ps at
       FF, skew with the macro pins 202.2 ps at SS and 124.0 ps at FF, of which
       158.9 and 102.8 ps at the registers; hold buffers 4.09% of cell area
       (``runs/25_run_k6_route.rst``). The tree stage now sets the macros 20 ps
       ahead instead of 50 ps: at run K11's global route the lead was 15.9 to
       32.7 ps and the skew with the macro pins 90.8 ps at SS (placement
       estimate).
       Run K11's sign-off: lead 1.1 to 44.8 ps at SS and -9.0 to 29.1 ps at FF,
       skew with the macro pins 108.0 ps at SS and 80.0 ps at FF, of which
       105.5 and 69.9 ps at the registers; hold buffers 5.52% of cell area
       (``runs/26_run_k11_route.rst``).
   * - R13
     - An isolated 256-byte probe (9 segments) takes 22 cycles through the
       reorder buffer against 20, and the plan had measured one-beat
       probes only.
     - high
     - An isolated probe's first match bypasses the reorder macro into the
       output register, which gives exactly 20 cycles for 9 segments.
       Stages added for timing must be paid for at the front of the
       pipeline.
     - ``probe_latency_cycles`` of bench run ``workload`` over every
       length from 1 to 256 bytes, which the locked goal reads, and bench
       run ``long_keys``
   * - R14
     - With one signed 4-byte field, the key ``05 00 00 00 61 62`` was
       written raw to staging and the heap, while the probe's beat 0
       reached the lane normalized as ``80 00 00 05 61 62``. Every key with
       an integer field missed.
     - medium
     - Staging is written after the normalizer, so staging, heap and lanes
       all hold the normalized key.
     - Bench run ``formats``
   * - S1
     - Sign-off's ``shift`` mode holds the clock gates' test enable at 1,
       so OpenSTA passes no clock through them and shift behind the gates
       is not timed there.
     - medium
     - None in sign-off, whose mode is fixed. Shift is timed separately
       with ``scan_en`` free.
     - Project script ``scripts/targets/shift_timing.tcl``, which times
       shift with ``scan_en`` free at SS and FF and checks that the tester
       clock reaches all 14,425 register clock pins. On a register given a
       late clock (the bad input of ``tests/targets_bad/run.sh``) its
       worst shift hold went from -124 ps to -292 ps through that
       register. Open:
       shift hold misses by 124 ps at SS and 93 ps at FF after the tree
       (run 08).
       Routed without the routed repair (run Hr): all 14,437 register clock
       pins reached by the tester clock; shift hold -243.8 ps at SS and -154.1
       ps at FF on ``ring_out[199]``. The script now counts the tester clock
       under both of its names (``scan_clk`` and ``scan_ring_clk``), since
       the ring ports' shift budgets count from the ring's arrival (see R7).
       Release run of run J: all 14,441 register clock pins reached by the
       tester clock; shift hold -0.5 ps at SS and -18.8 ps at FF, on paths
       the flavor-swap repair could not slow (``runs/22_run_j_release.rst``).
       Run K6's sign-off: all 14,441 register clock pins reached by the tester
       clock; shift hold +6.4 ps at SS and -12.8 ps at FF
       (``runs/25_run_k6_route.rst``).
       Run K11's sign-off: all 14,441 register clock pins reached by the tester
       clock; shift hold +11.6 ps at SS and -7.0 ps at FF
       (``runs/26_run_k11_route.rst``).
   * - S2
     - A table clear was not ordered against keys, so a build accepted
       before the clear could write its entry after the walk had passed
       its row.
     - high
     - Every clear, including the one after a core reset, holds
       ``s_key_tready`` low, waits until the engine is empty, and only then
       walks.
     - Bench run ``commands``
   * - S3
     - A ``KEY_FORMAT`` write changed the format of keys already accepted,
       so a key could be hashed under one format and compared under
       another.
     - medium
     - A format write drains the engine like a phase change before the core
       loads it.
     - Bench run ``commands``
   * - S4
     - Bytes past the end of a key were undefined, so the hash and the
       heap record depended on whatever the source drove there. A field
       that reached past the key end had no defined conversion.
     - medium
     - Ingress zeroes every byte whose ``tkeep`` bit is 0, and a field that
       the key does not wholly contain stays unchanged.
     - Bench run ``formats``
   * - S5
     - A core reset in mid-packet made the rest of the packet look like a
       new key to the engine.
     - medium
     - Fixed in the specification as an integration requirement. The key
       source shares the core reset and abandons its packet, and the first
       beat after a core reset starts a new packet.
     - Bench run ``reset_alone``
