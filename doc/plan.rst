Current-FW design plan
======================

Current-FW is one flat block, ``current_fw``, on IHP SG13G2. It screens SOME/IP traffic on the merged ingress of the switch's eight 1 Gb/s ports before the shared packet buffer commits each frame, and it carries the packet buffer's 160-bit write bus across its area. It holds twelve RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs and about 31,000 standard cells. What the block does at its ports is specified in the interface specification. This plan gives the structure, the clocking and the cycle-by-cycle pipeline that meets it.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Module
     - Contents
   * - ``u_front``
     - ``fw_frontend``
     - Ingress (``fw_ingress``), header extractor (``fw_header``), flow context (``fw_flow_ctx``, four SRAMs), message parser (``fw_parser``)
   * - ``u_back``
     - ``fw_backend``
     - Lookup control (``fw_lookup``), policy table (``fw_policy``, four SRAMs), session tracker (``fw_session``, two SRAMs), pending table (``fw_pending``, two SRAMs), verdict (``fw_verdict``), statistics (``fw_stats``), management (``fw_mgmt``), egress (``fw_egress``)
   * - ``u_bus``
     - ``fw_bus``
     - Bus pass-through on ``clk_bus``
   * - ``u_tap``
     - ``fw_tap``
     - IEEE 1149.1 controller on ``tck``
   * - ``u_mbist``
     - ``fw_mbist``
     - Table fill after reset, memory BIST, traffic fence

SRAMs, clock gates, clock muxes and synchronizers are instantiated only through the wrappers ``fw_sram``, ``fw_icg`` (sg13g2_slgcp_1), ``fw_clk_mux``, ``fw_sync`` and ``fw_rst_sync``. ``fw_sram`` holds the macro (instance ``u_macro``, ``A_DLY`` tied high, ``A_CLK`` and ``A_BIST_CLK`` on one clock), the read-data register at ``A_DOUT`` and the BIST compare of that SRAM. ``STATS_PER_PORT`` is a parameter of ``current_fw`` (2 to 6). The first synthesis at 4 gave 35,346 cells without buffers (45,180 with them), about 14% over the planned 31,000, and each step of two counters per port moves the count by about 1,400 cells. The build therefore uses 2, which comes nearest, and the throughput does not depend on it.

The RTL is frozen at commit 3ec6673, and the floorplan's die and core are fixed from its synthesized netlist. A later RTL change needs a reason from a timing or sign-off report, a review case or a failing test, named in its commit. Since the freeze, the connection context registers the last count of its tick, because run r6's report after global route had 361 endpoints of its age and expiry flags short by more than 0.5 ns on a path from the ``TICK`` register through the tick's subtract and compare to the 512 flags.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk_fw``
     - 7.5 ns
     - 0.25 ns, 0.05 ns
     - Firewall, SRAMs, memory BIST
   * - ``clk_bus``
     - 8.0 ns
     - 0.25 ns, 0.05 ns
     - Bus pass-through
   * - ``tck``
     - 40 ns
     - 1.0 ns, 0.05 ns
     - TAP, and every scan register in test mode

The clocks are mutually asynchronous. ``clk_fw`` and ``clk_bus`` each pass a ``fw_clk_mux`` whose other input is ``tck``, selected by ``test_mode``. The only clock-domain crossings are between the TAP and the BIST controller: a request level from ``tck`` to ``clk_fw`` and an acknowledge and status from ``clk_fw`` to ``tck``, each through a ``fw_sync``. The status bits are stable whenever the synchronized ``done`` is seen, so they cross as qualified data.

``rst_fw_n`` and ``rst_bus_n`` are released through ``fw_rst_sync`` in their own domains, which ``test_mode`` bypasses so that scan controls every reset pin. ``trst_n`` resets the TAP directly, because a compliant TAP must respond from the first rising edge of ``tck`` after the release.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mode
     - Case analysis
     - Clocks timed
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, SRAM ``A_BIST_EN`` = 0
     - ``clk_fw``, ``clk_bus``, ``tck``
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0, SRAM ``A_BIST_EN`` = 1
     - ``clk_fw``, ``clk_bus``, ``tck``
   * - shift
     - ``test_mode`` = 1, ``scan_en`` free (shift and capture)
     - ``tck`` through the test clock muxes

Pipeline
--------

