Current-FW interface specification
==================================

Current-FW screens the SOME/IP messages in the merged ingress stream of a zonal Ethernet switch. Every frame passes through the block unchanged and with a fixed latency, and for every frame the block gives one verdict that tells the packet buffer whether to keep it. This document defines everything that can be seen at the ports and in the registers. The pipeline that implements it is described in the design plan.

Byte order
----------

The first byte of a beat on the wire is ``tdata[7:0]`` and the eighth is ``tdata[63:56]``. Byte *n* of a frame is byte ``n mod 8`` of beat ``n / 8``. Multi-byte fields in frames, in SOME/IP headers and in management commands are big-endian, as on the wire. ``tkeep`` is contiguous from bit 0, and is all ones on every beat but the last.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_fw``
     - in
     - 
     - Firewall clock, 133 MHz (7.5 ns)
   * - ``rst_fw_n``
     - in
     - async
     - Firewall reset, active low
   * - ``s_axis_tdata[63:0]``, ``s_axis_tkeep[7:0]``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - clk_fw
     - Ingress stream from the MAC aggregator
   * - ``s_axis_tuser[13:0]``
     - in
     - clk_fw
     - ``{tag[9:0], port[3:0]}``, held for the whole frame
   * - ``s_axis_tready``
     - out
     - clk_fw
     - High whenever the block accepts beats
   * - ``m_axis_tdata[63:0]``, ``m_axis_tkeep[7:0]``, ``m_axis_tlast``, ``m_axis_tuser[13:0]``, ``m_axis_tvalid``
     - out
     - clk_fw
     - Egress stream to the packet buffer, which accepts every beat (no ``tready``)
   * - ``verdict_valid``
     - out
     - clk_fw
     - One cycle per frame
   * - ``verdict_data[15:0]``
     - out
     - clk_fw
     - ``{tag[9:0], drop, reason[4:0]}``
   * - ``clk_bus``
     - in
     - 
     - Packet buffer write bus clock, 125 MHz (8.0 ns)
   * - ``rst_bus_n``
     - in
     - async
     - Bus reset, active low
   * - ``bus_in[159:0]``
     - in
     - clk_bus
     - Write bus from the west
   * - ``bus_out[159:0]``
     - out
     - clk_bus
     - ``bus_in`` two ``clk_bus`` cycles later, to the east
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - tck
     - IEEE 1149.1 test access port, 25 MHz; ``trst_n`` is asynchronous
   * - ``tdo``, ``tdo_en``
     - out
     - tck
     - Test data out and its enable, both changing on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - static
     - Scan test: clocks from ``tck``, reset synchronizers bypassed
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - tck
     - Scan shift enable and chain inputs
   * - ``scan_out[7:0]``
     - out
     - tck
     - Chain outputs

``test_mode`` and ``scan_en`` are low in functional operation. Ports 0 to 7 of ``tuser`` are the automotive ports and port 8 is the switch CPU. Frames from ports 8 to 15, other than management frames from port 8, are screened like those of ports 0 to 7 but are not counted.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Each reset is asserted asynchronously and released through a synchronizer in its own domain, except ``trst_n``, which acts on the TAP directly. Each reset alone has the effect below and no other. A reset must be asserted for at least its minimum length while its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_fw_n``
     - 4 ``clk_fw`` cycles
     - While asserted, ``s_axis_tready``, ``m_axis_tvalid`` and ``verdict_valid`` are low. Registers return to their reset values, counters clear, a memory BIST run stops and its status clears, and a BIST start request not yet taken is dropped. SRAM contents are kept during the reset. After the release the block writes zero to every SRAM word, one SRAM at a time (3,072 cycles), and then raises ``s_axis_tready``, 3,080 cycles after a release that falls between ``clk_fw`` edges. Frames that were inside the block lose their remaining beats and get no verdict.
   * - ``rst_bus_n``
     - 4 ``clk_bus`` cycles
     - Both bus register stages clear, so ``bus_out`` is zero while the reset is asserted and until the fourth rising edge of ``clk_bus`` after the release. The release synchronizer takes two of those edges.
   * - ``trst_n``
     - 1 ``tck`` cycle
     - The TAP goes to Test-Logic-Reset with IDCODE selected, ``tdo_en`` falls at once, and a BIST start request not yet taken by the controller is dropped. A run in progress continues. ``tms`` must be high while ``trst_n`` rises.

