Model checking of the table pipelines
=====================================

The session tracker, the pending table and the flow context are kept in single-port SRAMs that are read by one operation and written later from a write-request register. The read-modify-write rules of these pipelines are checked with three Murphi models. Each model is run by Rumur, which generates a C verifier that searches every reachable state. ``make model`` runs the seven configurations below one after the other, each verifier with ``MODEL_THREADS`` threads, and fails unless every verifier ends with ``No error found`` within five minutes.

.. list-table:: Configurations run by ``make model``, three threads
   :header-rows: 1

   * - Run
     - Model
     - States
     - Rules fired
     - Run time
   * - ``lookup``
     - lookup pipeline, 2 clients, 1 pending set
     - 3,440,719
     - 48,541,890
     - 187 s
   * - ``lookup_sets``
     - lookup pipeline, 1 client, 2 pending sets
     - 338,212
     - 4,192,152
     - 16 s
   * - ``lookup_stamps``
     - lookup pipeline with pending stamps that wrap, 1 client, 1 pending set
     - 1,212,469
     - 12,960,798
     - 52 s
   * - ``lookup_stamps_sets``
     - lookup pipeline with pending stamps that wrap, 1 client, 2 pending sets
     - 3,407,135
     - 29,784,312
     - 106 s
   * - ``lookup_stamps_refresh``
     - lookup pipeline with pending stamps that wrap, 1 client, 1 pending set, time-out of two ticks
     - 4,190,239
     - 43,959,864
     - 190 s
   * - ``messages``
     - message-level tables
     - 82,017
     - 8,016,537
     - 15 s
   * - ``flow_context``
     - flow context
     - 14,053,784
     - 20,979,128
     - 87 s

The whole target takes about 12 minutes with three threads. Every model compares the design with a sequential reference that applies one operation at a time, so a bypass or ordering fault shows up as a difference in data and not only as a broken protocol rule.

Lookup pipeline
---------------

The model ``lookup.m`` follows the pipeline cycle by cycle. A parser record is produced at least two cycles after the previous one, with any larger gap allowed, so spacings of 2 and 3 cycles are both explored. A record completed in an even cycle enters at once and one completed in an odd cycle waits one clock in the holding register. An even slot that no record uses takes either a sweep of the next pending set or a management write of the policy rule. A tick can fall at any clock edge, except that the stamp runs keep two ticks at least two edges apart.

.. list-table:: Cycle of each step for an operation entering in cycle M
   :header-rows: 1

   * - Cycle
     - Step
   * - M
     - policy address at the SRAM, policy read at the end of the cycle, management write of the policy at the end of the cycle, stale flag taken from the visit flags and the visit register
   * - M+1
     - session and pending index registered, read at the end of the cycle
   * - M+2
     - read data and policy result registered at the end of the cycle, stale flag cleared at the end of the cycle when the visit register names the operation's set
   * - M+3
     - decision from the registered data, the policy result, the stale flag and the bypass, write-request register and visit register loaded at the end of the cycle
   * - M+4
     - write to the session and pending SRAMs at the end of the cycle, visit flag of the set raised at the end of the cycle

Each client has a session SRAM of its own at the same address, so the bypass has to tell the two SRAMs apart. The pending table is modelled as two way SRAMs with one or two sets. A pending key is the client and session ID, and the set index is the key modulo the number of sets. A pending way has no valid bit and is empty when its session ID is 0. The model's session IDs are 1 and 2, each in order after the other, and 0 stands for the unset ID. Records with session ID 0 are generated in every lookup run but ``lookup`` and ``lookup_stamps_sets``.

A decision that inserts or clears also clears the other way when that way is filled and expired, and a sweep clears every filled way that has expired. The write-request register holds one entry and, for each way, a write enable and a fill flag. An enabled way whose fill flag is set is written with the entry and any other enabled way is written empty. The pending bypass replaces the read data of the enabled ways in the same way.