Times are in ``clk_fw`` cycles. A beat is accepted at the pins in cycle *t*, and a frame's last beat in cycle *L*.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - *t* + 1
     - The beat is in the ingress register. The header extractor reads it there.
   * - *t* + 2
     - When *t* held the last byte of the 5-tuple, the flow signature and first candidate index are registered.
   * - *t* + 2 to *t* + 5
     - Four candidate reads of the flow context, one a cycle.
   * - *t* + 7
     - The beat leaves the payload delay (six registers) and enters the parser and the management unit.
   * - *t* + 8
     - Candidate data registered and the segment's entry selected. The held context is ready for the parser.
   * - *t* + 9
     - A message whose header ended in the beat of cycle *t* leaves the parser as a record. For *t* = *L*, the frame's end record leaves in the same cycle.
   * - *t* + 10
     - The beat leaves at ``m_axis``, with any management reply written into it.
   * - *L* + 15
     - Verdict at the port.

The payload of a minimum TCP segment (54 header bytes) starts in beat 6, two beats after the 5-tuple completes in beat 4. The last candidate's data is registered at *t* + 8 of the 5-tuple's beat, and the parser needs the selected context at the payload's *t* + 7, that is at the 5-tuple's *t* + 9. The cycle between them, which the first estimate left spare, is taken by the TCP sequence rules, which need the selected entry and the segment's flags together. Larger headers leave more time.

Verdict latency
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Stage
     - Cycles
     - Ends in cycle
   * - Input register
     - 1
     - *L* + 1
   * - Payload delay
     - 6
     - *L* + 7
   * - Parser
     - 2
     - *L* + 9
   * - Wait for an even slot
     - 0 or 1
     - *L* + 10 at most
   * - Lookup pipeline (entry slot *M* to the verdict at *M* + 5)
     - 5
     - *L* + 15 at most

The total is 15 of the 16 cycles allowed. The verdict stage holds a frame's result until *L* + 15, so that every verdict has exactly this latency.

Lookup pipeline
~~~~~~~~~~~~~~~

Message records enter the lookup pipeline on even cycles only, from a free-running parity bit. A record that the parser completes on an odd cycle waits one clock in a holding register. Records leave the parser at least two cycles apart, so one register is enough. For an operation that enters in cycle *M*:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Policy
     - Session and pending
   * - *M*
     - Index registered, address at the SRAMs, read at the edge that ends *M*
     - 
   * - *M* + 1
     - SRAM output settles (5.15 ns at the slow corner), registered at ``A_DOUT``
     - Index registered, address at the SRAMs, read at the edge that ends *M* + 1
   * - *M* + 2
     - Way compare and client range, result registered
     - SRAM output settles, registered at ``A_DOUT``
   * - *M* + 3
     - 
     - Bypass, way compare, expiry, session order, insert, match or refuse decision with the registered policy result. Write request and message result registered.
   * - *M* + 4
     - 
     - Write from the write-request registers at the edge that ends *M* + 4. The message result joins the frame's result.
   * - *M* + 5
     - 
     - Verdict at the port, for the frame's last message

The session and pending SRAMs are read at odd edges and written at even ones. A record's read comes one edge before the write of the record ahead of it, so in its decision cycle the record compares its index with the write-request register, which still holds the previous operation's request because decisions happen only in odd cycles, and takes that request's data on a match. The decision, from the read-data registers to the write-request registers, fits one clock.

A REQUEST or REQUEST_NO_RETURN with session ID 0x0000 under an allow rule is refused with ``SESSION_ORDER`` whatever the order test gives, and it raises no write request (interface specification, Session order). The zero test reads the session ID of the issued operation, and its result, ``session_given``, is registered with the deciding register at the same edge, so that it always belongs to the deciding operation. The test thus has a cycle of its own, and the decision reads one register for it at its last gate, where it is ORed with the order result. Only the order result, which comes from the read-data registers and the bypass, therefore arrives late at that gate.

An even slot that no record uses takes a sweep operation, which reads the next session entry and pending set and writes them back with expired entries cleared. The sweep goes through the same decision stage, so the bypass covers it.

Records can take almost every even slot for a long time, so the sweep may not reach an entry before its stamp wraps, and expiry is decided without it. A session entry has a 16-bit stamp in the SRAM word's spare bits. The sweep gets at least two slots in every frame, since the frame's headers carry no message, so it visits every slot within about 2,100 ticks at any load, far inside the stamp's 65,536.