When ``s_axis_tready`` rises after a reset or a BIST run, the block discards the beats it accepts up to and including the first beat with ``tlast``, because the aggregator may be holding a beat from the middle of a frame. Discarded beats do not appear at the egress and get no verdict. The first frame after ``s_axis_tready`` rises is therefore always discarded, and the aggregator should send an idle or short frame first.

Stream and verdict
------------------

``s_axis_tready`` is high except during a reset, the table fill after it, and a memory BIST run. While it is high the block accepts one beat every clock with no further condition. Each beat accepted in cycle *t* leaves on the egress in cycle *t* + 10 with the same ``tdata``, ``tkeep``, ``tlast`` and ``tuser``, so gaps in the stream are kept. Management frames are the only frames that change on the way (see Management). The packet buffer keeps or discards each frame by its verdict.

Every frame accepted in full gets exactly one verdict. The verdict of a frame whose last beat is accepted in cycle *L* is given in cycle *L* + 15, so verdicts leave in frame order. The tag is the frame's ``tuser`` tag. ``drop`` is 1 when the frame must be discarded, and ``reason`` gives the cause (see Reasons).

Frame classification
--------------------

The block reads each frame's headers at whatever byte offset they fall:

* Ethernet destination and source, then up to two VLAN tags (TPID 0x8100 or 0x88A8), then the EtherType.
* IPv4 (EtherType 0x0800): version 4, IHL of 5 or more (options are skipped), total length, identification, flags, fragment offset, protocol, header checksum, source and destination addresses.
* TCP (protocol 6): ports, sequence number, data offset (options are skipped), flags, checksum. UDP (protocol 17): ports and length.

A frame is screened when it is IPv4 (version 4, IHL of 5 or more) with TCP or UDP and its source or destination port lies within ``PORT_RANGE`` (inclusive). A frame that ends before the last byte of its destination port is not screened. Screened frames are checked in the order of this table, and the first failing check drops the frame before any of its messages is looked up.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Reason when it fails
   * - Total length at least the IP and TCP or UDP headers, TCP data offset at least 5, frame long enough for the total length
     - ``BAD_HEADER``
   * - IPv4 header checksum
     - ``CHECKSUM``
   * - More-fragments flag clear and fragment offset zero
     - ``IP_FRAGMENT``
   * - TCP rules (see TCP)
     - ``TCP_BLOCKED``, ``TCP_SYN_LIVE``, ``TCP_UNKNOWN``, ``TCP_AHEAD``, ``TCP_TABLE_FULL``, ``BAD_HEADER``

The payload length is the IPv4 total length less the IP and TCP or UDP headers. Bytes after the IPv4 total length (Ethernet padding, such as the padding of a 54-byte pure ACK to 60 bytes) are never payload. The TCP checksum is verified on every screened TCP frame over the pseudo-header, the TCP header and the payload. A failed TCP checksum is found only at the frame's end, after its messages have been looked up. The frame is then dropped with ``CHECKSUM``. It opens, frees and changes no connection entry, and the effects of its allowed messages on the session and pending tables stand. A frame shorter than its IPv4 total length is likewise found only at its end. It is dropped with ``BAD_HEADER``, and the effects of its allowed messages stand. Its connection context is not changed and its entry is not blocked. Which messages near the end of such a frame are looked up, or reported bad, is free. The UDP checksum is not verified.

An untagged frame with EtherType 0x88B5 is a management frame (see Management). Every other frame (IPv6, ARP, tagged 0x88B5, TCP and UDP outside ``PORT_RANGE``) is kept unscreened with reason ``NOT_SCREENED``.

SOME/IP messages
----------------

The payload of a screened frame is a sequence of SOME/IP messages, each with a 16-byte header followed by a body.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bytes
     - Field
     - Use
   * - 0 to 1
     - Service ID
     - Policy key
   * - 2 to 3
     - Method ID
     - Policy key
   * - 4 to 7
     - Length
     - Bytes after this field: 8 plus the body
   * - 8 to 9
     - Client ID
     - Client range, session table, pending key
   * - 10 to 11
     - Session ID
     - Session order, pending key
   * - 12
     - Protocol version
     - Must be 1
   * - 13
     - Interface version
     - Not checked
   * - 14
     - Message type
     - See below
   * - 15
     - Return code
     - Not checked

