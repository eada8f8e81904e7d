Current-FW verification
=======================

The testbench ``current_fw_tb`` drives ``current_fw`` at its ports only and checks every output cycle against a reference model written from the interface specification. The model keeps its own copy of every table and register and sees each frame and each management command in stream order, so the same checks serve directed and random traffic. Each run generates its own traffic and needs no data files.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``model/fw_model_pkg.sv``
     - Reference model ``fw_model``: registers, counters, the policy, session, pending and connection tables, classification, TCP rules, message lookup and management commands
   * - ``tb/fw_frame_pkg.sv``
     - Frame builder for Ethernet with up to three VLAN tags, IPv4 with options, TCP with options, UDP, SOME/IP messages and management frames, with correct or deliberately wrong checksums, and the random number generator
   * - ``tb/fw_if.sv``
     - The pins of the block
   * - ``tb/fw_bench_pkg.sv``
     - Class ``fw_bench``: stream driver, scoreboard, bus and TAP checkers, TAP driver and the tests
   * - ``tb/current_fw_tb.sv``
     - Top module: clocks, the instance ``dut`` with default parameters, the watchdog

``clk_fw`` runs at the period given by ``+period_ns`` (7.5 ns), ``clk_bus`` at 8.0 ns and ``tck`` at 40 ns. All three resets are asserted at the start of a run. ``test_mode``, ``scan_en`` and ``scan_in`` are held low. Inputs change on the falling edge of their clock, and outputs are sampled there too, so every check is made on the value that the next rising edge sees. The bench uses no DPI, writes no files, reaches no signal inside ``dut`` and draws its random numbers from its own generator, so a run is the same on RTL and netlists.

The bench is a class because Verilator inlines every module task that touches module variables into the calling process, which made the first version compile for many minutes.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Rule
   * - Egress
     - Every beat accepted in cycle *t* leaves in cycle *t* + 10 with the same ``tdata``, ``tkeep``, ``tlast`` and ``tuser``, except the command beats of a management frame, which carry the model's replies. ``m_axis_tvalid`` is low in every other cycle.
   * - Verdict
     - Every frame accepted in full gets one verdict in cycle *L* + 15 with its tag and the model's drop bit and reason. ``verdict_valid`` is low in every other cycle.
   * - Discard after ``s_axis_tready`` rises
     - After a reset or a memory BIST run the beats up to and including the first ``tlast`` give no egress beat and no verdict.
   * - ``s_axis_tready``
     - Low during ``rst_fw_n`` and the fill, and high 3,072 to 3,112 cycles after the release. It falls at other times only after a memory BIST request, and only between frames.
   * - Reset outputs
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``verdict_valid`` are low while ``rst_fw_n`` is asserted. Frames cut by the reset get no verdict and no further beats.
   * - Management replies
     - Replies as the model gives them. A counter read may return any value from the count of frames whose verdicts were given before the management frame's first beat up to the count of all frames accepted before it.
   * - ``bus_out``
     - Zero while ``rst_bus_n`` is asserted and up to the fourth rising edge after the release, otherwise ``bus_in`` of two ``clk_bus`` cycles before. ``bus_in`` changes almost every bit in every cycle.
   * - TAP
     - ``tdo_en`` is high exactly in Shift-DR and Shift-IR and low while ``trst_n`` is asserted. Every instruction scan captures 0b0001.
   * - Outputs between edges
     - The ``clk_fw`` outputs and ``bus_out`` keep the value seen at a falling edge until the next rising edge, outside resets.
   * - Expiry margin
     - The model fails the run when a test looks at an entry less than 64 cycles from the edges of its expiry window, since such a test is not a whole tick clear of it.

A run ends with ``BENCH PASS`` when no check failed and at least one verdict was checked. Every failed check prints ``BENCH FAIL`` with the simulation time and the ``clk_fw`` cycle, a failed verdict also the frame's label, and the run stops at the tenth. A watchdog ends a run after 3 ms of simulated time. The plusarg ``+trace`` prints every frame, verdict and fill.

Reference model
---------------

The model processes a frame when its last beat is accepted, at the cycle of that beat, and a management command when its beat is accepted. Counters count at the verdict's frame, and the scoreboard keeps a second set that follows the verdicts actually given, which bounds counter reads. An expiry decision compares the cycles since the entry's last write with the timeout in ticks of ``TICK`` cycles. It is live below ``timeout - 1`` ticks and expired from ``timeout`` ticks, each with 64 cycles of skew, and in between the run fails as a test error. The model has no sweep, and an entry is live or expired by its age alone, at any load. A segment that starts before ``expected`` has its old bytes skipped first, so they are never added to the body bytes that its connection context still has to skip. A memory BIST run clears the model's tables when ``s_axis_tready`` rises again, and ``rst_fw_n`` resets the whole model. ``STATS_PER_PORT`` is learnt from the first register read of each run and must lie between 2 and 6.

Where the specification leaves a choice open, the model reads it as follows.

* A frame too short to hold the ports of an IPv4 TCP or UDP header is not screened.
* A frame shorter than its IPv4 total length has its messages looked up as far as its bytes reach and is dropped with ``BAD_HEADER``, ahead of a failed TCP checksum and of every lookup outcome. Its connection context is not changed.
* A SYN or a RST with a failed TCP checksum leaves the connection entry unchanged.
* A SYN with payload is dropped with ``BAD_HEADER`` also when its direction has a live entry, unless that entry is blocked. A SYN of a live entry with a sequence number other than ``expected - 1`` is dropped with ``TCP_SYN_LIVE`` whatever its TCP checksum, and a repeated SYN with a failed checksum with ``CHECKSUM``.
* When a relocation finds several empty candidates of the occupant, it takes the first in candidate order.
* Messages of a frame dropped for its TCP checksum or for a short frame are counted as allowed or denied by their lookup.
* A refused register write leaves its data field unchanged, and a refused read returns zero data.

Runs
----