Each pending entry in the pipeline carries its age, which is the tick count less its stamp. In the ``lookup`` and ``lookup_sets`` runs the age saturates at the time-out, as a stamp that never wraps would, and the visit flags are left out. In the stamp runs the age is counted modulo the number of stamp values, as the stamp subtraction of the RTL does, and the lookup keeps two visit flags for each set (current and previous epoch), the visit register and a stale flag in each operation. The stale flag is ORed into the expiry test of every way after the bypass. An epoch ends at the edge after its last tick, from a register, as in the RTL. The ``lookup_stamps`` and ``lookup_stamps_sets`` runs have an epoch and a time-out of one tick, as the RTL has 64 ticks for both at the longest time-out, and five stamp values, the fewest that this epoch and tick spacing allow. The ``lookup_stamps_refresh`` run has an epoch shorter than its time-out, with an epoch of one tick, a time-out of two ticks and eight stamp values. The reference table holds the true age of each entry, saturated at the time-out.

.. list-table:: Sizes of the lookup runs
   :header-rows: 1

   * - Constant
     - ``lookup``
     - ``lookup_sets``
     - ``lookup_stamps``
     - ``lookup_stamps_sets``
     - ``lookup_stamps_refresh``
   * - clients and session entries
     - 2
     - 1
     - 1
     - 1
     - 1
   * - session IDs other than 0, in-order distance
     - 2, 1
     - 2, 1
     - 2, 1
     - 2, 1
     - 2, 1
   * - records with session ID 0
     - no
     - yes
     - yes
     - no
     - yes
   * - pending sets and ways
     - 1, 2
     - 2, 2
     - 1, 2
     - 2, 2
     - 1, 2
   * - time-out in ticks
     - 1
     - 2
     - 1
     - 1
     - 2
   * - stamp values (``STAMPS``)
     - no wrap
     - no wrap
     - 5
     - 5
     - 8
   * - epoch in ticks (``EPOCH``)
     - no flags
     - no flags
     - 1
     - 1
     - 1
   * - edges from one tick to the next (``TICK_SPACING``)
     - 1 or more
     - 1 or more
     - 2 or more
     - 2 or more
     - 2 or more
   * - policy rules
     - 1
     - 1
     - 1
     - 1
     - 1

At every decision the model asserts that the registered policy result equals the reference rule, that the session data after the bypass equals the reference table, and that every pending way after the bypass holds the key of the reference way. A way must be live in the pipeline when the reference entry is younger than its time-out and expired when it is not, and a live way must have the age of the reference entry. The model also asserts that no session or pending read falls in the same cycle as a write and that no policy read falls in the same cycle as a policy write.

The model leaves out tag aliasing in the session table, the session stamp and the sweep of session entries (a session age saturates at the time-out), the ERROR message (handled as a RESPONSE), notifications, the service and method in the pending key, the entry of a write request that fills no way, a change of the time-out while entries are live, the fill after a reset or a memory BIST run (the model starts from empty tables with no set visited), and the path of the message result to the frame result. The stamp runs have one client, so the session bypass between two clients is checked only in the ``lookup`` run, whose pending stamps do not wrap. With one client and two sets each set can hold a single key, so the second way is never filled in the ``lookup_sets`` and ``lookup_stamps_sets`` runs. The clear of the other way under stamp wrap is therefore covered by the stamp runs with one set, where every visit names that set, and the comparison of the visit register with the set by ``lookup_stamps_sets``. With a time-out of one tick the ``lookup``, ``lookup_stamps`` and ``lookup_stamps_sets`` runs cannot tell a refreshed entry from an unrefreshed one. Refresh is covered by ``lookup_sets`` without wrap and by ``lookup_stamps_refresh`` with wrap in one set. The ``lookup_stamps_refresh`` run with an epoch of two ticks (``MODEL_EDIT``) found no error in 8,756,580 states and 357 s, which is over the limit for ``make model``. The ``lookup`` run with records of session ID 0 found no error in 7,098,961 states and 1,382 s on one thread.

Message-level tables
--------------------

The model ``messages.m`` applies the table rules of the lookup pipeline atomically, one message at a time, to three clients sharing two session entries (client 2 shares the entry of client 0) and one pending set of two ways. Session IDs are counted modulo 4 with an in-order distance of 1, and entries expire after two ticks. Requests, requests without return, responses and notifications arrive in any order, each allowed or denied by the policy, and a sweep may clear expired ways at any time.

The model records what the clients and servers have been told. A response allowed with no live request, a request allowed out of session order, a live entry lost while its response is still expected, a live entry with no expected response and two live ways with one key are each an error. A liveness property requires that a free way can always be reached again.