The message types are REQUEST (0x00), REQUEST_NO_RETURN (0x01), NOTIFICATION (0x02), RESPONSE (0x80) and ERROR (0x81). A message with a length below 8, a protocol version other than 1 or any other message type is a bad message. It is denied with ``BAD_MESSAGE`` without a lookup, and the rest of the payload is not parsed.

In UDP, the messages must fill the payload exactly. A header or body that runs past the payload's end is a bad message. Bytes after a bad message are not parsed. When the payload ends with 1 to 15 bytes after the last whole message, in the beat that holds the end of that message's header or in the next beat, the last whole message itself is reported as the bad message, since two records cannot leave the parser one cycle apart.

In TCP, the payload is a byte stream, and a message header or body can continue in the next segment. The connection context holds the part of a header already received (up to 15 bytes) and the number of body bytes still to skip.

Lookup
------

Each message is looked up in the policy table. A message is denied with the first reason that applies, in this order:

#. Bad message: ``BAD_MESSAGE``.
#. No valid rule for (service, method): ``NO_RULE`` when ``CONTROL.default_action`` is 0 or 3, otherwise the message is allowed with no further check.
#. The rule's action is deny (0 or 3): ``RULE_DENY``.
#. Client ID below the rule's ``client_low`` or above its ``client_high``: ``CLIENT_RANGE``.
#. Action allow-untracked (2): allowed with no further check.
#. Action allow (1), REQUEST or REQUEST_NO_RETURN whose session ID is 0x0000 or does not advance: ``SESSION_ORDER``.
#. Action allow, REQUEST that finds both ways of its pending set live with other keys: ``PENDING_FULL``.
#. Action allow, RESPONSE or ERROR that finds no live pending entry with its key: ``UNMATCHED_RESPONSE``.
#. Otherwise the message is allowed.

Only messages under an allow (1) rule read or write the session and pending tables, and only an allowed message changes a table. An allowed REQUEST or REQUEST_NO_RETURN under an allow rule writes its session ID to its client's session entry. An allowed REQUEST also enters its key in the pending table, or refreshes a live entry with the same key. REQUEST_NO_RETURN makes no pending entry, since no response will clear it. An allowed RESPONSE or ERROR clears the pending entry that it matched. NOTIFICATION only takes the policy and client range checks.

Policy table
~~~~~~~~~~~~

The policy table has four ways of 256 sets. A rule for (service, method) lives in set ``service[7:0] XOR method[7:0]``, in any way. The lowest way whose valid rule matches the service and ``method[15:8]`` is used. Rules are written whole by management commands, as 64-bit words:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``valid``
     - Rule in use
   * - 62:47
     - ``service``
     - Service ID
   * - 46:39
     - ``method_high``
     - ``method[15:8]``
   * - 38:37
     - ``action``
     - 0 deny, 1 allow, 2 allow untracked, 3 deny
   * - 36:21
     - ``client_low``
     - Lowest allowed client ID
   * - 20:5
     - ``client_high``
     - Highest allowed client ID
   * - 4:0
     - 
     - Written as zero

Session order
~~~~~~~~~~~~~

The session table holds one entry for each of 512 client slots, at ``client[8:0]``, tagged with ``client[15:9]``. A request's session ID advances when ``(new - old) mod 65536`` lies between 1 and 32767. The session ID 0xFFFF is followed by 0x0001, which the rule accepts. An empty slot or an expired entry accepts any session ID other than 0x0000, and the allowed request then takes the slot. A live entry of another client (a different tag) keeps the slot until it expires, and a request of the second client is denied with ``SESSION_ORDER`` until then. Taking the slot over would let the first client's old session IDs be replayed. Responses, errors and notifications are not checked.

SOME/IP sets the session ID to 0x0000 in a request sent without session handling, and the order of such requests cannot be checked. Under an allow rule a REQUEST or REQUEST_NO_RETURN with session ID 0x0000 is therefore denied with ``SESSION_ORDER`` whatever its slot holds, be it empty, expired or a live entry of its own client or of another. It writes no session entry and enters no pending key. Taken as a number, 0x0000 would advance on every entry from 32769 to 65535. For example, a request with 0x0000 on an entry at 40000 advances by 25,536 and would be written, after which a replay of 20000, which the entry at 40000 refuses since ``(20000 - 40000) mod 65536`` is 45,536, would be accepted. One such request would reopen 25,536 old session IDs. Releases up to 1.2 took 0x0000 as any other value. Allow-untracked rules and the default allow do not look at the session ID. A RESPONSE or ERROR with session ID 0x0000 is matched in the pending table like any other, and since no request with 0x0000 can enter a pending key, it is denied with ``UNMATCHED_RESPONSE`` under an allow rule.