Each run starts with the fill after reset, one frame that is discarded, and a read of ``STATS_PER_PORT``. Policy rules are loaded by management frames from port 8 and connections are opened by SYNs.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Sends and checks
     - Covers
   * - ``+test=peak``
     - Sixteen connection directions, two on each port, then 336 minimum SOME/IP-over-TCP segments from the eight ports in turn, back to back. Each carries one 16-byte message under an allow rule. Requests with advancing session IDs alternate with the responses that clear them, so every message uses all four tables. ``bus_in`` toggles throughout. No frame may be dropped, and the steady part must last at least 2,000 cycles.
     - The power workload
   * - ``+test=msgrate``
     - Four TCP segments of 256 and two UDP datagrams of 128 back-to-back 16-byte messages, in which two requests of one client, their response and error, a notification and an untracked request follow each other every two cycles. Then segments and datagrams of 100 messages of 20 and 24 bytes. Last, the cases of the lookup-pipeline model in datagrams of back-to-back messages: ``lookup_backtoback_same_set`` (three requests on one pending set, the third refused with ``PENDING_FULL``, a request between a response and an error of one key, and a repeated session ID), ``lookup_backtoback_two_clients`` (clients 0x0055 and 0x0155, which share address 0x55 of the two session SRAMs, each after the other in both orders) and ``lookup_odd_completion`` (a repeated request, a second response and a request with its response, in 20- and 24-byte messages behind zero to three others, so that records complete in odd and even cycles). ``lookup_starved_sweep`` comes after the figures. With ``TICK`` at 1,024 cycles and the session and pending timeouts at 3 ticks, it sends sixteen UDP datagrams of 4,094 16-byte notifications under the untracked rule (IPv4 total length 65,532, 8,194 beats each) back to back at one beat every clock, for 128 ticks. After each datagram from the sixth on, two one-message datagrams of a new client follow under the allow rule. Either the second of two equal REQUEST_NO_RETURN messages must be denied with ``SESSION_ORDER``, or the response right behind a REQUEST must be kept with ``SCREENED``.
     - Stream and verdict, Where requests meet (one message every two clocks), Pending table, Expiry, review case R1
   * - ``+test=mbist``
     - IDCODE after ``trst_n`` and by instruction, an instruction and a data scan through Pause-IR and Pause-DR that leave Exit2 for Update, BYPASS for its own code and an undefined one. Traffic, then a memory BIST request under long frames. ``MBIST_STATUS`` must show busy, then done with no fail bit after the run of 50,000 to 90,000 cycles. ``s_axis_tready`` must fall between frames and the frames before it get their verdicts. A known message then gives ``NO_RULE`` and a known connection ``TCP_UNKNOWN``, registers keep their values, and traffic passes again after the rules are reloaded. ``mbist_idle_ingress`` then makes three requests while no beat is offered, each after a ``trst_n`` pulse: 1,500 cycles after the fill that follows a reset of five cycles, 200 cycles after that run, and in the fill after a reset of seven cycles. The fill must end exactly 3,080 cycles after the release. Update-DR is taken at the falling ``tck`` edge in that state. ``s_axis_tready`` must fall within one ``tck`` period and 6 ``clk_fw`` cycles of it and rise again 64,590 to 64,591 cycles after it. A request from the fill may leave ``s_axis_tready`` high for up to 6 cycles, and its run must then last 64,579 to 64,591 cycles. ``MBIST_STATUS`` must read 0x4000 after each run. A run that has not started 1,000 cycles after its request fails the case and is then let go by one frame, so that the next case still runs.
     - Memory BIST, Test access port, Where requests meet, review cases R6, R8, S6
   * - ``+test=reset_fw``
     - Three resets of four ``clk_fw`` cycles inside a frame of continuous traffic, the last one given again during the fill. A beat must be offered in the first cycle of ``s_axis_tready``. An IDCODE scan runs during the fill. Afterwards the tables, registers and counters are at their reset values, and ``bus_out`` is checked throughout.
     - Clocks and resets, review cases R7, R8
   * - ``+test=reset_bus``
     - Three resets of four ``clk_bus`` cycles under traffic. Every frame must get its verdict.
     - Clocks and resets
   * - ``+test=reset_tap``
     - ``trst_n`` for one ``tck`` cycle inside Shift-DR and inside Shift-IR under traffic, ``tms`` high while it rises, and an IDCODE scan from the first ``tck`` edge after it. Every frame must get its verdict and no memory BIST may start.
     - Clocks and resets, review case S6
   * - ``+test=reset_all``
     - The three resets together inside a frame, then ``trst_n`` at ten points and ``rst_fw_n`` at fourteen points from 195 ns before to 75 ns after the Update-DR of a memory BIST request. A ``trst_n`` before Update-DR or a ``rst_fw_n`` after it must leave no run, and a request 100 ns before ``trst_n`` or three ``tck`` cycles after the release of ``rst_fw_n`` must start one. ``MBIST_STATUS`` must be idle after every trial. Then a request in the middle of the fill must start a run when the fill ends, and one after both resets must start a run. The run of a request that outlives a firewall reset can start before or after the frame that is discarded after the fill, so the status scans do not wait for that frame.
     - Clocks and resets, Memory BIST, review case R6
   * - ``+test=tcp``
     - Back-to-back minimum segments of one connection both ways. Headers and bodies split across back-to-back segments, including a header split 15 to 1 and a one-byte segment. Thirty-two segments that each start 1 to 15 bytes before the end of a message body, at both payload alignments, and headers cut into up to sixteen one-byte segments. Headers split between two segments after 6 to 15 bytes, ahead of bodies of 300 bytes at both payload alignments and of 70,000 bytes with one TCP option word, each on a direction of its own and followed by a denied message: the last segment must be dropped with ``RULE_DENY`` and every earlier one kept with ``SCREENED``. Where the next segment's first beat completes the header, the Length comes from the bytes held in the connection context, and with bit 0 of its third byte dropped there (``tests/faults/length_from_held_bytes.patch``) the run fails after 14 and 15 held bytes without TCP options and after 10 to 15 with one option word. A SYN with a new ISN on the blocked connection, which must be dropped with ``TCP_BLOCKED`` like the segment behind it, and a reconnect from another source port, on which the cases up to the FIN run. Keepalives with one byte and none, a pure ACK, a retransmission, a partial overlap and a segment ahead. A segment with a bad TCP checksum and its corrected retransmission, and a request with a bad checksum whose pending entry answers a response. A denied segment, then its retransmission, its successor, a new SYN and a segment behind that, each dropped with ``TCP_BLOCKED``, and a denied segment followed directly by the next one. FIN in both directions with the final ACKs, RST, and a SYN with payload. Then, after a reset and a reload of the rules, 256 SYNs with random 5-tuples into an empty table. Every admitted direction then sends one segment, in random order, which must be kept with ``SCREENED``, so that every entry that a relocation has moved is looked up at its new index. 400 segments of admitted directions mixed with SYNs into the full table follow. Last, after a RST frees one entry, a SYN chosen with the model to move the entry of a known direction is sent right before a segment of that direction, or right after a denied segment of it, whose next segment must then be dropped with ``TCP_BLOCKED``. The cases of the flow-context model come before the 256 SYNs, each on 5-tuples found with the connection hash among those of the bench's generator. ``tcp_backtoback_candidate0`` sends a 60-byte SYN of a new direction followed back to back by a 9-beat segment of it at candidate 0. Two more SYNs of that direction with other ISNs, of 54 and 60 bytes, are each followed back to back by segments of 8 and 9 beats at the SYN's numbers. The entry must stay as it was, so these SYNs are dropped with ``TCP_SYN_LIVE`` and the segments behind them with ``TCP_AHEAD``, one with a denied message among them. ``tcp_denied_then_syn_backtoback`` sends a denied segment followed by a SYN of the same direction (60 bytes back to back, 54 bytes back to back, and 60 bytes one cycle later). The SYN is inside the block when the blocked bit is set, and it and the segments behind it must be dropped with ``TCP_BLOCKED``. ``tcp_syn_relocates_denied_connection`` fills the candidates of a direction B with a direction A at candidate 0 and three others, sends a denied segment of A followed back to back by the SYN of B (60 or 54 bytes, once with a segment of A right behind it), and requires B to be admitted and A to stay blocked at its new index, its own SYN included. A SYN whose first candidate is that new index must then leave A in place, still blocked. ``tcp_relocation_targets`` moves an entry in the same way to index 107 and another to index 75, whose next segments must be kept. A SYN then moves an occupant D whose second candidate is index 75 and whose third is empty, and D must take the third, since the moved entry occupies index 75. The other cases of the flow-context model take 5-tuples whose candidates avoid indices 107 and 75, so that both are free for this one. ``tcp_syn_live_out_of_window`` is review case S3: a SYN at 999 opens a direction with ``expected`` at 1,000, a SYN with ISN 5,000,000 must be dropped with ``TCP_SYN_LIVE``, and a 16-byte request at 1,000 under a deny rule must be parsed and dropped with ``RULE_DENY``, its retransmission with ``TCP_BLOCKED``. The frames are 24 cycles apart in one trial and back to back in the other. ``tcp_syn_repeated`` sends the SYN of a new direction again before any data, which must be kept with ``NO_NEW_BYTES``, and again after the first segment, which must be dropped with ``TCP_SYN_LIVE``. The next segment must pass, with 24 cycles between the frames and with none. A third trial sends a 54-byte SYN of a new direction at candidate 0 with an 8-beat segment right behind it, then the repeated SYN and the rest of the split header, which must pass. The counters are read after idling, before the 256 SYNs. ``tcp_blocked_inside`` then sends, on a fresh connection for every point, a denied segment and after 0 to 20 idle cycles a later segment of its direction that its lookup would drop with ``TCP_AHEAD`` or ``TCP_SYN_LIVE``, keep as a retransmission, parse, or take as an RST at ``expected``. Each is sent as a short segment of 7 or 8 beats and a long one of 21 to 23, so that its lookup and last beat fall before and after the denied segment's verdict, and all but the RST once more with a failed TCP checksum. An AHEAD segment and a retransmission with a failed checksum are also sent with a VLAN tag and with five TCP option words. Every one must be dropped with ``TCP_BLOCKED``, or with ``CHECKSUM`` when its checksum failed and it was looked up before the block. A segment after the RST must be dropped with ``TCP_BLOCKED``, and a response to the request in a long parsed segment must pass only when that segment was looked up before the block. ``tcp_lookup_holds`` holds 2 idle cycles before the beat with the destination port and 5 before the beat with the TCP flags, at the three distances around the lookup's bound. ``tcp_lookup_window`` sends the later segment that its lookup would drop with ``TCP_AHEAD``, short and long, with a good and a failed TCP checksum, behind 0, 1 and 2 VLAN tags, each without IPv4 options and with 4 bytes of them. Each is sent without idle cycles and with 1 to 8 idle cycles before the beat with the destination port, the beat with the flags or the beat that ends the window. Where the flags share the window's beat, that beat is held once. A group is sent only where some distance still puts the segment inside the block, at up to two distances inside the block and two outside it. A point whose beats' cycles put it on the other side of the bound from the one planned fails the run as a test error. The 208 groups hold 760 points, 344 of them inside the block. Tags and options of more than 16 bytes put the destination port in beat 7 or later, where no distance is inside the block. ``tcp_short_segments`` sends segments 8 bytes shorter than their IPv4 total length whose lookup gives ``TCP_AHEAD``, ``NO_NEW_BYTES``, a SYN of the live entry, a parsed request, an RST at ``expected``, a blocked entry and no entry, each of which must be dropped with ``BAD_HEADER``. The request's pending entry must answer a response, and the RST must leave the entry in place. ``tcp_long_body`` opens a direction with a NOTIFICATION of length 0xFFFFFFFB, sends 4 of its body bytes, and then a segment that starts 18 bytes before ``expected`` with 12 new body bytes. It must be kept with ``SCREENED``, and the model must then have 0xFFFFFFE3 body bytes to skip. Body bytes at ``expected`` and a segment that starts 8 bytes before it follow, and both must be kept. The body bytes would read as a bad header if they were parsed. For lengths 0xFFFFFFF3, 0xFFFFFFF7, 0xFFFFFFFB and 0xFFFFFFFF, a segment with 8 new body bytes starts one byte short of, at and one byte past 2^32 less the body bytes to skip before ``expected``, on a direction of its own, and it and the next 8 body bytes must be kept.
     - TCP, review cases R2, R3, R4, S1, S2, S3
   * - ``+test=session``
     - ``TICK`` of 1,024 cycles and timeouts of 2, 3 and 4 ticks. Deny rules of action 0 and 3, the lowest matching way, untracked rules, the default action at each of its four values, client range edges, clients with bit 15 set. A rule whose client range runs from 0x7F80 to 0x807F, across bit 15, must pass both edges and a client on each side of 0x8000, and refuse 0x7F7F and 0x8080 and the two clients 0x0050 and 0xFF90, which differ from a client inside it in bit 15 alone. Session order by one and by 32,767, not by 32,768, the wrap from 0xFFFF to 0x0001, a response with the request's session ID, a live slot refused to a client of another tag. Pending match, a second response, an error, ``REQUEST_NO_RETURN``, both ways full, and a refresh after the session entry has expired that takes no second way. Five ticks later the pending way, the session entry of a restarted client and the connection have expired. ``session_zero`` sends a REQUEST and a REQUEST_NO_RETURN with session ID 0x0000 under the allow rule on an empty slot, on an expired entry, on a live entry of the same client at 40000, which 0x0000 would advance by 25,536, and on a live entry of another client. Each must be denied with ``SESSION_ORDER``, while the same messages under the untracked rule and the default allow pass. After each refused REQUEST a response with 0x0000 must be denied with ``UNMATCHED_RESPONSE``, which shows that no pending key was entered, and after each refusal the next request on the slot is judged against the slot as it was before. An error with 0x0000 is also unmatched, and a notification with it passes. A request at 0x9000 then passes on the empty slot and on the expired one, and on the live entry a replay of 20000 is still refused and 60000 passes. The live-entry case is repeated with 0x0000 two cycles behind the write of 40000, in one datagram. A bad message, a missing rule, a deny rule and the client range rank ahead of the zero test, and the zero test ranks ahead of a full pending set. Every label of these cases contains ``session 0x0000``. ``make bench-release-1.2`` runs ``+test=session`` on release 1.2's RTL, the present RTL with release 1.3's patch taken out, with the error limit raised, and keeps the log in ``build/sim_release_1_2``. It passes only when the run fails and every failed check names ``session 0x0000``, and it counts 22 failed verdicts there. Three faults each undo part of the rule in ``fw_lookup`` and fail the run: a zero test of the session ID's low byte alone, a rule for REQUEST but not REQUEST_NO_RETURN, and a rule that also applies under allow-untracked rules. On the RTL of release 1.2 with the zero test in the deciding cycle they failed 12, 11 and 8 verdicts, all in cases of session ID 0x0000 but for six older cases under the first, which send a session ID with a zero low byte (0x0100, 0x5000) or follow one. Rewritten for the registered test (``session_given``), each still fails the run: with the bench's default error limit, ``+test=session`` stopped after 10 errors under the first two, the first of them on the older case ``restart while live``, and ended with 8 under the third; the sign-off's faults check of run r29 failed the bench under each. ``session_alias_replay``: client 0x03B5 is refused while the entry of client 0x01B5 in slot 0x1B5 is live, a replay of 0x01B5 is refused and its next request passes, and after four ticks 0x03B5 takes the slot and 0x01B5 is refused. ``pending_session_wrap_refresh``: a request, then in one datagram the same client's session ID advanced to 0x5000, 0xA000 and back to the request's, which must refresh its pending way, so that one more key fits the set and a third is refused. ``tcp_syn_blocked_until_expiry``: after a denied segment, a SYN at ``expected - 1``, a SYN with a new ISN and a segment must be dropped with ``TCP_BLOCKED``, and once the entry has expired, four ticks later, a SYN must open a new entry whose segment passes. Timeouts of 0 and 127 then act as one and 64 ticks. A SYN of a direction whose entry is still live is dropped there with ``TCP_SYN_LIVE``, and five ticks later a segment at that SYN's number with ``TCP_AHEAD``, which shows the entry still live. With the connection timeout at 64 ticks, three directions, one of them with its entry at index 107, are idle three times for 50 ticks, and the segments after each idle span must be kept with ``SCREENED``. Together the three spans contain at least one point where the tick count passes a multiple of 64. After 70 more idle ticks a segment is dropped with ``TCP_UNKNOWN``. During these spans a SYN writes an entry at index 245 in the cycle in which the coarse entry ages step, and a segment of its direction half a tick before 128 ticks later must be dropped with ``TCP_UNKNOWN``. Last, a pending entry, a session entry and two connections, one at index 13, must still be expired 128 ticks and 300 cycles after their last write, where a 7-bit stamp has wrapped.
     - Lookup, Session order, Pending table, Expiry, TCP, review cases R5, S5
   * - ``+test=udp``, sweep case (``+test=sweep`` alone)
     - Runs at the end of ``+test=udp``, since a bench may have twelve runs at most, after eight ticks that let the earlier entries expire. ``TICK`` of 1,024 cycles and pending and session timeouts of 6 ticks. One datagram carries requests of eight clients whose session slots lie 64 apart and whose pending sets lie 32 apart. Seventeen UDP datagrams of 3,912 16-byte notifications (7,830 beats each) follow back to back at one beat every clock, so that records take every even slot for 130 ticks. The response of each client must then be denied with ``UNMATCHED_RESPONSE``, and a request of each client with the session ID one below its last must be allowed. The sweep still advances by a few slots between datagrams, which is why the entries are spread over the tables. After three idle ticks a request of another client, its response and a repeat of its session ID must give ``SCREENED``, ``SCREENED`` and ``SESSION_ORDER``.
     - Pending table (starved sweep passes), Session order, Expiry
   * - ``+test=udp``
     - Messages in one datagram, an empty datagram, a minimum datagram padded to 60 bytes and a pure ACK padded to 60 bytes. Fragments with more-fragments or an offset, bad header checksums, 160 headers with random addresses, identification and TTL of which half carry a random checksum error, total lengths past the frame and below the headers, one that cuts a message. Bad messages of length 7, version 2, type 0x20, a body or a header past the datagram, and a bad message before and after a denied one. One, two and three VLAN tags, IPv4 options up to IHL 15, TCP options (a SYN and a segment with a VLAN tag and TCP options on the connection blocked by the bad message, both dropped with ``TCP_BLOCKED``, then IPv4 and TCP options on a new connection), ports at and beyond the edges of ``PORT_RANGE``, IPv6, ARP, an ARP frame of 131,200 bytes, longer than the 16,383 beats that the beat counts hold, ICMP, a tagged management frame, and frames of ports 8 and 12. ``expiry_across_stamp_wrap`` comes last, after the sweep case. With ``TICK`` at 1,024 cycles and the session and pending timeouts at 12 ticks, a new client sends a REQUEST under the allow rule every 3 ticks for 138 ticks. Nine ticks after each request, a REQUEST_NO_RETURN of that client with the same session ID must be denied with ``SESSION_ORDER``, and its response must be kept with ``SCREENED``. The clients are 0x0680 plus the step number in even steps and 0x0780 plus the step number in odd steps, so that successive clients lie in the two halves of the session table (``client[8]``), which are tested apart. The bench cannot see the tick count, and it fails the run if a step takes a tick or more. Every change of the tick count then comes at least a tick after the request and no later than the lookup of two or three successive clients, so each half has an entry that is written before the count passes a multiple of 128 and read after it, where the high part of the entry's stamp is one below that of the present count.
     - Frame classification, SOME/IP messages, Expiry, review cases R12, S4
   * - ``+test=mgmt``
     - Reads of every register, writes read back, a new ``PORT_RANGE`` and default action in use, refused commands (undefined addresses, counters beyond ``STATS_PER_PORT``, writes to read-only registers, undefined opcodes), an end command, a partial last beat, and a management frame from port 3. Policy writes between back-to-back frames that must see the old and the new rule, after a long frame of messages. ``lookup_policy_write_between_records``: eight management frames, each with a policy write of one rule between two frames of messages of that rule, with 0 to 3 idle cycles after it and in some a read behind the write. A counter read after each of one, two and three dropped frames of one port. Three one-beat frames from each port back to back, whose verdicts come in consecutive cycles. Counter reads after idling, where the range is exact, and under traffic. ``bypass_across_stamp_wrap`` comes last. After a reset of ``rst_fw_n``, ``TICK`` is set to 1,024 cycles and the rules are loaded. One datagram then carries two equal REQUEST_NO_RETURN messages of client 0x0A33 under the allow rule, placed so that the session decision of the first falls in one of the last two cycles before the lookup's tick count reaches 128 and that of the second, two cycles later, in one of the first two cycles after it. The second reads the first's entry from the write request held for the bypass, with the high part of the entry's stamp one below that of the count, and must be denied with ``SESSION_ORDER``.
     - Management, Registers, Where requests meet, Session order, Expiry
   * - ``+test=random +seed=1``
     - 1,300 random frames with random gaps and beats withheld in mid-frame: TCP on six directions with random segment lengths, retransmissions, keepalives, segments ahead, RST, bad checksums and reconnects, UDP with up to five random messages, padded and tagged frames, fragments, IPv6, ARP, policy rewrites, register and counter reads, management frames from other ports and changes of the default action. A direction whose SYN meets its own live or blocked entry moves to another client port. Counters are read at the end.
     - Everything above in combination