A pending entry has no spare bit. Its valid bit is dropped, since no request with session ID 0x0000 enters the table and that value marks an empty way, and its stamp has 8 bits. A decision that inserts, clears or sweeps is a visit of its set: it also clears the other way when that has expired, so that the set keeps no expired entry. The lookup keeps two flags for each of the 256 sets, visited in the current and in the previous epoch of 64 ticks, 512 flops in all. Every entry of a set visited since the previous epoch began is younger than 194 ticks, counting the cycle by which the epoch end and the visit flags follow the tick, and its stamp gives its age. A set not visited since then holds no entry younger than 65 ticks, so all of it has expired. An operation reads its set's flags as it enters and carries the result as a stale flag to the decision, where it is ORed into the expiry test of the bypass entry and of every way. The visit of the decision just ahead of it, which comes later, is added when the operation moves to its decision.

A policy write from the management unit goes to the policy SRAM in the cycle *t* + 9 of its command beat, in any cycle, without waiting for a slot. Management commands arrive one a beat, twice the even-slot rate, so a queue for slots would have no bound. The write is still ordered with messages exactly, because the beats of a management frame carry no message header: records of earlier frames have read the policy SRAMs by *t* + 7 of the command beat, and a record of a later frame reads them at *t* + 16 at the earliest. An assertion in the policy table fires if a read and a write ever meet.

Flow context
~~~~~~~~~~~~

A connection entry is 256 bits wide and spread over the four SRAMs at one address. Reading a candidate reads all four. The occupancy of the 256 entries is also held in a flop vector, which the relocation search reads in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - Entry in use
   * - ``blocked``
     - 1
     - Set after a frame of this direction is dropped for a denied message
   * - ``signature``
     - 56
     - ``{crc24, crc32}`` of the 5-tuple
   * - ``expected``
     - 32
     - Next expected sequence number
   * - ``remaining``
     - 32
     - Body bytes still to skip
   * - ``held_count``
     - 4
     - Header bytes already received (0 to 15)
   * - ``held``
     - 120
     - Those header bytes
   * - ``stamp``
     - 7
     - Tick of the last write

A segment's context is written from a write-request register once the parser has finished the segment, in a cycle that is not a candidate read. A relocation is two writes, the occupant to its new index and then the new entry. Two hazards are covered:

* A read that comes after a write request was registered compares the candidate index with that register and takes its entry on a match.
* A segment whose candidates were read before the previous segment's write keeps its selected entry and its candidates' signatures in registers until its parser starts. Every write issued while they are held and whose index matches one of them replaces the held copy.

The parser's write never writes the blocked bit, which is masked with ``A_BM``. It is cleared only by the whole-entry write of a SYN that opens an entry, at an index that is empty, expired or freed by a relocation. A SYN of a live entry writes nothing. When the verdict stage drops a tracked frame for a denied or bad message, it sends the frame's flow index to the flow context, which writes the blocked bit alone with a masked write. A frame of that direction between its sequence rules and its end record is marked blocked in the front end, whatever outcome its lookup gave, and the parser gives it ``TCP_BLOCKED``, or ``CHECKSUM`` when its TCP checksum failed. A frame between its end record and its verdict is marked blocked by the verdict stage. No TCP frame can be there, since a segment has at least seven beats and its end record comes ten cycles after its last beat, later than the verdict of the frame before it. A relocation may move an entry that still has a frame inside the block. The flow context then redirects a blocked-bit request for that frame's old index to the entry's new one, so the back end never sees the move.

Lookup and block
~~~~~~~~~~~~~~~~

A segment's lookup reads the blocked bits of its candidates in the cycle of its sequence rules. Cycles are counted from the accept of two beats of the segment, the beat that holds the last byte of its TCP destination port (*t*) and the beat that holds the last byte of its TCP window (*w*). The header extractor takes the TCP header in 32-bit words, so the flags are taken together with the data offset and the window, in beat *w*. In an untagged frame with a 20-byte IPv4 header that is the beat after the one with the flags.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cycle
     - Event
   * - *t* + 2
     - Flow signature registered. Candidate *k* (0 to 3) is read at the edge that ends *t* + 2 + *k*.
   * - *t* + 4 to *t* + 7
     - Candidate *k* is in the read-data register at ``A_DOUT`` in *t* + 4 + *k*. Its match and blocked bit are registered at the end of that cycle.
   * - *w* + 2
     - Segment descriptor (sequence number, length, flags) registered
   * - *w* + 3
     - The flow context has registered the descriptor's arrival and the segment's end. This is the earliest cycle of the sequence rules.
   * - *S* = max(*t* + 8, *w* + 3)
     - Sequence rules, from the candidates' registers and the descriptor