Pending table
~~~~~~~~~~~~~

The pending table has two ways of 256 sets. The key of a request or response is (service, method, client, session), and its set is ``client[7:0] XOR session[7:0]``. A live entry is one that is valid and not expired. An expired way counts as empty at every decision. In idle slots the block sweeps the tables and clears expired entries, which changes no verdict.

The sweep takes every even slot that no record uses. It visits the 512 session slots in index order, one a sweep, and each pending set at the sweep of session slot ``set`` and again at that of ``set + 256``. Whether an entry is live depends on its age alone, at any load and whatever the sweep has reached.

Expiry
~~~~~~

Session, pending and connection entries carry the time of their last write in units of ``TICK`` cycles. An entry expires when its age reaches the matching timeout in ``TIMEOUT``, that is between ``timeout - 1`` and ``timeout`` tick periods after its last write. Tests of expiry must keep at least one tick period clear of that window. After a timeout in ``TIMEOUT`` is raised, an entry that had expired may be live again.

TCP
---

Each direction of a TCP connection has its own connection entry, keyed by its 5-tuple. The block holds 256 entries. An entry holds the next expected sequence number, the received part of a split message header, the number of body bytes still to skip, a blocked bit and the time of its last write.

Connection entries
~~~~~~~~~~~~~~~~~~

A direction's entry can stand at four candidate indices. They are the four bytes of ``crc32`` (index 0 is ``crc32[7:0]``), computed over the 96-bit key ``{source address, destination address, source port, destination port}``, most significant bit first, with the polynomial 0x04C11DB7, an initial value of all ones and no final inversion. The entry stores a 56-bit signature ``{crc24, crc32}``, where ``crc24`` uses the polynomial 0x864CFB with an initial value of all ones over the same bits. A segment belongs to the entry at one of its candidates whose signature matches and which is not expired.