Register writes that change screening (``CONTROL``, ``PORT_RANGE``, ``TICK``, ``TIMEOUT``) are sent with 20 idle cycles on both sides, since the order of such a write with frames closer than 16 cycles is free. In every run the model places a segment's lookup before or after the block of its entry by the bound of the interface specification, section "Blocked segments". The lookup sees the block when the verdict that sets the blocked bit is given no later than 7 cycles after the accept of the beat that holds the last byte of the TCP destination port (*t* + 7), or no later than 2 cycles after the accept of the beat that holds the last byte of the TCP window (*w* + 2), whichever is later. Otherwise the segment is inside the block. The model finds both beats from the frame's layout, with its VLAN tags and IPv4 options, and takes their cycles from the beats as they were accepted. The generator of ``+test=random`` decides its frames on a copy of the model that is not given these cycles. Whether random traffic met a segment inside the block was not counted, and the directed cases of ``+test=tcp`` cover them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Figure
     - Limit
     - Measured as
   * - ``verdict_clocks``
     - 16
     - Longest time in any run from a frame's last beat to its verdict, in ``clk_fw`` cycles
   * - ``clocks_per_message``
     - 2.0
     - In ``+test=msgrate``, cycles between the beats that complete the first and the last packed 16-byte message of each frame, over the messages between them
   * - ``clocks_per_beat``
     - 1.0
     - Over the same windows, cycles per accepted beat while a beat is offered in every cycle
   * - ``peak_from_ns``, ``peak_to_ns``
     -
     - In ``+test=peak``, the times after the first 16 frames of steady traffic and at its last beat, for the power window
   * - ``msgrate_from_ns``, ``msgrate_to_ns``
     -
     - In ``+test=msgrate``, the beats that complete the first packed message of the first packed frame and the last packed message of the last, for the second power window
   * - ``connections_admitted``
     - at least 224
     - In ``+test=tcp``, SYNs of the 256 random 5-tuples kept with ``SCREENED``