The verdict stage registers the blocked-bit request together with the verdict, so the request is present in the cycle *V* in which the verdict is at the port. In that cycle the flow context sets the registered blocked bit of every candidate of a waiting lookup whose index matches, whether its read data has arrived or not. A candidate read after *V* takes the bit through the write-request register or from the SRAM. The sequence rules therefore see the block when *V* is at most *S* − 1, that is when the verdict is given no later than *t* + 7 or *w* + 2, whichever is later. Without idle cycles in the frame *w* is at most *t* + 2, so the first bound decides. A verdict in cycle *S* or later finds the segment inside the block. The tcp run of the bench finds the boundary at these cycles on both sides, over zero to two VLAN tags, IPv4 options and idle cycles before each of the beats (cases ``tcp_lookup_holds`` and ``tcp_lookup_window``). Release 1.1's specification gave the second bound as 3 cycles after the beat with the flags, which holds only where the flags and the end of the window fall in consecutive beats.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - SRAM
     - Instance
     - Contents
   * - 0 to 3
     - ``u_front/u_flow_ctx/u_sram_0`` to ``u_sram_3``
     - 64 bits each of the 256-bit connection entry
   * - 4 to 7
     - ``u_back/u_policy/u_way_0`` to ``u_way_3``
     - One policy way each
   * - 8 to 9
     - ``u_back/u_session/u_half_0``, ``u_half_1``
     - Client slots 0 to 255 and 256 to 511
   * - 10 to 11
     - ``u_back/u_pending/u_way_0``, ``u_way_1``
     - One pending way each

Clock to ``A_DOUT`` is 5.15 ns of the 7.5 ns period at the slow corner, so the read data is registered by flops placed at the ``A_DOUT`` pins, and logic works from those registers in the next cycle. The data inputs need about 1.05 ns of hold at the slow corner and 0.41 ns at the fast corner, so the SRAM clock pins take an earlier branch of the clock tree than the flops that feed them (about 0.8 ns at the slow corner), and the read path gains the same time.

Fill and memory BIST
~~~~~~~~~~~~~~~~~~~~

The BIST controller drives the BIST ports of all SRAMs over one shared bus, with one memory enable per SRAM. Each ``fw_sram`` compares its own registered read data with the expected word and keeps a sticky fail flag. The expected word is a pair of bits repeated across the word. The controller sends it one cycle after the read, and each ``fw_sram`` registers it beside its macro with its own read, so that no compare path crosses the die within one clock. A BIST read issued at edge *n* is captured in the read-data register at *n* + 2 and sets the fail flag at *n* + 3, as before the expected word was registered locally. After every release of ``rst_fw_n`` the controller writes zero to every word, one SRAM at a time (12 x 256 = 3,072 writes), so that the fill draws no more current than traffic. Then it raises the ready signal that lets the ingress accept beats.

A start request from the TAP reaches the controller as a level through a ``fw_sync``. The controller takes it only when it is not busy, acknowledges it, and clears it at every reset of either side, so that a reset never starts a run. It then asks the ingress to stop at the next frame boundary, at once when no frame is open, also while the ingress discards after ready rises, waits 64 cycles for the pipelines to drain, stops the sweep and management writes, and keeps ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on each side of every ``A_BIST_EN`` change, as the SRAM datasheet requires. Each SRAM in turn gets March C- over the solid and the checkerboard background. The zero fill follows, and the ingress starts again. The fail flags are loaded as ``done`` rises at the end of a run and have no reset, so that ``rst_fw_n`` cannot change them while the TAP's copy of ``done`` is still high.

Test
----

Full scan with eight chains is inserted by the flow and shifted by ``tck`` through the clock muxes. Clock gates are ``fw_icg`` with ``scan_en`` on the test enable. No chain crosses from one clock tree to another without a lockup latch, no chain ends on a synchronizer's first stage, and the TAP's own flops are not scanned. Scan ports are in the RTL, with ``scan_out`` tied low until the flow stitches the chains.