Flow context
------------

The model ``flow_context.m`` follows the context table cycle by cycle for frames of at least 8 beats, sent back to back or with idle cycles. The table has three entries. Connection A has its candidates at positions 0 and 3 (entries 0 and 1), connection B at positions 1 and 2 (entries 2 and 0), and a third connection, which sends no frames, can occupy entry 2 only. The remaining candidate positions read entries outside the model, which take a read slot and never match. The start state places the three connections in any consistent way, so both early and late candidate positions and a relocation of A by the SYN of B are reached. The context is abstracted to a version counted modulo 2 that each segment advances, standing for the expected sequence number, remaining length and held bytes, together with the blocked bit.

.. list-table:: Timing for a frame whose first beat is in cycle F
   :header-rows: 1

   * - Edge (end of cycle)
     - Event
   * - F+6 to F+9
     - candidate reads, one a cycle, in position order
   * - F+P+5
     - parser start, the context is taken (P is the first payload beat, 6 in the model)
   * - F+L+7
     - parser finish, write requests queued (L is the frame length, 8 or 9)
   * - F+L+15
     - verdict, blocked-bit write queued for a frame dropped for a denied message

A write is issued from the head of a three-entry queue at the end of any cycle that is not a read cycle of some frame. A parser write leaves the blocked bit out of its mask, a blocked-bit write contains only that bit, and a SYN writes the whole entry. A SYN for a connection without an entry takes the first free candidate in the occupancy vector or moves the occupant of a candidate to a free candidate of its own, with a move write followed by the new entry. The occupancy vector is updated when a write is issued.

At each parser start the model asserts that every candidate seen by the frame equals the reference table, and at each verdict that the frame is dropped exactly when the reference drops it. When no frame is in flight and the queue is empty, the SRAM must equal the reference table and the occupancy vector must equal the valid bits. The queue must not overflow and at most three frames may be in flight.

A run with the payload starting at beat 6 or 7 (``MODEL_EDIT`` setting ``PAYLOAD_MAX`` to 7) found no error in 102,004,574 states and 525 s, which is over the limit for ``make model``. The model leaves out payload starting after beat 7, frames longer than 9 beats, connection teardown and the freeing of entries, more than one level of relocation, denied SYN frames and the sequence number arithmetic itself. A version counted modulo 2 finds a single lost update but not two lost updates in a row.

Counterexamples
---------------

Each rule below was broken on purpose or taken literally, and the model then failed. The same failures are reproduced with ``make model-RUN MODEL_SWITCH=NAME``, or with ``MODEL_EDIT`` holding a sed expression for a changed constant.