SRAM assertion
--------------

The SRAM rule that ``A_MEN`` and ``A_BIST_MEN`` are low one cycle on each side of every ``A_BIST_EN`` change cannot be seen at the ports. An immediate assertion in ``fw_sram`` checks it on the wrapper's own inputs at every rising edge outside reset: when ``bist.enable`` differs from its value at the previous edge, ``enable`` and ``bist_select`` must be low at both edges. Verilator stops the run at a failed assertion. It passes in ``+test=mbist`` and the reset runs, and it fails on a controller that selects an SRAM in the cycle in which the BIST enable rises.

Memory BIST unit bench
----------------------

``tests/unit/mbist/mbist_tb.sv`` connects ``fw_mbist``, ``fw_tap`` and twelve ``fw_sram`` with the kit's SRAM model, and it reaches inside them. A stand-in for the front end answers ``hold`` one cycle later. It checks the fill after a reset, IDCODE, BYPASS and a scan through Pause-DR, a run with its access counts and zeroed SRAMs, a request during a run, a reset during a run, a request in the fill, and requests dropped by ``rst_fw_n`` and ``trst_n``. At every rising ``tck`` edge at which the TAP's synchronized ``done`` was high at that edge and at the one before, the controller's fail flags must not have changed.

A cell of SRAM 5 (word 0x5A, bit 37) is then set to 1 at every falling ``clk_fw`` edge while a run is made, which must end with ``MBIST_STATUS`` at 0x4020. ``rst_fw_n`` is asserted 2 to 112 ns before the ``tck`` edge that captures ``MBIST_STATUS``, in twelve trials of one failed run each, so that the capture is the first, second or third edge after the reset. Each capture must read 0x4020 or 0x0000, and the trials must see both.

