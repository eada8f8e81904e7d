package fw_model_pkg;

  typedef byte unsigned bytes_t[$];

  // verdict reasons
  localparam int REASON_NOT_SCREENED = 0;
  localparam int REASON_SCREENED = 1;
  localparam int REASON_NO_NEW_BYTES = 2;
  localparam int REASON_MANAGEMENT = 3;
  localparam int REASON_RULE_DENY = 8;
  localparam int REASON_NO_RULE = 9;
  localparam int REASON_CLIENT_RANGE = 10;
  localparam int REASON_SESSION_ORDER = 11;
  localparam int REASON_PENDING_FULL = 12;
  localparam int REASON_UNMATCHED_RESPONSE = 13;
  localparam int REASON_BAD_MESSAGE = 14;
  localparam int REASON_TCP_AHEAD = 16;
  localparam int REASON_TCP_BLOCKED = 17;
  localparam int REASON_TCP_UNKNOWN = 18;
  localparam int REASON_TCP_TABLE_FULL = 19;
  localparam int REASON_IP_FRAGMENT = 20;
  localparam int REASON_CHECKSUM = 21;
  localparam int REASON_MANAGEMENT_PORT = 22;
  localparam int REASON_BAD_HEADER = 23;
  localparam int REASON_TCP_SYN_LIVE = 24;

  // message types
  localparam bit [7:0] TYPE_REQUEST = 8'h00;
  localparam bit [7:0] TYPE_REQUEST_NO_RETURN = 8'h01;
  localparam bit [7:0] TYPE_NOTIFICATION = 8'h02;
  localparam bit [7:0] TYPE_RESPONSE = 8'h80;
  localparam bit [7:0] TYPE_ERROR = 8'h81;

  // register numbers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0001;
  localparam bit [15:0] REG_PORT_RANGE = 16'h0002;
  localparam bit [15:0] REG_TICK = 16'h0003;
  localparam bit [15:0] REG_TIMEOUT = 16'h0004;
  localparam bit [15:0] REG_TABLE_DATA_LOW = 16'h0005;
  localparam bit [15:0] REG_TABLE_DATA_HIGH = 16'h0006;
  localparam bit [15:0] REG_STATS_PER_PORT = 16'h0007;
  localparam bit [15:0] REG_COUNTER_BASE = 16'h0100;

  // management opcodes
  localparam bit [7:0] OP_END = 8'h00;
  localparam bit [7:0] OP_WRITE = 8'h01;
  localparam bit [7:0] OP_READ = 8'h02;
  localparam bit [7:0] OP_POLICY = 8'h03;
  localparam bit [7:0] OP_REFUSED = 8'hFF;

  // cycles of pipeline skew allowed around an expiry window
  localparam longint EXPIRY_SKEW = 64;

  // verdict of a frame after its last beat
  localparam longint VERDICT_DELAY = 15;

  // A segment's lookup sees a block given up to LOOKUP_REACH cycles after the beat that ends its
  // tcp ports or WINDOW_REACH cycles after the beat that ends its tcp window, whichever is later.
  // The flags are taken with the window's dword, so idle cycles before that beat hold the lookup
  // back. A segment looked up before the block is inside it.
  localparam longint LOOKUP_REACH = 7;
  localparam longint WINDOW_REACH = 2;

  typedef enum {AGE_LIVE, AGE_EXPIRED, AGE_UNSURE} age_t;

  typedef struct {
    bit        drop;
    bit [4:0]  reason;
    int        allowed;
    int        denied;
    int        table_denied;
    bit        tracked;
  } verdict_t;

  typedef struct {
    bit [15:0] service;
    bit [15:0] method;
    bit [31:0] length;
    bit [15:0] client;
    bit [15:0] session;
    bit [7:0]  version;
    bit [7:0]  message_type;
  } message_t;

  typedef struct {
    bit        valid;
    bit [6:0]  tag;
    bit [15:0] session;
    longint    written;
  } session_entry_t;

  typedef struct {
    bit        valid;
    bit [15:0] service;
    bit [15:0] method;
    bit [15:0] client;
    bit [15:0] session;
    longint    written;
  } pending_entry_t;

  typedef struct {
    bit        valid;
    bit        blocked;
    bit [55:0] signature;
    bit [31:0] expected;
    bit [31:0] remaining;
    int        held_count;
    bit [7:0]  held[16];
    longint    written;
    longint    blocked_verdict;
  } flow_entry_t;

  // reply to one management command
  typedef struct {
    bit [63:0] beat;
    bit        stop;
    bit        counter;
    int        counter_port;
    int        counter_index;
    bit        stats_unknown;
  } reply_t;

  function automatic bit [31:0] crc32_key(bit [95:0] key);
    bit [31:0] crc;
    bit feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 95; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic bit [23:0] crc24_key(bit [95:0] key);
    bit [23:0] crc;
    bit feedback;
    crc = 24'hFF_FFFF;
    for (int i = 95; i >= 0; i--) begin
      feedback = crc[23] ^ key[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 24'h86_4CFB;
    end
    return crc;
  endfunction

  // one's complement sum of big-endian 16-bit words
  function automatic bit [31:0] ones_sum(const ref bytes_t data, input int start, input int count, input bit [31:0] sum);
    for (int i = 0; i < count; i += 2) begin
      sum += {data[start + i], (i + 1 < count) ? data[start + i + 1] : 8'h00};
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    return sum;
  endfunction

  function automatic bit [15:0] fold(bit [31:0] sum);
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  // a after b, modulo 2^32
  function automatic bit seq_after(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = a - b;
    return difference != 0 && !difference[31];
  endfunction

  function automatic bit valid_type(bit [7:0] message_type);
    return message_type == TYPE_REQUEST || message_type == TYPE_REQUEST_NO_RETURN
        || message_type == TYPE_NOTIFICATION || message_type == TYPE_RESPONSE
        || message_type == TYPE_ERROR;
  endfunction

  function automatic message_t decode_message(bit [7:0] header[16]);
    message_t message;
    message.service = {header[0], header[1]};
    message.method = {header[2], header[3]};
    message.length = {header[4], header[5], header[6], header[7]};
    message.client = {header[8], header[9]};
    message.session = {header[10], header[11]};
    message.version = header[12];
    message.message_type = header[14];
    return message;
  endfunction

  function automatic bit bad_message(message_t message);
    return message.length < 8 || message.version != 8'd1 || !valid_type(message.message_type);
  endfunction

  class fw_model;

    // registers
    bit [31:0] control;
    bit [31:0] port_range;
    bit [31:0] tick;
    bit [31:0] timeout;
    bit [31:0] table_low;
    bit [31:0] table_high;
    int        stats_per_port;
    bit [31:0] counters[8][6];

    // tables
    bit [63:0]      policy[4][256];
    session_entry_t sessions[512];
    pending_entry_t pending[256][2];
    flow_entry_t    flows[256];

    // time of the frame being screened, in clk_fw cycles, and of each of its beats
    longint now;
    longint beat_cycles[$];

    // expiry decisions inside the skew window
    int    unsure_count;
    string unsure_note;

    // result of the frame being screened
    int first_denied;
    int allowed_count;
    int denied_count;
    int table_denied_count;

    function new();
      stats_per_port = 0;
      unsure_count = 0;
      reset();
    endfunction

    function void reset();
      control = 32'h0;
      port_range = 32'h772D_771A;
      tick = 32'h0010_0000;
      timeout = 32'h0040_4040;
      table_low = 32'h0;
      table_high = 32'h0;
      for (int port = 0; port < 8; port++)
        for (int k = 0; k < 6; k++)
          counters[port][k] = 32'h0;
      clear_tables();
    endfunction

    function void clear_tables();
      for (int way = 0; way < 4; way++)
        for (int set = 0; set < 256; set++)
          policy[way][set] = 64'h0;
      for (int slot = 0; slot < 512; slot++)
        sessions[slot] = '{valid: 1'b0, tag: 7'h0, session: 16'h0, written: 0};
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 2; way++)
          pending[set][way] = '{valid: 1'b0, service: 16'h0, method: 16'h0, client: 16'h0, session: 16'h0, written: 0};
      for (int index = 0; index < 256; index++) begin
        flows[index].valid = 1'b0;
        flows[index].blocked = 1'b0;
        flows[index].signature = 56'h0;
        flows[index].expected = 32'h0;
        flows[index].remaining = 32'h0;
        flows[index].held_count = 0;
        for (int i = 0; i < 16; i++)
          flows[index].held[i] = 8'h0;
        flows[index].written = 0;
        flows[index].blocked_verdict = 0;
      end
    endfunction

    // expiry

    function longint tick_cycles();
      longint cycles;
      cycles = longint'(tick[23:0]);
      return (cycles < 1024) ? 1024 : cycles;
    endfunction

    function longint timeout_ticks(bit [6:0] field);
      if (field == 0)
        return 1;
      if (field > 64)
        return 64;
      return longint'(field);
    endfunction

    function age_t age(longint written, bit [6:0] field, string what);
      longint elapsed;
      longint period;
      longint ticks;
      elapsed = now - written;
      period = tick_cycles();
      ticks = timeout_ticks(field);
      if (elapsed + EXPIRY_SKEW < (ticks - 1) * period)
        return AGE_LIVE;
      if (elapsed >= ticks * period + EXPIRY_SKEW)
        return AGE_EXPIRED;
      unsure_count++;
      unsure_note = $sformatf("%s entry written at cycle %0d looked at in cycle %0d, inside its expiry window", what, written, now);
      return AGE_UNSURE;
    endfunction

    function bit live_session(int slot);
      return sessions[slot].valid && age(sessions[slot].written, timeout[14:8], "session") != AGE_EXPIRED;
    endfunction

    function bit live_pending(int set, int way);
      return pending[set][way].valid && age(pending[set][way].written, timeout[6:0], "pending") != AGE_EXPIRED;
    endfunction

    function bit live_flow(int index);
      return flows[index].valid && age(flows[index].written, timeout[22:16], "connection") != AGE_EXPIRED;
    endfunction

    // lookup

    function int policy_way(bit [15:0] service, bit [15:0] method);
      bit [7:0] set;
      set = service[7:0] ^ method[7:0];
      for (int way = 0; way < 4; way++)
        if (policy[way][set][63] && policy[way][set][62:47] == service && policy[way][set][46:39] == method[15:8])
          return way;
      return -1;
    endfunction

    // returns 0 when the message is allowed, else the reason
    function int lookup(message_t message);
      int way;
      bit [63:0] rule;
      bit [1:0] action;
      int slot;
      bit [7:0] set;
      int match_way;
      int free_way;
      bit [15:0] advance;
      bit is_request;
      way = policy_way(message.service, message.method);
      if (way < 0)
        return (control[1:0] == 2'd0 || control[1:0] == 2'd3) ? REASON_NO_RULE : 0;
      rule = policy[way][message.service[7:0] ^ message.method[7:0]];
      action = rule[38:37];
      if (action == 2'd0 || action == 2'd3)
        return REASON_RULE_DENY;
      if (message.client < rule[36:21] || message.client > rule[20:5])
        return REASON_CLIENT_RANGE;
      if (action == 2'd2 || message.message_type == TYPE_NOTIFICATION)
        return 0;

      slot = message.client[8:0];
      set = message.client[7:0] ^ message.session[7:0];
      match_way = -1;
      free_way = -1;
      for (int w = 0; w < 2; w++) begin
        if (live_pending(set, w)) begin
          if (pending[set][w].service == message.service && pending[set][w].method == message.method
              && pending[set][w].client == message.client && pending[set][w].session == message.session)
            match_way = w;
        end
        else if (free_way < 0)
          free_way = w;
      end

      is_request = message.message_type == TYPE_REQUEST || message.message_type == TYPE_REQUEST_NO_RETURN;
      if (is_request) begin
        // A request sent without session handling carries 0x0000, whose order cannot be checked.
        // It is refused whatever the slot holds and changes no table.
        if (message.session == 16'h0000)
          return REASON_SESSION_ORDER;
        if (live_session(slot)) begin
          advance = message.session - sessions[slot].session;
          if (sessions[slot].tag != message.client[15:9] || advance == 16'h0 || advance[15])
            return REASON_SESSION_ORDER;
        end
        if (message.message_type == TYPE_REQUEST) begin
          if (match_way < 0 && free_way < 0)
            return REASON_PENDING_FULL;
          if (match_way < 0)
            match_way = free_way;
          pending[set][match_way] = '{valid: 1'b1, service: message.service, method: message.method,
                                      client: message.client, session: message.session, written: now};
        end
        sessions[slot] = '{valid: 1'b1, tag: message.client[15:9], session: message.session, written: now};
        return 0;
      end

      if (match_way < 0)
        return REASON_UNMATCHED_RESPONSE;
      pending[set][match_way].valid = 1'b0;
      return 0;
    endfunction

    function void message_result(int reason);
      if (reason == 0) begin
        allowed_count++;
        return;
      end
      denied_count++;
      if (reason >= REASON_SESSION_ORDER && reason <= REASON_UNMATCHED_RESPONSE)
        table_denied_count++;
      if (first_denied == 0)
        first_denied = reason;
    endfunction

    // payload of a udp datagram, of which the frame holds the first available bytes
    function void screen_datagram(const ref bytes_t frame, input int start, input int length, input int available);
      int starts[$];
      int position;
      bit [7:0] header[16];
      message_t message;
      longint body;
      bit bad;
      bit trailing;
      position = 0;
      bad = 1'b0;
      trailing = 1'b0;
      while (position < length) begin
        if (length - position < 16) begin
          bad = 1'b1;
          trailing = 1'b1;
          break;
        end
        if (position + 16 > available)
          break;
        for (int i = 0; i < 16; i++)
          header[i] = frame[start + position + i];
        message = decode_message(header);
        body = longint'(message.length) - 8;
        if (bad_message(message) || longint'(position) + 16 + body > longint'(length)) begin
          bad = 1'b1;
          break;
        end
        starts.push_back(position);
        position += 16 + int'(body);
      end

      // a short tail within a beat of the last header's end turns that message into the bad one
      if (trailing && starts.size() != 0)
        if ((start + length - 1) / 8 - (start + starts[starts.size() - 1] + 15) / 8 <= 1)
          void'(starts.pop_back());

      foreach (starts[i]) begin
        for (int b = 0; b < 16; b++)
          header[b] = frame[start + starts[i] + b];
        message_result(lookup(decode_message(header)));
      end
      if (bad)
        message_result(REASON_BAD_MESSAGE);
    endfunction

    // new bytes of a tcp segment through a connection context; returns 1 after a bad message
    function bit screen_stream(const ref bytes_t frame, input int start, input int length, ref flow_entry_t entry);
      message_t message;
      int position;
      int skip;
      position = 0;
      while (position < length) begin
        if (entry.remaining != 0) begin
          skip = (longint'(entry.remaining) < longint'(length - position)) ? int'(entry.remaining) : length - position;
          entry.remaining -= skip;
          position += skip;
        end
        else begin
          entry.held[entry.held_count] = frame[start + position];
          entry.held_count++;
          position++;
          if (entry.held_count == 16) begin
            entry.held_count = 0;
            message = decode_message(entry.held);
            if (bad_message(message)) begin
              message_result(REASON_BAD_MESSAGE);
              return 1'b1;
            end
            entry.remaining = message.length - 8;
            message_result(lookup(message));
          end
        end
      end
      return 1'b0;
    endfunction

    // connection entries

    function int find_flow(bit [55:0] signature);
      int index;
      for (int k = 0; k < 4; k++) begin
        index = signature[8 * k +: 8];
        if (flows[index].valid && flows[index].signature == signature && live_flow(index))
          return index;
      end
      return -1;
    endfunction

    // index for a new direction, relocating one occupant if needed; -1 when full
    function int place_flow(bit [55:0] signature);
      int index;
      int occupant_index;
      int target;
      for (int k = 0; k < 4; k++) begin
        index = signature[8 * k +: 8];
        if (!live_flow(index))
          return index;
      end
      for (int k = 0; k < 4; k++) begin
        occupant_index = signature[8 * k +: 8];
        for (int j = 0; j < 4; j++) begin
          target = flows[occupant_index].signature[8 * j +: 8];
          if (!flows[target].valid) begin
            flows[target] = flows[occupant_index];
            flows[occupant_index].valid = 1'b0;
            return occupant_index;
          end
        end
      end
      return -1;
    endfunction

    function bit [55:0] flow_signature(bit [31:0] source_address, bit [31:0] destination_address,
                                       bit [15:0] source_port, bit [15:0] destination_port);
      bit [95:0] key;
      key = {source_address, destination_address, source_port, destination_port};
      return {crc24_key(key), crc32_key(key)};
    endfunction

    // index whose occupant a syn of this signature would move, or -1
    function int relocation_source(bit [55:0] signature);
      int index;
      if (find_flow(signature) >= 0)
        return -1;
      for (int k = 0; k < 4; k++)
        if (!live_flow(signature[8 * k +: 8]))
          return -1;
      for (int k = 0; k < 4; k++) begin
        index = signature[8 * k +: 8];
        for (int j = 0; j < 4; j++)
          if (!flows[flows[index].signature[8 * j +: 8]].valid)
            return index;
      end
      return -1;
    endfunction

    function bit tcp_checksum_good(const ref bytes_t frame, input int ip_start, input int ip_header, input int total);
      bit [31:0] sum;
      int segment;
      segment = total - ip_header;
      sum = ones_sum(frame, ip_start + 12, 8, 32'h0);
      sum += 32'd6;
      sum += segment;
      sum = ones_sum(frame, ip_start + ip_header, segment, sum);
      return fold(sum) == 16'hFFFF;
    endfunction

    function int screen_segment(const ref bytes_t frame, input int ip_start, input int ip_header, input int total,
                                input int tcp_header, input int payload, input int available);
      int l4;
      bit [7:0] flags;
      bit [31:0] sequence_number;
      bit [95:0] key;
      bit [31:0] crc;
      bit [55:0] signature;
      bit checksum_good;
      int index;
      flow_entry_t saved;

      l4 = ip_start + ip_header;
      flags = frame[l4 + 13];
      sequence_number = {frame[l4 + 4], frame[l4 + 5], frame[l4 + 6], frame[l4 + 7]};
      for (int i = 0; i < 8; i++)
        key[95 - 8 * i -: 8] = frame[ip_start + 12 + i];
      for (int i = 0; i < 4; i++)
        key[31 - 8 * i -: 8] = frame[l4 + i];
      crc = crc32_key(key);
      signature = {crc24_key(key), crc};
      checksum_good = tcp_checksum_good(frame, ip_start, ip_header, total);

      // a blocked entry is tested first, a syn included
      index = find_flow(signature);
      if (index < 0 || !flows[index].blocked)
        return sequence_rules(frame, l4 + tcp_header, flags, sequence_number, signature, index, checksum_good,
                              payload, available);
      if (!inside_block(flows[index].blocked_verdict, (l4 + 3) / 8, (l4 + 15) / 8))
        return REASON_TCP_BLOCKED;

      // Inside the block the lookup ran on the open entry, so its messages take effect, and
      // its write to the entry is undone.
      saved = flows[index];
      flows[index].blocked = 1'b0;
      void'(sequence_rules(frame, l4 + tcp_header, flags, sequence_number, signature, index, checksum_good,
                           payload, available));
      flows[index] = saved;
      return checksum_good ? REASON_TCP_BLOCKED : REASON_CHECKSUM;
    endfunction

    // a segment looked up before the block of its entry
    function bit inside_block(longint blocked_verdict, int ports_beat, int window_beat);
      if (window_beat >= beat_cycles.size())
        return 1'b0;
      return blocked_verdict > beat_cycles[ports_beat] + LOOKUP_REACH
          && blocked_verdict > beat_cycles[window_beat] + WINDOW_REACH;
    endfunction

    function int sequence_rules(const ref bytes_t frame, input int data_start, input bit [7:0] flags,
                                input bit [31:0] sequence_number, input bit [55:0] signature, input int index,
                                input bit checksum_good, input int payload, input int available);
      flow_entry_t entry;
      bit [31:0] segment_end;
      bit [31:0] already;
      bit bad;

      // syn
      if (flags[1]) begin
        if (payload != 0)
          return REASON_BAD_HEADER;

        // a live entry is never replaced
        if (index >= 0) begin
          if (sequence_number + 1 != flows[index].expected)
            return REASON_TCP_SYN_LIVE;
          return checksum_good ? REASON_NO_NEW_BYTES : REASON_CHECKSUM;
        end

        if (!checksum_good)
          return REASON_CHECKSUM;
        index = place_flow(signature);
        if (index < 0)
          return REASON_TCP_TABLE_FULL;
        flows[index].valid = 1'b1;
        flows[index].blocked = 1'b0;
        flows[index].signature = signature;
        flows[index].expected = sequence_number + 1;
        flows[index].remaining = 32'h0;
        flows[index].held_count = 0;
        flows[index].written = now;
        return REASON_SCREENED;
      end

      if (index < 0)
        return REASON_TCP_UNKNOWN;

      // rst
      if (flags[2] && sequence_number == flows[index].expected) begin
        if (available < payload)
          return REASON_BAD_HEADER;
        if (!checksum_good)
          return REASON_CHECKSUM;
        flows[index].valid = 1'b0;
        return REASON_SCREENED;
      end

      if (seq_after(sequence_number, flows[index].expected))
        return REASON_TCP_AHEAD;
      segment_end = sequence_number + payload + flags[0];
      if (!seq_after(segment_end, flows[index].expected))
        return (available < payload) ? REASON_BAD_HEADER : checksum_good ? REASON_NO_NEW_BYTES : REASON_CHECKSUM;

      already = flows[index].expected - sequence_number;
      entry = flows[index];
      if (already < available)
        bad = screen_stream(frame, data_start + int'(already), available - int'(already), entry);
      else
        bad = 1'b0;
      if (available < payload)
        return REASON_BAD_HEADER;
      if (!checksum_good)
        return REASON_CHECKSUM;
      entry.expected = segment_end;
      entry.written = now;
      if (first_denied != 0) begin
        entry.blocked = 1'b1;
        entry.blocked_verdict = now + VERDICT_DELAY;
      end
      flows[index] = entry;
      return (first_denied != 0) ? first_denied : REASON_SCREENED;
    endfunction

    function bit in_port_range(bit [15:0] port);
      return port >= port_range[15:0] && port <= port_range[31:16];
    endfunction

    // reason for a frame other than a management frame from port 8
    function int screen(const ref bytes_t frame, input int port);
      int size;
      int ip_start;
      int vlans;
      bit [15:0] ethertype;
      int ip_header;
      int total;
      bit [7:0] protocol;
      int l4;
      int l4_header;
      bit [15:0] source_port;
      bit [15:0] destination_port;
      bit [31:0] sum;
      int payload;
      int available;
      int reason;

      size = frame.size();
      if (size < 14)
        return REASON_NOT_SCREENED;
      ethertype = {frame[12], frame[13]};
      ip_start = 14;
      vlans = 0;
      while ((ethertype == 16'h8100 || ethertype == 16'h88A8) && vlans < 2) begin
        if (size < ip_start + 4)
          return REASON_NOT_SCREENED;
        ethertype = {frame[ip_start + 2], frame[ip_start + 3]};
        ip_start += 4;
        vlans++;
      end
      if (ethertype == 16'h88B5 && vlans == 0)
        return (port == 8) ? REASON_MANAGEMENT : REASON_MANAGEMENT_PORT;
      if (ethertype != 16'h0800 || size < ip_start + 20 || frame[ip_start][7:4] != 4'd4 || frame[ip_start][3:0] < 4'd5)
        return REASON_NOT_SCREENED;
      protocol = frame[ip_start + 9];
      if (protocol != 8'd6 && protocol != 8'd17)
        return REASON_NOT_SCREENED;
      ip_header = 4 * int'(frame[ip_start][3:0]);
      l4 = ip_start + ip_header;
      if (size < l4 + 4)
        return REASON_NOT_SCREENED;
      source_port = {frame[l4], frame[l4 + 1]};
      destination_port = {frame[l4 + 2], frame[l4 + 3]};
      if (!in_port_range(source_port) && !in_port_range(destination_port))
        return REASON_NOT_SCREENED;

      // checks before lookup
      total = {frame[ip_start + 2], frame[ip_start + 3]};
      if (protocol == 8'd6)
        l4_header = (size >= l4 + 13) ? 4 * int'(frame[l4 + 12][7:4]) : 20;
      else
        l4_header = 8;
      if ((protocol == 8'd6 && l4_header < 20) || total < ip_header + l4_header || size < l4 + l4_header)
        return REASON_BAD_HEADER;
      sum = ones_sum(frame, ip_start, ip_header, 32'h0);
      if (fold(sum) != 16'hFFFF)
        return REASON_CHECKSUM;
      if (frame[ip_start + 6][5] || frame[ip_start + 6][4:0] != 5'd0 || frame[ip_start + 7] != 8'd0)
        return REASON_IP_FRAGMENT;

      // a frame shorter than its total length is found at its end
      payload = total - ip_header - l4_header;
      available = size - l4 - l4_header;
      if (available > payload)
        available = payload;
      if (protocol == 8'd17) begin
        screen_datagram(frame, l4 + 8, payload, available);
        if (available < payload)
          return REASON_BAD_HEADER;
        return (first_denied != 0) ? first_denied : REASON_SCREENED;
      end

      // A short segment is dropped with BAD_HEADER whatever its lookup gave, once the lookup has
      // had its effects.
      reason = screen_segment(frame, ip_start, ip_header, total, l4_header, payload, available);
      return (available < payload) ? REASON_BAD_HEADER : reason;
    endfunction

    function verdict_t process_frame(const ref bytes_t frame, input int port, input longint cycle,
                                     input longint cycles[$]);
      verdict_t verdict;
      now = cycle;
      beat_cycles = cycles;
      first_denied = 0;
      allowed_count = 0;
      denied_count = 0;
      table_denied_count = 0;
      verdict.reason = 5'(screen(frame, port));
      verdict.drop = verdict.reason >= 8;
      verdict.allowed = allowed_count;
      verdict.denied = denied_count;
      verdict.table_denied = table_denied_count;
      verdict.tracked = port < 8;
      if (port < 8)
        count(port, verdict);
      return verdict;
    endfunction

    function void count(int port, verdict_t verdict);
      if (verdict.drop)
        counters[port][1]++;
      else
        counters[port][0]++;
      counters[port][2] += verdict.allowed;
      counters[port][3] += verdict.denied;
      if (verdict.reason >= REASON_TCP_AHEAD && verdict.reason <= REASON_TCP_SYN_LIVE)
        counters[port][4]++;
      counters[port][5] += verdict.table_denied;
    endfunction

    // management

    function bit counter_address(bit [15:0] address, output int port, output int index);
      port = (int'(address) - int'(REG_COUNTER_BASE)) / 8;
      index = (int'(address) - int'(REG_COUNTER_BASE)) % 8;
      return address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 64 && index < stats_per_port;
    endfunction

    function reply_t command(bit [63:0] beat);
      reply_t reply;
      bit [7:0] opcode;
      bit [15:0] address;
      bit [31:0] data;
      bit [31:0] read_data;
      bit defined;
      int port;
      int index;

      opcode = beat[7:0];
      address = {beat[23:16], beat[31:24]};
      data = {beat[39:32], beat[47:40], beat[55:48], beat[63:56]};
      reply.beat = beat;
      reply.stop = 1'b0;
      reply.counter = 1'b0;
      reply.counter_port = 0;
      reply.counter_index = 0;
      reply.stats_unknown = 1'b0;
      read_data = 32'h0;
      defined = 1'b1;

      case (opcode)
        OP_END: begin
          reply.stop = 1'b1;
          return reply;
        end
        OP_WRITE: begin
          case (address)
            REG_CONTROL: control = data;
            REG_PORT_RANGE: port_range = data;
            REG_TICK: tick = data;
            REG_TIMEOUT: timeout = data;
            REG_TABLE_DATA_LOW: table_low = data;
            REG_TABLE_DATA_HIGH: table_high = data;
            default: defined = 1'b0;
          endcase
        end
        OP_READ: begin
          case (address)
            REG_ID: read_data = 32'h4657_0100;
            REG_CONTROL: read_data = control;
            REG_PORT_RANGE: read_data = port_range;
            REG_TICK: read_data = tick;
            REG_TIMEOUT: read_data = timeout;
            REG_TABLE_DATA_LOW: read_data = table_low;
            REG_TABLE_DATA_HIGH: read_data = table_high;
            REG_STATS_PER_PORT: begin
              read_data = stats_per_port;
              reply.stats_unknown = stats_per_port == 0;
            end
            default: begin
              if (counter_address(address, port, index)) begin
                read_data = counters[port][index];
                reply.counter = 1'b1;
                reply.counter_port = port;
                reply.counter_index = index;
              end
              else
                defined = 1'b0;
            end
          endcase
          if (!defined)
            read_data = 32'h0;
          reply.beat[63:32] = {read_data[7:0], read_data[15:8], read_data[23:16], read_data[31:24]};
        end
        OP_POLICY: policy[address[9:8]][address[7:0]] = {table_high, table_low};
        default: defined = 1'b0;
      endcase
      reply.beat[7:0] = defined ? (opcode | 8'h80) : OP_REFUSED;
      return reply;
    endfunction

  endclass

endpackage
