Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later by a second reading of the plan alone. Each row gives a failing case that was shown, its severity, the fix that the plan or the specification took, and the test or run that covers it. The state column says what has been run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Two messages with 8-byte bodies leave the parser three clocks apart, so one record's session or pending read meets the previous record's write on the same single-port SRAM.
     - serious
     - Records enter the lookup pipeline on even cycles only, through one holding register. Sweep and management take free even slots.
     - ``+test=msgrate`` (20- and 24-byte messages), Murphi lookup model with spacings 2 and 3
     - passes (bench 268e122, ``make model``)
   * - R2
     - Two minimum segments of one connection back to back: the second reads its context before the first has written it and is dropped, and so is every later segment.
     - serious
     - Context writes from a write-request register in non-read cycles, compared with every later candidate read, and held copies replaced by matching writes.
     - ``+test=tcp`` (back-to-back segments with a split header), Murphi flow context model
     - passes (bench 268e122)
   * - R3
     - A keepalive (expected - 1), a retransmission after a downstream loss and a reconnect with a new ISN are dropped, and a denied segment would pass on retransmission if the context advanced first.
     - serious
     - The TCP rules of the interface specification: wholly-below passes unparsed, partial overlap skips screened bytes, SYN opens or replaces, blocked bit after a dropped frame, gaps dropped.
     - ``+test=tcp``
     - passes
   * - R4
     - Two-choice hashing refuses a new connection at about 52 live ones on average, and admits about 195 of 256.
     - serious
     - Four candidates from the signature with one level of relocation.
     - ``+test=tcp`` (256 random SYNs, at least 224 admitted), ``FIGURE verdict_clocks`` in every run
     - passes, 242 admitted (bench 268e122)
   * - R5
     - Responses fail the session check, a restarted client is denied, and the wrap from 0xFFFF to 0x0001 fails a plain comparison. Up to release 1.2 the RTL took 0x0000 as any other value. With a client's entry at 40000, a request with 0x0000 advanced by 25,536 and was written, and a replay of 20000, which the entry had refused, was then allowed.
     - serious
     - Requests only, modulo-65536 advance with 0x0000 excluded, client entries expire. From release 1.3 an allow rule denies a REQUEST or REQUEST_NO_RETURN with 0x0000 with ``SESSION_ORDER`` whatever its slot holds, and the request writes no table.
     - ``+test=session``, its cases of session ID 0x0000, ``make bench-release-1.2``
     - passes (bench 268e122). The cases of session ID 0x0000 pass on the RTL and on run r29's final netlist, and fail on release 1.2's RTL in 22 of their own verdicts and nowhere else. Run r29's metal-only layout of the rule, with the zero test registered in a spare flop, meets setup and hold and passes every check but the record's count of excepted endpoints, which ``make signoff-record`` then renewed (run record r29). Runs r32 and r33 lay the same fix with its wires kept off the nets that lost margin in r29, pass every sign-off check and every own check, and the gate-level run of the new cases on their final netlist passes (run record r32)
   * - R6
     - Memory BIST is not fenced: the sweep and traffic use SRAMs under test, tables keep the March background, and a clk_fw reset restarts a run from the held request.
     - serious
     - The start is an event that either reset clears. The controller stops the ingress at a frame boundary, drains, stops sweep and management, keeps the enables low around every ``A_BIST_EN`` change, tests one SRAM at a time and fills with zero at the end.
     - ``+test=mbist``, ``+test=reset_all``
     - passes
   * - R7
     - After a reset in mid-frame, the first accepted beat is taken as a frame start and a fragment gets a verdict.
     - serious
     - After the fill the ingress discards beats up to and including the first ``tlast``.
     - ``+test=reset_fw``, ``+test=reset_all``
     - passes
   * - R8
     - Filling all twelve SRAMs at once after reset draws about 85 mW for 256 clocks, against about 10 mW of SRAM power at the defined peak.
     - serious
     - Fill one SRAM at a time (3,072 clocks).
     - ``+test=mbist`` and the reset runs
     - passes
   * - R9
     - In shift mode the TAP flops sit about 2 ns from the mean arrival of the other registers on ``tck``'s ports, against a window of 1.2 ns.
     - serious
     - The TAP branch and the trees behind the test clock muxes are built to the same insertion delay.
     - signoff ``clocks`` in mode shift at both corners
     - passes in runs f1, r1, r2, r6, r8, r12, r13, r14, r15 and r18 (the port-register windows; the clocks check failed only on clock-pin slew, two lockup latches in r1 and one register in r2, and in r6 only on the pending rows of r2 that it no longer needed; from r8 on it passed outright); fails in run r22, whose write-bus registers were clocked 1.52 ns before the mean of ``tck``'s port registers in shift mode against 1.2 ns, and the tree stage now balances the bus clock muxes' ``tck`` inputs (commit 20f7864); passes in run r24b (release 1.2), 0.556 ns at the slow corner
   * - R10
     - Packed minimum messages use the SRAMs about three times as often as the defined peak.
     - minor
     - The grid meets both supply limits at 1.25 times the larger of the two measured powers.
     - Power and IR run on the msgrate activity beside the peak's
     - passes in runs r12 and r13 (release 1.0) and r14 and r15 (release 1.1), with equal figures: peak 105.0 mW, msgrate 97.7 mW over its window of packed messages; drop 0.195 and 0.369 % at the peak, 0.207 and 0.401 % for msgrate scaled to 105.0 mW, against 1.6 %, fed from the trunk straps alone; current density 0.757 of its bar (r8: 0.743, r6: 0.974, r2: 0.94). Passes in run r18 (release 1.2): peak 106.1 mW, msgrate 98.7 mW; drop 0.207 and 0.245 % at the peak, 0.220 and 0.266 % for msgrate scaled to 106.1 mW; current density 0.884 of its bar. Passes in run r24b (release 1.2, which replaces r18's layout): peak 106.0 mW, msgrate 98.6 mW; drop 0.223 and 0.267 % at the peak, 0.233 and 0.281 % for msgrate scaled to 106.0 mW; current density 0.931 of its bar
   * - R11
     - The floorplan's stack of bands and SRAM rows was 2.7 um taller than its die before any margin.
     - minor
     - Bands and spine take what the 50% outline leaves.
     - Floorplan check in CI
     - passes (CI floorplan check)
   * - R12
     - Pure ACKs and minimum UDP messages are padded to 60 bytes, and a payload end taken from ``tkeep`` advances the expected number by the pad.
     - minor
     - Payload length from the IPv4 total length.
     - ``+test=udp`` (padded UDP message and pure ACK)
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - A denied segment is followed directly by the next segment of its connection, which read its context before the blocked bit was written and writes it back clear. The retransmission of the denied segment then passes unparsed.
     - serious
     - The parser's context write never writes the blocked bit (bit mask), only a SYN clears it, and frames of the connection inside the block when it is blocked are dropped.
     - ``+test=tcp`` (denied segment followed by its successor, then its retransmission, ``tcp_blocked_inside``, ``tcp_lookup_holds`` and ``tcp_lookup_window``), Murphi flow context model
     - passes, with the related cases of a SYN right behind a denied segment and a relocation after one (bench 268e122). Release 1.1 drops every segment inside the block as blocked, one that its lookup dropped as ``TCP_AHEAD`` too, which ``tcp_blocked_inside`` sweeps over distance and length; it fails on release 1.0's RTL and passes on release 1.1's RTL and netlists (runs r14, r15). The bound within which a later segment's lookup sees the block is derived from the design plan's pipeline, 7 cycles after the beat with the destination port or 2 after the beat that ends the TCP window, and ``tcp_lookup_window`` checks it on both sides over VLAN tags, IPv4 options and idle cycles (760 points, which the earlier rule of 3 cycles after the flags' beat fails at 20)
   * - S2
     - Freeing the entry on FIN drops the final ACK of every normal close and stalls a half-close.
     - serious
     - An accepted FIN keeps the entry and advances the expected number past it. RST with the expected sequence number frees it, and expiry or a new SYN replaces it.
     - ``+test=tcp`` (FIN in both directions)
     - passes
   * - S3
     - A segment with a wrong TCP checksum advances the expected number, so a later denied message at the old number passes unparsed as a retransmission. An out-of-window SYN has the same effect.
     - serious
     - IPv4 and TCP checksums are verified, and a failed one leaves the context unchanged. A SYN never writes a live entry: it is dropped with ``TCP_SYN_LIVE``, or kept with ``NO_NEW_BYTES`` when it repeats the entry's SYN, and a blocked entry drops every segment until it expires.
     - ``+test=tcp`` (bad checksum, then the corrected segment; ``tcp_syn_live_out_of_window`` with expected 1,000, a SYN at 5,000,000 and a denied 16-byte message at 1,000; ``tcp_syn_repeated``), ``+test=session`` (``tcp_syn_blocked_until_expiry``)
     - passes (bench and RTL 3ec6673); the SYN cases failed on the RTL of fcbb86a
   * - S4
     - IPv4 fragments carry a denied message past the block, because the plan has no rule for them.
     - serious
     - Every screened-protocol fragment is dropped with its own reason before any table changes.
     - ``+test=udp`` (fragments)
     - passes
   * - S5
     - REQUEST_NO_RETURN messages fill the pending table, since no response clears them, and ordinary requests are then refused.
     - serious
     - Only REQUEST enters the pending table.
     - ``+test=session``
     - passes (bench 268e122)
   * - S6
     - A release synchronizer on ``trst_n`` makes the TAP miss the first two ``tck`` edges after reset, so a standard sequence to Shift-IR ends in Run-Test/Idle.
     - serious
     - ``trst_n`` resets the TAP directly, and ``tms`` is high while it rises.
     - ``+test=reset_tap``, ``+test=mbist``
     - passes

Faults found after release 1.3
------------------------------

These were found in the design of release 1.3 and are mended in release 1.4. Each test below fails on the RTL of commit 0af2e41 and passes on release 1.4's (verification notes, Failing cases).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - A memory BIST request while the ingress discards after ``s_axis_tready`` rises, with no frame offered, never runs: the fence waited for a frame end, ``s_axis_tready`` stayed high and ``MBIST_STATUS`` read 0x8000 until ``rst_fw_n``. A production test with idle ports could not run the memory BIST.
     - serious
     - The fence closes whenever no frame is open at the ingress, also during a discard.
     - ``+test=mbist`` (``mbist_idle_ingress``), fault ``bist_fence_waits_for_frame``
     - passes on the RTL of commit ab4f829 and later, fails on 0af2e41
   * - F2
     - A TCP segment that starts inside a message whose body bytes still to skip plus the overlap reach 2^32 is dropped with ``BAD_MESSAGE`` and blocks its direction, because the skip was formed in 32 bits.
     - serious
     - The skip and the totals behind it are formed in 33 bits, and the parser counts down 33 bits.
     - ``+test=tcp`` (``tcp_long_body``), fault ``skip_wraps_at_32_bits``
     - passes on the RTL of commit ab4f829 and later, fails on 0af2e41
   * - F3
     - After a failed run, ``rst_fw_n`` cleared the fail flags while the TAP's copy of ``done`` stayed high for two ``tck`` edges, so a capture could read 0x4000, a run that passed.
     - serious
     - The fail flags have no reset and change only as ``done`` rises at the end of a run.
     - ``make unit-mbist`` (stuck SRAM cell, resets before the capture, a property on the flags), fault ``fail_flags_cleared_by_reset``
     - passes on the RTL of commit ab4f829 and later, fails on 0af2e41
   * - F4
     - Under records in almost every even slot for 64 ticks, a session or pending entry written a tick ago counted as expired, so a replayed request was allowed and a response to a live request was denied.
     - serious
     - Expiry by age alone: a 16-bit session stamp, and for the pending table an 8-bit stamp with visit flags of each set over two epochs of 64 ticks.
     - ``+test=msgrate`` (``lookup_starved_sweep``), fault ``young_entries_stale``
     - passes on the RTL of commit ab4f829 and later, fails on 0af2e41