.. list-table::
   :header-rows: 1

   * - Run and switch
     - States
     - Failure
     - Testbench case
   * - ``lookup``, ``NO_BYPASS``
     - 3,653
     - a request decides on a pending set read before the write of the request two cycles ahead
     - ``lookup_backtoback_same_set``
   * - ``lookup``, ``UNQUALIFIED_BYPASS``
     - 6,931
     - the bypass compares only the SRAM address and hands the session entry of client 0 to client 1
     - ``lookup_backtoback_two_clients``
   * - ``lookup``, ``ODD_ENTRY``
     - 969
     - a record entering in an odd cycle reads the tables in the write cycle of the operation ahead
     - ``lookup_odd_completion``
   * - ``lookup``, ``LATE_POLICY_WRITE``
     - 178
     - a policy write in M+4 falls on the policy read of the record entering then
     - ``lookup_policy_write_between_records``
   * - ``lookup``, ``BYPASS_WITHOUT_FILL``
     - 51,116
     - an insert that clears the expired other way reaches the next decision through the bypass as the new entry in both ways
     - none
   * - ``lookup_stamps``, ``BYPASS_WITHOUT_FILL``
     - 214,781
     - the same failure
     - none
   * - ``lookup_stamps``, ``KEEP_EXPIRED_WAY``
     - 1,548,175
     - an insert into a set not visited for two epochs leaves the expired entry of the other way, whose stamp wraps one tick later and reads as live
     - none
   * - ``lookup_stamps``, ``NO_VISIT_AHEAD``
     - 8,833
     - a record two cycles behind the first insert into a set keeps the stale flag it took at entry and sees the bypassed entry as expired
     - none
   * - ``lookup_stamps``, ``NO_ENTRY_VISIT``
     - 3,147
     - a record entering in the cycle after the decision of an insert into an unvisited set reads the flags before the visit is recorded and sees the new entry as expired
     - none
   * - ``lookup_stamps``, ``STAMPS`` 4
     - 344,229
     - with four stamp values, a record that takes the visit of the previous epoch at entry decides on an entry four ticks old, whose stamp has wrapped to age 0
     - none
   * - ``lookup_stamps``, ``EPOCH`` 2
     - 1,109,269
     - with an epoch of two ticks, a set still counts as visited when the entry left live by its last visit has aged five ticks and wrapped
     - none
   * - ``lookup_stamps``, ``TICK_SPACING`` 1
     - 82,535
     - with a tick at every edge, a record that takes the visit of the previous epoch at entry meets three more ticks before its decision and reads an entry that has wrapped
     - none
   * - ``lookup_stamps_refresh``, ``TIMEOUT`` 3
     - 353,125
     - with a time-out of three ticks and an epoch of one tick, a set unvisited for two epochs counts as stale while its entry is two ticks old and still live
     - none
   * - ``messages``, ``REPLACE_ALIASED``
     - 221
     - client 2 replaces the live session entry of client 0, after which a replay of client 0 is allowed
     - ``session_alias_replay``
   * - ``messages``, ``INSERT_BEFORE_MATCH``
     - 672
     - after the session ID wraps, a request whose key is still live is inserted into a second way
     - ``pending_session_wrap_refresh``
   * - ``flow_context``, ``LITERAL_HOLD``
     - 209,212
     - a SYN followed back to back by an 8-beat segment of the same connection at candidate 0, whose parser takes the context from before the SYN
     - ``tcp_backtoback_candidate0``
   * - ``flow_context``, ``PARSER_FIRST``
     - 3,708,567
     - a denied frame followed back to back by a SYN of the same connection, whose clear is written before the blocked bit
     - ``tcp_denied_then_syn_backtoback``
   * - ``flow_context``, ``VERDICT_LATENCY`` 16 (with 4 frames in flight)
     - 5,135,645
     - the same stimulus, with the SYN write requested one cycle before the blocked-bit write
     - ``tcp_denied_then_syn_backtoback``
   * - ``flow_context``, ``INDEX_ONLY_DROP``
     - 5,605,390
     - a denied frame of A followed back to back by a SYN of B that moves A, whose frame is dropped by the verdict of A at the old index
     - ``tcp_syn_relocates_denied_connection``
   * - ``flow_context``, ``STALE_MOVE``
     - 5,437,502
     - the same stimulus, with the move writing the copy of A taken at the parser start of the SYN, so the blocked bit of A is lost
     - ``tcp_syn_relocates_denied_connection``
   * - ``flow_context``, ``QUEUE_DEPTH`` 2
     - 1,395,740
     - the same stimulus requests the blocked-bit write, the move and the new entry at one edge
     - ``tcp_syn_relocates_denied_connection``

The lookup failures and ``REPLACE_ALIASED`` and ``INSERT_BEFORE_MATCH`` break a rule on purpose. The ``STAMPS``, ``EPOCH``, ``TICK_SPACING`` and ``TIMEOUT`` rows change a constant with ``MODEL_EDIT`` and break a bound of the time scale given below. ``KEEP_EXPIRED_WAY`` finds no error in the ``lookup`` run, because an expired entry does harm only once its stamp wraps. The rules behind ``LITERAL_HOLD``, ``INDEX_ONLY_DROP`` and ``STALE_MOVE`` are the flow-context rules as first planned, and the models run by ``make model`` contain the corrected rules listed below.

Rules the models settle
-----------------------

Lookup pipeline:

- A management write of the policy table is made at the end of its own entry cycle, in the policy read slot, so that a record entering after it reads the new rule.
- The write strobe is active in M+4 only. The write-request register is loaded at the end of every odd cycle, with all enables cleared when no decision writes, and keeps its index and data for the bypass of the next decision.
- The session bypass compares the whole client index (SRAM select and address) and uses the write enable of the selected SRAM. The pending bypass compares the set index and replaces each way whose write enable is set, with the new entry where the way's fill flag is set and with an empty way where it is not.
- A pending way is empty when its session ID is 0. A request or request without return with session ID 0 is denied and writes nothing, and a response with session ID 0 matches no way.
- A live session entry with another client's tag is not replaced. The request is denied until the entry expires.
- A request refused because both ways hold live entries writes nothing, the session entry included.
- A request first looks for a live way with its key, which it refreshes, and only then takes the lowest-numbered way that is empty or expired.
- A decision that inserts or clears also clears the other way when that way is filled and expired. A sweep writes only the ways it clears. A set that has been visited therefore holds no expired entry.
- The fresh stamp is the tick count during the decision cycle.
- An operation takes its stale flag at entry from the two visit flags of its set and from the visit register, which then holds the visit of the decision one cycle before the entry. At the end of M+2 it clears the flag when the visit register names its set, which by then holds the decision just ahead of it. Without either term a record sees a fresh entry as expired.
- Expiry by stamp and stale flag matches the true age when the epoch is at least the longest time-out less one tick, and when the stamp values exceed the oldest age that an entry of a visited set can reach at a decision. That age is two epochs and a time-out, plus the ticks that can fall between a visit's stamp and its flag, between the last tick of an epoch and its registered end, and between a record's entry and its decision. With ticks at least two cycles apart, an epoch of one tick and a time-out of one tick need five stamp values, and a time-out of two ticks with the same epoch passes where a time-out of three fails. With ticks at least 1,024 cycles apart the RTL's entries of a visited set are at most 193 ticks old, within its 256 stamp values, and its 64-tick epoch covers the longest time-out of 64 ticks.

Message-level rules:

- Every message kind is subject to the policy, and a denied message writes nothing. A response or error is not checked against the session order.
- A live way matching a new request is refreshed, never duplicated. This case arises only after the session ID wraps while a request is outstanding.

Flow context:

- Each candidate register follows every write issued after its read edge, under the write's bit mask, until the parser start, and the parser start also applies the writes still in the queue. Substituting the write-request register only when the read data is registered misses a write issued in the cycle after the last candidate read.
- The write queue holds three requests and issues its head at the end of any cycle that is not a candidate read cycle.
- When a blocked-bit write and a parser write are requested at the same edge, the blocked-bit write is queued first. The verdict latency must not exceed the minimum frame length plus 7 cycles (15 cycles for 8 beats).
- The verdict stage drops an in-flight frame only when both its index and its connection match the blocked-bit write.
- A relocation move writes the occupant's entry as it is in the SRAM when the move is issued, not the copy taken at the SYN's parser start.
- The occupancy vector may be updated when a write is issued. Moving the in-flight frames of a relocated connection to its new index is not needed, because all their writes are requested no later than the move.
- A SYN for a connection that already has an entry re-initialises that entry in place. A SYN is dropped only when its own connection's entry is blocked, never because of the blocked bit of an occupant it moves.

The RTL against these rules
---------------------------

The lookup model follows the pending write of the RTL (the clear of the other way, the fill flags and the bypass) and its visit flags and stale flag, at the scale given above. Two parts of the RTL differ from the model. The policy write goes to the SRAMs in cycle *t* + 9 of its command beat in any cycle, not in an entry slot. The lookup model's slot rule does not hold for it, and the ordering rests instead on the argument of the design plan, Lookup pipeline (a management frame carries no message header) and on an assertion in the policy table. Session entries carry a 16-bit stamp and are swept as well as the pending sets, while the model keeps a session age that never wraps, so the bound on the time between sweeps of a session slot rests on the design plan, Lookup pipeline, alone. The testbench contains the bench cases named above, and all of them pass on the RTL of commit 268e122. Two of them (``tcp_denied_then_syn_backtoback`` and ``tcp_syn_relocates_denied_connection``) failed on the flow context as first written, which then took the corrected rules.

Running the models
------------------

``make model`` writes the edited model, the generated C, the verifier and its log for each run under ``build/model``. The variables below control a run.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``MODEL_THREADS``
     - 4
     - verifier threads
   * - ``MODEL_TIMEOUT``
     - 300
     - limit for one verifier in seconds
   * - ``MODEL_SWITCH``
     - empty
     - a boolean constant of the models to set true
   * - ``MODEL_EDIT``
     - empty
     - a sed expression applied to every model