Failing cases
-------------

Before ``TCP_SYN_LIVE`` and the rule on starved sweep passes, the bench passed every run on the RTL of commit 268e122, and again on that of commit 82ee3cb (the statistics adder's carry select). Three cases failed on earlier RTL and stay in: ``+test=session`` at 128 ticks (connection entries came back to life after their 7-bit stamp wrapped), ``tcp_denied_then_syn_backtoback`` and ``tcp_syn_relocates_denied_connection`` (a 60-byte SYN close behind a denied segment left the blocked bit wrong). The flow context was fixed for all three.

The rules for a SYN of a live or blocked entry changed the expectations of these cases: the reconnect and the SYN after a denied segment in ``+test=tcp``, ``tcp_backtoback_candidate0``, ``tcp_denied_then_syn_backtoback``, ``tcp_syn_relocates_denied_connection``, the SYN and segment with TCP options in ``+test=udp``, and the SYN of the 127-tick timeout in ``+test=session``. The present bench was run on the RTL of commit fcbb86a, which still follows the earlier rules, with the error limit raised so that every failed frame is reported. Runs ``+test=tcp``, ``+test=session``, ``+test=sweep``, ``+test=udp`` and ``+test=random +seed=1`` fail there, and every new case fails:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Verdicts on the RTL of commit fcbb86a
   * - ``tcp_syn_live_out_of_window``
     - In both trials the SYN at 5,000,000 is kept with ``SCREENED``, and the denied request at 1,000 and its retransmission pass with ``NO_NEW_BYTES``.
   * - ``tcp_syn_repeated``
     - The repeated SYN is kept with ``SCREENED``, and the SYN after data is kept and moves the entry, so the segments after it are dropped with ``TCP_AHEAD``, in all three trials.
   * - ``tcp_syn_blocked_until_expiry``
     - Both SYNs of the blocked entry and the segment behind them are kept with ``SCREENED``.
   * - Sweep case (in ``+test=udp``)
     - Seven of the eight responses after 130 ticks pass with ``SCREENED``, and seven of the eight lower session IDs are dropped with ``SESSION_ORDER``. The response of client 0x0488 and the request of client 0x0448 give the expected verdicts.

The cases with changed expectations fail there as well, each SYN of a live or blocked entry being kept with ``SCREENED``. All twelve runs pass on the RTL of commit 3ec6673, which follows both rules. The sweep case, moved to the end of ``+test=udp``, fails there on the RTL of fcbb86a in the same way.

Release 1.1 ranks a block of a segment's entry while the segment is inside the block ahead of the segment's lookup outcome. Its cases in ``+test=tcp`` were run on release 1.0's RTL, the present RTL with release 1.1's patch taken out, with the error limit raised. ``+test=tcp`` fails there and every other run passes. The failures are all at distances 0 to 2, where the later segment's lookup comes before the verdict that blocks its entry:

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Case of ``tcp_blocked_inside``
     - Reason given
     - Reason expected
   * - AHEAD segment, short and long, also with a VLAN tag and with five TCP option words
     - ``TCP_AHEAD``
     - ``TCP_BLOCKED``
   * - AHEAD segment with a failed TCP checksum, short and long
     - ``TCP_AHEAD``
     - ``CHECKSUM``
   * - SYN of the live entry with a failed TCP checksum, short and long
     - ``TCP_BLOCKED``
     - ``CHECKSUM``

The sweep of ``+lookup_sweep`` on untagged frames with a 20-byte IPv4 header, with 0, 1, 2 and 4 to 8 idle cycles before the beat with the destination port or the beat with the flags, placed the bound at 7 cycles after the first and 3 cycles after the second, on both RTLs. The window ends in the beat after the flags in those frames, so this is *w* + 2 there and nowhere else. Where the flags share the window's beat, as with one VLAN tag, or where idle cycles come before the window's beat alone, the rule of 3 cycles after the flags differs from *w* + 2 once the window's bound decides. ``+test=tcp`` run with a copy of the model that keeps that rule fails at 20 points of ``tcp_lookup_window`` and at no other, each with a failed TCP checksum and 4 or 5 idle cycles before the window's beat. ``+test=tcp +lookup_sweep`` now also holds idle cycles before the window's beat, and passes on the present RTL. ``tcp_lookup_window`` fails on release 1.0's RTL at each of its 344 points inside the block, with ``TCP_AHEAD`` where ``TCP_BLOCKED`` or ``CHECKSUM`` is expected, and at none outside it, so release 1.0's lookup has the same bound. ``make bench-release-1.0`` counts 369 failed verdicts there, every one of a segment inside the block. Three cases of ``tcp_short_segments`` (``TCP_AHEAD``, a blocked entry and no entry) failed against the earlier model, which ranked the lookup's drop ahead of a short frame. Three faults of the sign-off configuration each undo part of the new precedence in the RTL and must fail the bench. The other three undo part of release 1.3's rule for session ID 0x0000 (``+test=session``, above).

``mbist_idle_ingress``, ``tcp_long_body``, ``lookup_starved_sweep`` and the stuck-cell trials of the unit bench were run on the RTL of commit 0af2e41 with the error limit raised, and each fails there. On the RTL of commit 18b2d75, which mends these four faults, all twelve runs and the unit bench pass. The earlier ``+test=reset_all`` fails on 18b2d75 with three errors, because two of its status scans waited for the frame that is discarded after the fill, and the run had already ended behind it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Failures on 0af2e41
   * - ``mbist_idle_ingress``
     - All three requests, ``s_axis_tready still high 1165 cycles after Update-DR, MBIST_STATUS 8000`` (3,752 cycles for the request from the fill)
   * - ``tcp_long_body``
     - 19 verdicts. The overlap of 18 bytes and every overlap of 2^32 less the body bytes to skip or more is dropped with ``BAD_MESSAGE`` (``NO_RULE`` for length 0xFFFFFFF7), and the next segment with ``TCP_BLOCKED``. The overlaps one byte shorter pass.
   * - ``lookup_starved_sweep``
     - 9 of the 11 pairs, from the one after 64 ticks on. The repeated request is kept with ``SCREENED`` and the response dropped with ``UNMATCHED_RESPONSE``.
   * - Unit bench, stuck cell
     - 20 errors. In every trial ``fail flags 020 changed to 000 while the tap's copy of done was high``, and ``MBIST_STATUS 4000`` in the eight trials with ``rst_fw_n`` 2 to 72 ns before the capture.

Mutants
-------

On release 1.1 (run r14) the mutant check catches 27 of 30 in the general draw and 19 of 20 in the control draw, and the coverage check reaches 99.9 % of the lines (1,882 of 1,884) and 99.2 % of the branches (622 of 627). On the working tree after commit cd48e49, the mutant check catches 27 of 30 in the general draw (26 are needed) and 19 of 20 in the control draw (14 are needed), and two more mutants of the control draw are proved equivalent. The bench before ``TCP_SYN_LIVE`` gave the same figures on the RTL of commit 268e122 and again at commit f72208d (CI in a fresh clone). The survivors of the earlier bench in the flow context's entry ages and occupancy are caught by ``tcp_relocation_targets`` in ``+test=tcp`` and by the directions at indices 107, 245 and 13 in ``+test=session``. Each mutant there changes one index only, which is why the cases name their indices.

On release 1.2 the mutant check catches 27 of 30 in the general draw in runs r22, r24b and r25. In the control draw it catches 18 of 20 in r22 and r24b and 19 of 20 in r25, from the same RTL, bench and netlist. The difference is one mutant, which takes the reset off ``ports_low`` in ``fw_header`` (below): the check proved it equivalent in r25, and drew another in its place, which the bench caught, but listed it as a survivor in r22 and r24b. Each of these runs ran beside another run of 7 threads; whether the proof's outcome depends on the machine's load was not found. The other survivor of the control draw is the ``early_valid`` mutant of release 1.1.

The SYN at index 245 is timed from the write of ``TICK``. The flow context ends its running tick 9 cycles after the last beat of that frame and then every 1,024 cycles, and its coarse ages step in the last cycle of every 64th of these ticks. The entry is written 8 cycles after the SYN's last beat, so the SYN ends 1 + 63 × 1,024 cycles after the ``TICK`` frame, or a multiple of 64 ticks later. Before commit 6182310 registered the tick's last count, the tick ended 8 cycles after the ``TICK`` frame. The case aimed for that delay then wrote the entry one cycle before the step, still passed, and let the mutant that holds ``age_step`` low in the write of ``aging`` survive. These delays are the RTL's and not the specification's, and no output shows whether the write meets the step, because an entry written up to 64 ticks before the step expires at the same time. A change of them is therefore found only by the mutant check. The bench fails the run as a test error if the SYN's last beat is not accepted in the planned cycle.

In the general draw on the bench of commit affab11 the mutant check caught 25 of 30. One survivor holds low the test in ``fw_session`` for an entry whose stamp has a high part one below that of the present tick count, so that an entry written shortly before the count passes a multiple of 128 and read shortly after it is taken for expired. ``expiry_across_stamp_wrap`` in ``+test=udp`` is aimed at it. The test is made three times, for the write request held for the bypass and for each half of the session table, and a mutant can cut the term in one of them only. On copies of the RTL made that way, ``+test=udp`` fails in the first half at client 0x06A4 and in the second half at clients 0x07A3 and 0x07A5, whose repeated session IDs are kept with ``SCREENED`` where ``SESSION_ORDER`` is expected. The copy with the term cut for the bypass passes ``+test=udp``. A lookup reaches the bypass only in the decision slot right after the write, two cycles later, so the count must pass the multiple of 128 between those two cycles. ``bypass_across_stamp_wrap`` in ``+test=mgmt`` places its datagram there, and on that copy the run fails with ``verdict tag 222 drop 0 SCREENED, expected tag 222 drop 1 SESSION_ORDER``. ``+test=mgmt`` passes on the other two copies. The case is not in ``+test=udp`` because the next multiple of 128 ticks there would come after 3.1 ms, past the watchdog.

The datagram of ``bypass_across_stamp_wrap`` is timed from the write of ``TICK``. The reset clears the lookup's tick count and sets ``TICK`` to 2^20 cycles, and the write comes after the fill, so it ends the running tick at once. The command reaches ``fw_mgmt`` 7 cycles after its beat *W* is accepted, ``tick_cycles`` 2 cycles later and the registered tick limit of ``fw_lookup`` one cycle after that. The count steps at the end of that cycle, reads 1 from *W* + 11 and 128 from *W* + 11 + 127 × 1,024. A message whose record ends in a frame's last beat *L* is decided in the next odd slot, in cycle *L* + 12 or *L* + 13, and a message two beats earlier two cycles before it. The datagram ends in *W* + 127 × 1,024 − 1, 12 cycles before the count reaches 128, so the two decisions lie on either side of that cycle at both parities of the slots. Both parities were tried, by moving the ``TICK`` write one cycle later, on the RTL and on the copy without the bypass term. As for the SYN at index 245, these delays are the RTL's, no output shows whether the decisions meet the step, and a change of them is found only by the mutant check. The bench fails the run as a test error if the datagram's last beat is not accepted in the planned cycle. The range across bit 15 in ``+test=session`` fails on a copy that stores ``client[15]`` inverted in ``issued``, as the older client range cases there do. The mutant of the check inverts the register's output instead, which the hold path loads back (see the table below), and all twelve runs pass on a copy made that way.

The remaining survivors change no output that the specification fixes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``fw_header``: bit 24 of ``ip_save`` inverted in the carry of ``ip_carry_next``
     - The sum of an IPv4 header is at most 30 words of 16 bits and stays below 2^21. Neither carry-save word exceeds the sum, so bit 24 of ``ip_carry`` is never set, and the inverted bit meets a zero.
   * - ``fw_icg``: clock of the gate of counter 1 of port 2 inverted
     - The counter takes the same sum at the falling edge instead of the next rising edge. Only a counter read in that cycle can see it, and the count it then adds is that of a verdict given after the first beat of the management frame, which a read may include or not.
   * - ``fw_lookup``: bit 31 of ``issued`` (``client[15]``) inverted
     - The register holds in odd cycles by loading its own output, so the inverted bit is stored inverted and reads true again in the even cycle. The policy compare whose result the decision uses and the next pipeline stage take it in that cycle, and the compare of the odd cycle is not used.
   * - ``fw_egress``: ``early_valid`` without a reset (control draw)
     - The internal reset ends two ``clk_fw`` edges after ``rst_fw_n`` is released, and at each edge during it the register loads the valid bit of the payload delay, which is reset.
   * - ``fw_header``: ``ports_low`` without a reset (control draw)
     - The register loads bit 0 of ``l4_number`` at every edge, and ``l4_number`` is reset to 0, so at the first ``clk_fw`` edge during the internal reset it takes its reset value, 0.

Gate-level simulation
---------------------

The gatesim check runs every run on the synthesized netlist and on the netlist written from the layout database, each from three random starts of the registers, memories and the bench's variables and from all ones. On the synthesized netlist of the RTL of commit 268e122 and on the placed and repaired layout of the same RTL, before clock tree synthesis, all twelve runs of the bench before ``TCP_SYN_LIVE`` pass from all four starts (24 of 24 items). The bench needed no change for the netlists. ``+test=session`` takes about 12 s of wall time on a netlist, against under 3 s on the RTL.

Coverage
--------

With the bench before ``TCP_SYN_LIVE``, on the RTL of commit 268e122 and again at commit f72208d, the twelve runs reach 99.9 % of the lines (1,843 of 1,845) and 99.3 % of the branches (604 of 608) in the coverage check. The points not reached are the fail flag of the SRAM BIST compare, the test-mode reset bypass of ``fw_rst_sync`` and the TAP's return from Exit2 to Shift, all of which are listed below.

Running
-------

``make sim`` builds the bench on the RTL of ``design.json`` with Verilator and runs every entry of its ``plusargs`` into ``build/sim``, one log each, with a line per run giving its result, time and figures. ``make sim-one TEST=tcp`` runs one test with the plusargs that ``design.json`` gives it, and ``ARGS=+trace`` adds more. The twelve runs take about 19 seconds together, of which ``+test=session`` takes about four and a half, ``+test=mbist`` and ``+test=udp`` about three and a half each, and ``+test=tcp`` and ``+test=msgrate`` about two each. ``+test=mgmt`` takes about two seconds, most of it in the 128 idle ticks of ``bypass_across_stamp_wrap``. ``+test=session`` ends at 2.96 ms of simulated time, ``+test=udp`` at 2.3 ms, ``+test=mbist`` at 2.0 ms and ``+test=mgmt`` at 1.04 ms, against the watchdog's 3 ms.

``make unit-mbist`` builds and runs the unit bench of the memory BIST in ``build/unit/mbist`` and fails unless the bench prints ``PASS``. A watchdog ends the bench after 20 ms of simulated time, of which it uses about 8. It takes about 20 seconds from a clean build, of which the run takes about 3 seconds. ``make -C tests/unit/mbist run rtl=DIR build=DIR`` runs it on other RTL.

Not tested
----------

* A scan that leaves Exit2-IR or Exit2-DR for Shift. The Verilator build of the netlist that the mutant check simulates misses the change of ``tms`` in Exit2 and takes the Update branch, although the RTL and the netlist alone both return to Shift, so the pause scans go on to Update.
* A fail bit of the memory BIST at the ports, which needs a faulty SRAM. The unit bench of the memory BIST has one.
* Scan: ``test_mode`` and ``scan_en`` stay low.
* Counters 2 to 5, among them counter 4, which counts ``TCP_SYN_LIVE`` with the other drops before lookup, since the default build has a ``STATS_PER_PORT`` of 2.
* Screened frames longer than about 4,200 bytes, apart from the packed datagrams of 62,634 bytes in the sweep case and of 65,546 bytes in ``lookup_starved_sweep``, and counters near their wrap at 2^32.
* Expiry within a tick of its window, and a change of ``TICK`` while entries are live.
* A SYN or RST with a bad TCP checksum, a SYN with payload on a live or blocked entry, a TCP frame shorter than its total length, RST with payload, IHL below 5 and TCP data offsets below 5.
* Session and pending effects of a segment that was inside the block when its direction was blocked.
* The lookup's bound with 16 bytes of VLAN tags and IPv4 options together, the longest layout in which a segment can still be inside the block.
* Register writes within 16 cycles of a frame, and management commands with a nonzero table byte or policy addresses above bit 9.
* Version fields other than 4 with EtherType 0x0800, and a request made less than three ``tck`` cycles after the release of ``rst_fw_n``, where the specification gives no window.

Sign-off scripts
----------------

``make signoff FLOW_DIR=build/NAME`` builds the layout of that folder up to ``final.gds`` and runs the sign-off on it into ``build/signoff/NAME``. It then runs power and drop again on the activity of ``+test=msgrate`` into ``build/signoff/NAME-msgrate``, and the checks below into ``build/signoff/NAME-checks``. Every check runs whatever the others gave, and the target fails at the end if any of them failed. Without ``FLOW_DIR`` the layout is built in ``build/signoff_flow``. ``make signoff-record`` runs the whole sign-off with ``--record``, which renews ``runs/signoff.csv``.

Each check is also a target of its own for the same ``FLOW_DIR``, once the sign-off runs are there. Its ``-fails`` target runs it on a broken copy and passes only when the check fails.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Check
     - Broken copy
   * - ``current-density``
     - The current of every supply wire and via in the solver's output of both runs, scaled to 1.25 times the larger of the two powers, is at most 70 % of the average DC limit of its layer in the technology LEF (per um of width for wires, per cut for vias). The solver joins each cell to its rail by one element into one of the cell's supply pin shapes; such a join is judged at the width of the grid shape it enters, since the cell's current enters the rail along the cell's own pin and spreads over all of its fingers, and the metal inside the cell is the library's. An element that runs inside one finger of a cell's pin, with neither node on a grid shape, is judged at the summed width of that pin's fingers along its direction. The worst element of each layer is printed, and the number of joins and of elements inside a cell's pin.
     - One TopMetal1 element of VDD at 1 A, and one Metal1 element of VSS that joins a cell to its rail at 10 mA
   * - ``utilization``
     - Cell area without fill and SRAM area over the core area of the routed layout, at most 60 %. The core is sized for 50 % at the floorplan (held by ``check-floorplan``), and the check allows ten points more for scan, the clock tree, repair, the port buffers and the spare islands; no document above the check sets a routed bar.
     - Every standard cell placed twice
   * - ``power-modes``
     - Power and the drop on each supply net of both runs, side by side. Each drop is scaled to the larger of the two powers and held to the sign-off's bar of 1.6 %, which is 2 % at 1.25 times the power (review case R10).
     - The msgrate power tripled, then the msgrate report removed
   * - ``signoff-scan-flush``
     - The scan flush of ``make scan-flush`` on the netlist written from ``final.odb``. Spare flops stay out of the chains, and one whose D a metal fix has taken off its tie net is named as a functional flop that no chain reaches (release 1.3: ``spare_62_flop``, ``session_given``).
     - ``signoff-scan-flush-fails`` runs the broken chains of ``make scan-flush-fails`` on that netlist
   * - ``strap-gaps``
     - For each SRAM, the narrowest gap between its signal pin edge and a Metal5 supply shape over the pins' span, within 20 um on either side. Every gap must hold a Metal5 track with the strap's spacing on one side and the least spacing on the other. A shape that covers the edge counts as a gap of 0 um.
     - A VDD strap added at release 1.1's offset, 0.69 um off the pin edge of the first SRAM
   * - ``supply-pins``
     - The TopMetal1 supply pin straps of ``final.odb`` equal those of ``signoff/frozen/release_1_1_pins.def``, strap by strap, and every port of the DEF is read.
     - The first VDD pin strap moved 1 um east
   * - ``spare-distance``
     - Every register lies within 150 um of the centre of a spare island, every island holds its full or small mix, every spare input is driven by a tie cell (the flop's clock by a clock net) and no spare output drives a net. The worst distance to a full island is printed.
     - The island whose loss leaves a register farthest away taken out
   * - ``grt-probe``
     - ``11_cts_repair.odb`` with the global-route stage's diodes at the SRAMs, routed globally with the global-route stage's adjustments and with each raised by 0.05, each without overflow, with the usage of each layer beside the SRAM columns
     - ``grt-probe-fails``: every adjustment raised by 0.35 and no congestion iterations, which must overflow
   * - ``antenna-strict``
     - The antenna rules on ``final.gds`` with the metal and gates inside the SRAMs, by a copy of the kit's antenna deck made at run time in which a driver or diode protects a gate only on the layers from the one whose metal joins it. The kit's deck counts a diffusion that only a higher metal joins on every layer, and the flow's ``check_antennas`` sees neither the SRAMs' own pin wires nor that rule. A cumulative metal ratio up to 220 against the rule's 200 may stand and is listed. A higher ratio, or an item of any other antenna rule, fails. The deck's time-out is 3 hours.
     - ``antenna-strict-fails`` (in ``make ci``): an inverter whose input climbs to a Metal5 plate of 64 um2 (ratio 268), which must fail on ``Ant.b_Metal5``, the same with a plate of 49 um2 (206), which must pass with its items listed, and the first with a diode joined on Metal1, which must pass with no item

The locked limits fix the power workload at ``+test=peak`` and its window. The msgrate run reads a copy of them made at run time, which names ``test=msgrate`` and the window between ``msgrate_from_ns`` and ``msgrate_to_ns``. Its power is therefore the mean over the packed minimum messages, without the fill and the set-up. The target fails if the copy does not name the msgrate run and its window. It runs only power and ir and is no sign-off.

The solver's current file gives nodes and currents but no widths. A wire element takes the width across its direction of the widest shape of the net (wire, via metal or cell pin) that holds both of its nodes, or else its middle. The solver moves the nodes of a via onto nearby nodes, so a via row counts toward the nearest via of its layers within 10 um, and the current of a via is shared equally by its cuts. The solver also joins the shapes of one cell pin without resistance, so part of a rail's current can pass through the narrow stub of a pin. An element that only a cell's pin shapes hold whole is judged as a join at the grid shape it enters, or, with neither node on a grid shape, at the summed width of the pin's fingers (run record r36).

A check fails when a report, file, net or figure that it reads is missing, or when it meets a line that it does not understand.

The constraints set no transition limit on clock paths (``set_max_transition -clock_path``), so the project has no clock-slew script of its own. The sign-off holds the slew at every register and macro clock pin to 150 ps at the typical corner.