A SYN whose direction has no entry takes the first candidate, in index order, that is empty or expired. When all four are in use, the block moves the occupant of the first candidate that has a way out (one of the occupant's own four candidates is empty, not counting expiry) to that empty index, trying the occupant's candidates in the order 0 to 3, and gives the freed index to the SYN. A moved entry keeps its time stamp. When no occupant can move, the SYN is dropped with ``TCP_TABLE_FULL``. Of 256 directions with random 5-tuples opened into an empty table, at least 224 are admitted.

Sequence rules
~~~~~~~~~~~~~~

A segment covers the sequence numbers from its sequence number ``seq`` to ``end = seq + payload length + FIN``, where FIN counts 1 when the flag is set. ``expected`` is the entry's next expected sequence number, and comparisons are modulo 2^32.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Segment
     - Outcome
   * - SYN with no entry
     - Opens the entry with ``expected = seq + 1``, no held bytes and the blocked bit clear. Kept with ``SCREENED``.
   * - SYN of a live entry that is not blocked
     - Never replaces the entry, which stays unchanged. With ``seq + 1 = expected`` (a repeated SYN) kept unparsed with ``NO_NEW_BYTES``; with any other ``seq`` dropped with ``TCP_SYN_LIVE``.
   * - Any other segment with no entry
     - Dropped with ``TCP_UNKNOWN``
   * - Any segment of a blocked entry, a SYN too
     - Dropped with ``TCP_BLOCKED``
   * - RST with ``seq = expected``
     - Frees the entry. The payload is not parsed. Kept with ``SCREENED``.
   * - ``seq`` after ``expected``
     - Dropped with ``TCP_AHEAD``
   * - ``end`` at or before ``expected`` (retransmission, keepalive, pure ACK)
     - Kept unparsed with ``NO_NEW_BYTES``. No table changes.
   * - ``seq`` at or before ``expected`` and ``end`` after it
     - The bytes before ``expected`` are skipped as already screened and the rest is parsed. Unless the frame is dropped before its end (TCP checksum), ``expected`` becomes ``end``. An accepted FIN keeps the entry, which then ages out. Kept with ``SCREENED`` unless a message is denied.

The outcomes are checked in the table's order, except that a blocked entry is tested first, before the SYN and the sequence number. A SYN is not parsed. A SYN with payload is dropped with ``BAD_HEADER`` and changes no entry, unless its entry is blocked. A frame that is dropped for a denied message or a bad message has already advanced its entry, and its entry is blocked at the frame's verdict. Every later segment of that direction, a SYN too, is dropped with ``TCP_BLOCKED`` until the entry expires, including segments that were already inside the block when the blocked bit was set. A dropped segment therefore stays dropped when it is retransmitted. A segment dropped before its lookup never changes its entry.

Blocked segments
~~~~~~~~~~~~~~~~

A later segment of a blocked direction either finds its entry blocked at its lookup, or has already been looked up when the blocked bit is set and is then inside the block. Its lookup sees the block when the verdict that sets the bit is given no later than 7 cycles after the beat that holds the last byte of its TCP destination port is accepted, or no later than 2 cycles after the beat that holds the last byte of its TCP window, whichever is later. This bound follows from the pipeline in the design plan, section "Lookup and block". In an untagged frame with a 20-byte IPv4 header the window ends one beat after the flags, so the second bound is 3 cycles after the beat with the flags. Without idle cycles inside the frame the first bound decides. Both cases drop the segment with ``TCP_BLOCKED``, whatever its lookup gave, and a segment inside the block changes no entry. They differ only where the TCP checksum fails:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lookup outcome of the later segment
     - Blocked before its lookup
     - Blocked while it is inside
   * - ``TCP_AHEAD``
     - ``TCP_BLOCKED``
     - ``TCP_BLOCKED``
   * - SYN of the live entry: ``TCP_SYN_LIVE``, a repeated SYN (``NO_NEW_BYTES``), a SYN with payload (``BAD_HEADER``)
     - ``TCP_BLOCKED``
     - ``TCP_BLOCKED``
   * - ``NO_NEW_BYTES`` (retransmission, keepalive, pure ACK)
     - ``TCP_BLOCKED``
     - ``TCP_BLOCKED``
   * - Parsed, ``SCREENED`` or a denied message
     - ``TCP_BLOCKED``, not parsed
     - ``TCP_BLOCKED``, and ``expected`` is not advanced. The effects of its allowed messages on the session and pending tables stand.
   * - RST with ``seq = expected``
     - ``TCP_BLOCKED``
     - ``TCP_BLOCKED``, and the entry is not freed
   * - Any of these with a failed TCP checksum
     - ``TCP_BLOCKED``
     - ``CHECKSUM``

A blocked entry found at the lookup ranks ahead of the TCP checksum, as every drop at the lookup does, because the lookup decides before the checksum is known. A segment that finds no entry of its own (``TCP_UNKNOWN``, ``TCP_TABLE_FULL``, or a SYN that opens an entry) cannot meet the block. The later segment's verdict always comes after the verdict that blocks its entry, since verdicts leave in frame order, so no later segment is kept. Its last beat can be accepted before or after that verdict, which changes nothing.

A SYN never moves a live entry's ``expected``. Were it to, a later segment that starts below the SYN's sequence number would count as a retransmission and pass unparsed: with ``expected`` at 1,000, a SYN with sequence number 5,000,000 followed by a denied 16-byte message at 1,000 would let that message through. The SYN is therefore dropped with ``TCP_SYN_LIVE``, and the message at 1,000 is parsed and denied. A direction that restarts on the same 5-tuple must wait for its entry to expire or free it with an RST at ``seq = expected``.

Reasons
-------

.. list-table::
   :header-rows: 1
   :widths: 8 26 8 58

   * - Code
     - Name
     - Drop
     - Meaning
   * - 0
     - ``NOT_SCREENED``
     - 0
     - Not SOME/IP traffic
   * - 1
     - ``SCREENED``
     - 0
     - Screened, every message allowed (a frame with no message too)
   * - 2
     - ``NO_NEW_BYTES``
     - 0
     - TCP segment with no byte after ``expected``, passed unparsed
   * - 3
     - ``MANAGEMENT``
     - 0
     - Management frame from port 8, executed
   * - 8
     - ``RULE_DENY``
     - 1
     - A rule denies the message
   * - 9
     - ``NO_RULE``
     - 1
     - No rule, and the default action denies
   * - 10
     - ``CLIENT_RANGE``
     - 1
     - Client ID outside the rule's range
   * - 11
     - ``SESSION_ORDER``
     - 1
     - Request session ID is 0x0000 or does not advance
   * - 12
     - ``PENDING_FULL``
     - 1
     - Both pending ways live
   * - 13
     - ``UNMATCHED_RESPONSE``
     - 1
     - Response or error with no pending request
   * - 14
     - ``BAD_MESSAGE``
     - 1
     - Malformed or truncated message
   * - 16
     - ``TCP_AHEAD``
     - 1
     - Segment starts after the expected sequence number
   * - 17
     - ``TCP_BLOCKED``
     - 1
     - Connection blocked after a denied message
   * - 18
     - ``TCP_UNKNOWN``
     - 1
     - Non-SYN segment with no connection entry
   * - 19
     - ``TCP_TABLE_FULL``
     - 1
     - SYN found no free entry
   * - 20
     - ``IP_FRAGMENT``
     - 1
     - IPv4 fragment of a screened protocol
   * - 21
     - ``CHECKSUM``
     - 1
     - IPv4 header or TCP checksum wrong
   * - 22
     - ``MANAGEMENT_PORT``
     - 1
     - Management frame from a port other than 8, not executed
   * - 23
     - ``BAD_HEADER``
     - 1
     - Headers inconsistent with the frame, or SYN with payload
   * - 24
     - ``TCP_SYN_LIVE``
     - 1
     - SYN of a live entry with a sequence number other than ``expected - 1``

A frame's reason is the first of these that applies:

#. A check before lookup fails, or the frame is shorter than its IPv4 total length (``BAD_HEADER``).
#. Its lookup finds its connection entry blocked (``TCP_BLOCKED``).
#. Its entry is blocked while it is inside the block (``CHECKSUM`` if its TCP checksum fails, else ``TCP_BLOCKED``).
#. Its lookup drops it (``TCP_AHEAD``, ``TCP_SYN_LIVE``, ``TCP_UNKNOWN``, ``TCP_TABLE_FULL``, ``BAD_HEADER`` for a SYN with payload).
#. Its TCP checksum fails (``CHECKSUM``).
#. One of its messages is denied, and the first denied one gives the reason.

A frame that none of these drops is kept with the reason of its lookup or of its class.

Management
----------

The switch CPU configures the block with untagged frames of EtherType 0x88B5 from port 8. Bytes 14 and 15 are reserved and pass unchanged. From byte 16 on, each beat holds one command, and the commands run in order until a command with opcode 0, a beat with ``tkeep`` not all ones, or the frame's end.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bytes
     - Field
     - Use
   * - 0
     - ``opcode``
     - 0 end, 1 register write, 2 register read, 3 policy write
   * - 1
     - ``table``
     - Zero
   * - 2 to 3
     - ``address``
     - Register number, or ``{way[1:0], set[7:0]}`` in bits 9:0 and zero in bits 15:10 for a policy write
   * - 4 to 7
     - ``data``
     - Write data; replaced by the read data for a register read

The block writes its reply into the same beat as the frame passes. An executed command gets bit 7 set in its opcode (0x81, 0x82, 0x83). A command with an undefined address, a write to a read-only register, or an undefined opcode gets opcode 0xFF and changes nothing, and a read of it returns zero data. The end command and every beat after it pass unchanged. A policy write stores ``{TABLE_DATA_HIGH, TABLE_DATA_LOW}`` at the given way and set. A management frame from any other port is dropped with ``MANAGEMENT_PORT``, is not executed and passes unchanged.

Registers
~~~~~~~~~

All registers are 32 bits. Bits outside the fields are ignored when written and read as zero. Counters and registers return to their reset values only at ``rst_fw_n``, and a memory BIST run clears the tables but not the registers.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 16 42

   * - Number
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4657_0100
     - Block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - ``[1:0] default_action``
   * - 0x0002
     - ``PORT_RANGE``
     - RW
     - 0x772D_771A
     - ``[15:0] low``, ``[31:16] high`` (30490 to 30509)
   * - 0x0003
     - ``TICK``
     - RW
     - 0x0010_0000
     - ``[23:0]`` tick period in ``clk_fw`` cycles; values below 1,024 act as 1,024. A new value also applies to the tick in progress.
   * - 0x0004
     - ``TIMEOUT``
     - RW
     - 0x0040_4040
     - ``[6:0] pending``, ``[14:8] session``, ``[22:16] connection``, in ticks; 0 acts as 1 and values above 64 act as 64
   * - 0x0005
     - ``TABLE_DATA_LOW``
     - RW
     - 0
     - Policy word bits 31:0
   * - 0x0006
     - ``TABLE_DATA_HIGH``
     - RW
     - 0
     - Policy word bits 63:32
   * - 0x0007
     - ``STATS_PER_PORT``
     - RO
     - build
     - Number of counters per port
   * - 0x0100 + 8 *port* + *k*
     - counter
     - RO
     - 0
     - Counter *k* of port *port* (0 to 7), for *k* below ``STATS_PER_PORT``

Counters count frames and messages of ports 0 to 7 and wrap at 2^32. A build has the first ``STATS_PER_PORT`` of these:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - *k*
     - Counts
   * - 0
     - Frames kept
   * - 1
     - Frames dropped
   * - 2
     - Messages allowed
   * - 3
     - Messages denied
   * - 4
     - Frames dropped with reasons 16 to 24
   * - 5
     - Messages denied by the session or pending table (reasons 11 to 13)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two messages on one session entry or pending key, back to back at one message every two clocks
     - Each sees the table as the one before it left it, exactly as if they were handled one at a time in stream order.
   * - Two segments of one TCP direction back to back
     - The second is screened against the context that the first left, including a split header.
   * - Sweep against a message on the same entry
     - No effect on any verdict, since an expired entry counts as empty everywhere.
   * - Policy write against traffic
     - Takes effect in stream order: every message of a later frame sees the new rule and no message of an earlier frame does.
   * - Register write against traffic
     - Takes effect for frames whose first beat is accepted at least 16 cycles after the management frame's last beat. A frame whose verdict is given before the command's beat is accepted sees the old value. For every other frame whose first beat is accepted less than 16 cycles after the management frame's last beat, the order is free.
   * - Counter read against traffic
     - Counts every frame whose verdict was given before the management frame's first beat was accepted. Frames whose verdict comes later may or may not be counted.
   * - BIST start against traffic
     - ``s_axis_tready`` falls at the next frame boundary, or at once when no frame is open, also while the block discards after ``s_axis_tready`` has risen (see Memory BIST). Frames accepted before it are passed and get their verdicts, and then the test runs.
   * - Reset of one domain against traffic in another
     - No effect on the other domain, apart from what the table of resets states.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is high in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0x1
     - 32
     - 0x1000_0001; selected after reset
   * - ``MBIST_CTRL``
     - 0x8
     - 1
     - Update-DR with 1 requests a memory BIST run; captures 0
   * - ``MBIST_STATUS``
     - 0x9
     - 16
     - Captures ``{busy, done, 2'b00, fail[11:0]}``
   * - ``BYPASS``
     - 0xF
     - 1
     - Captures 0; every undefined code selects it too

Memory BIST
~~~~~~~~~~~

A run tests the twelve SRAMs one at a time through their BIST ports, with March C- (``⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)``) over a solid background and then a checkerboard one (0x5555_5555_5555_5555 at even addresses and 0xAAAA_AAAA_AAAA_AAAA at odd ones, with 1 meaning the inverse). A run then writes zero to every word, so the tables are empty afterwards and the configuration of the policy table must be loaded again. ``busy`` is high from the request until the fill has ended and ``s_axis_tready`` has risen, and ``done`` stays high from then until the next request or ``rst_fw_n``. ``fail`` bit *n* is set when SRAM *n* gave a wrong read, and is valid while ``done`` is high. The fail bits change only when a run ends, and no reset changes them, so a capture of ``MBIST_STATUS`` that shows ``done`` shows the fail bits of the last run. When no frame is open at the ingress, ``s_axis_tready`` falls within one ``tck`` period and 6 ``clk_fw`` cycles of Update-DR, and it rises again 64,590 to 64,591 ``clk_fw`` cycles after Update-DR at a ``tck`` of 25 MHz. A request made during a run is ignored, and one made during the fill after a reset is taken when the fill ends. ``s_axis_tready`` can then be high for a few cycles before the run. A request level that is already high when ``rst_fw_n`` is released is taken as old and starts nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - SRAM
     - Contents
   * - 0 to 3
     - Connection entries, 64 bits each of the 256-bit entry
   * - 4 to 7
     - Policy table ways 0 to 3
   * - 8 to 9
     - Session table, client slots 0 to 255 and 256 to 511
   * - 10 to 11
     - Pending table ways 0 and 1

Scan test
---------

With ``test_mode`` high, every register is clocked from ``tck`` and every reset pin follows its reset port. Eight chains run from ``scan_in[n]`` to ``scan_out[n]`` while ``scan_en`` is high. The TAP's own registers are not in the chains.
