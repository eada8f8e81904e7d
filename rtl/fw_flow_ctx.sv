module fw_flow_ctx
  import fw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_tables,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t      settings,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         key_valid,
  input  logic [55:0]  key_signature,
  input  logic         segment_valid,
  input  logic         segment_syn,
  input  logic         segment_fin,
  input  logic         segment_rst,
  input  logic [31:0]  segment_sequence,
  input  logic [15:0]  segment_length,

  input  block_t       block,
  input  logic         end_commit,
  input  logic [31:0]  context_remaining,
  input  logic [3:0]   context_count,
  input  logic [119:0] context_held,

  output logic         outcome_parse,
  output logic         outcome_drop,
  output logic [4:0]   outcome_reason,
  output logic         outcome_markable,
  output logic         outcome_blocked,
  output logic         outcome_write,
  output logic [7:0]   outcome_index,
  output logic [32:0]  start_remaining,
  output logic [3:0]   start_count,
  output logic [119:0] start_held,

  input  bist_bus_t    bist,
  input  logic [3:0]   bist_select,
  output logic [3:0]   bist_fail
);

  // connection entry, one address of the four srams
  //
  //   bits      field        sram
  //   255       valid        3
  //   254       blocked      3
  //   253:247   stamp        3
  //   246:243   held_count   3
  //   242:187   signature    3, 2
  //   186:155   expected     2
  //   154:123   remaining    2, 1
  //   122:3     held         1, 0
  //   2:0       unused       0
  typedef struct packed {
    logic         valid;
    logic         blocked;
    logic [6:0]   stamp;
    logic [3:0]   held_count;
    logic [55:0]  signature;
    logic [31:0]  expected;
    logic [31:0]  remaining;
    logic [119:0] held;
    logic [2:0]   unused;
  } entry_t;

  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_CONTEXT = 2'd1;
  localparam logic [1:0] WRITE_OPEN = 2'd2;
  localparam logic [1:0] WRITE_FREE = 2'd3;

  // tick and timeout
  logic [23:0] tick_count;
  logic [23:0] tick_last;
  logic [6:0]  now;
  logic [6:0]  timeout;
  logic        tick_done;
  logic        age_step;

  // The last count of a tick is registered, so that the tick's compare starts from registers.
  // A new TICK value takes effect a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_last <= 24'd1023;
    end else begin
      tick_last <= (settings.tick_cycles < 24'd1024) ? 24'd1023 : settings.tick_cycles - 24'd1;
    end
  end

  always_comb begin
    if (settings.flow_timeout == '0) begin
      timeout = 7'd1;
    end else if (settings.flow_timeout > 7'd64) begin
      timeout = 7'd64;
    end else begin
      timeout = settings.flow_timeout;
    end
  end

  assign tick_done = tick_count >= tick_last;
  assign age_step = tick_done & (now[5:0] == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      now <= '0;
    end else if (tick_done) begin
      tick_count <= '0;
      now <= now + 7'd1;
    end else begin
      tick_count <= tick_count + 24'd1;
    end
  end

  // entry ages in 64-tick steps
  logic [255:0] aging;
  logic [255:0] expired;

  // candidate reads in four cycles from the key, data two cycles later
  logic [55:0] signature;
  logic [2:0]  read_later;
  logic [3:0]  arrive_early;
  logic [3:0]  arrive;
  logic        candidates_done;
  logic        segment_ready;
  logic        evaluated;
  logic        evaluate;
  logic        read_now;
  logic [7:0]  read_index;
  logic        slot_select;

  assign read_now = key_valid | (|read_later);

  always_comb begin
    if (key_valid) begin
      read_index = key_signature[7:0];
    end else if (read_later[0]) begin
      read_index = signature[15:8];
    end else if (read_later[1]) begin
      read_index = signature[23:16];
    end else begin
      read_index = signature[31:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
      read_later <= '0;
      arrive_early <= '0;
      arrive <= '0;
      candidates_done <= 1'b0;
      segment_ready <= 1'b0;
      evaluated <= 1'b0;
      slot_select <= 1'b0;
    end else begin
      read_later <= {read_later[1:0], key_valid};
      arrive_early <= {read_later, key_valid};
      arrive <= arrive_early;
      if (key_valid) begin
        signature <= key_signature;
        slot_select <= ~slot_select;
        candidates_done <= 1'b0;
        segment_ready <= 1'b0;
        evaluated <= 1'b0;
      end else begin
        candidates_done <= candidates_done | arrive[3];
        segment_ready <= segment_ready | segment_valid;
        evaluated <= evaluated | evaluate;
      end
    end
  end

  // the rules wait for the segment's flags, which idle cycles in the frame may delay
  assign evaluate = candidates_done & segment_ready & ~evaluated;

  // write requests: frame end (with an optional move first) and blocked bit
  logic        frame_pending;
  logic [1:0]  frame_kind;
  logic [7:0]  frame_index;
  logic [6:0]  frame_stamp;
  logic        move_pending;
  logic [7:0]  move_index;
  logic        move_slot;
  logic        move_blocked;
  logic        block_pending;
  logic [7:0]  block_index;
  logic        frame_pending_hold;
  logic        move_pending_hold;
  logic        block_pending_hold;
  logic        frame_pending_next;
  logic        frame_written_next;
  logic [1:0]  frame_kind_next;
  logic [7:0]  frame_index_next;
  logic [6:0]  frame_stamp_next;
  logic        move_pending_next;
  logic        move_written_next;
  logic [7:0]  move_index_next;
  logic        move_slot_next;
  logic        move_blocked_next;
  logic        block_pending_next;
  logic        block_written_next;
  logic [7:0]  block_index_next;

  entry_t      slot [2];
  entry_t      open_entry;
  entry_t      context_entry;

  logic [31:0] outcome_expected;
  logic [55:0] outcome_signature;
  logic [1:0]  outcome_kind;
  logic        outcome_move;
  logic [7:0]  outcome_move_index;
  logic        outcome_slot;
  logic        outcome_move_blocked;

  always_comb begin
    open_entry = '0;
    open_entry.valid = 1'b1;
    open_entry.stamp = frame_stamp;
    open_entry.signature = outcome_signature;
    open_entry.expected = outcome_expected;
    context_entry = '0;
    context_entry.valid = 1'b1;
    context_entry.stamp = frame_stamp;
    context_entry.held_count = context_count;
    context_entry.expected = outcome_expected;
    context_entry.remaining = context_remaining;
    context_entry.held = context_held;
  end

  // The next lookup commits no earlier than a tracked frame's verdict, and a move in that cycle
  // renames the block. Indices are compared with both names before the late frame end picks one.
  logic       blocking;
  logic       renamed;
  logic [7:0] blocked_index;
  logic       block_stale;

  assign blocking = block.valid;
  assign renamed = end_commit & outcome_move & (outcome_index == block.flow_index);
  assign blocked_index = renamed ? outcome_move_index : block.flow_index;

  // candidate as it stands after the writes that its read did not see
  logic [63:0] read_data [4];
  entry_t      stored;
  entry_t      current;
  logic        arriving;
  logic [1:0]  arrive_step_next;
  logic [55:0] signature_next;
  logic [7:0]  arrive_index_next;
  logic [7:0]  age_index;
  logic [7:0]  arrive_index;
  logic        move_hit;
  logic        move_clear;
  logic        frame_hit;
  logic        block_hit;
  logic        frame_hit_next;
  logic        open_hit_next;
  logic        open_hit;
  logic        context_hit;
  logic        free_hit;
  logic        stored_live;

  assign stored = {read_data[3], read_data[2], read_data[1], read_data[0]};
  assign arriving = |arrive;

  // The index and the write requests that the next arrival meets are compared a cycle early.
  // The move hit is kept twice, once inverted, so that the candidate tests and the wide entry
  // multiplexer each have their own driver.
  always_comb begin
    arrive_step_next = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (arrive_early[k]) begin
        arrive_step_next = 2'(k);
      end
    end
  end

  assign signature_next = key_valid ? key_signature : signature;
  assign arrive_index_next = signature_next[8*arrive_step_next +: 8];

  // A key is never valid in the cycle before an arrival, so the age of the arriving index is
  // looked up from the registered signature, away from the key's fanout.
  assign age_index = signature[8*arrive_step_next +: 8];

  // The frame and move hits are formed for both outcomes of a frame end in this cycle, which
  // arrives late from the parser, and the frame end picks one.
  logic       frame_hit_hold;
  logic       frame_hit_commit;
  logic [1:0] frame_kind_hit;
  logic       move_hit_hold;
  logic       move_hit_commit;
  logic       move_hit_next;
  logic       block_hit_hold;
  logic       block_reopened;
  logic       block_hit_set;
  logic       block_hit_next;

  assign frame_hit_hold = (frame_pending_hold | frame_written_next) & (frame_index == arrive_index_next);
  assign frame_hit_commit = outcome_index == arrive_index_next;
  assign frame_hit_next = ~clear_tables & (end_commit ? frame_hit_commit : frame_hit_hold);
  assign frame_kind_hit = end_commit ? outcome_kind : frame_kind;
  assign open_hit_next = frame_hit_next & (frame_kind_hit == WRITE_OPEN);
  assign move_hit_hold = (move_pending_hold | move_written_next) & (move_index == arrive_index_next);
  assign move_hit_commit = (outcome_move | move_written_next) & (outcome_move_index == arrive_index_next);
  assign move_hit_next = ~clear_tables & (end_commit ? move_hit_commit : move_hit_hold);
  assign block_hit_hold = (block_pending_hold | block_written_next) & (block_index == arrive_index_next)
                        & ~block_reopened;
  assign block_hit_set = renamed ? (outcome_move_index == arrive_index_next)
                                 : (block.flow_index == arrive_index_next);
  assign block_hit_next = ~clear_tables & ((blocking & ~block_stale) ? block_hit_set : block_hit_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_index <= '0;
      move_hit <= 1'b0;
      move_clear <= 1'b1;
      frame_hit <= 1'b0;
      block_hit <= 1'b0;
      open_hit <= 1'b0;
      context_hit <= 1'b0;
      free_hit <= 1'b0;
      stored_live <= 1'b0;
    end else begin
      arrive_index <= arrive_index_next;
      move_hit <= move_hit_next;
      move_clear <= ~move_hit_next;
      frame_hit <= frame_hit_next;
      block_hit <= block_hit_next;
      open_hit <= open_hit_next;
      context_hit <= frame_hit_next & (frame_kind_hit == WRITE_CONTEXT);
      free_hit <= frame_hit_next & (frame_kind_hit != WRITE_OPEN) & (frame_kind_hit != WRITE_CONTEXT);
      stored_live <= ~move_hit_next & ~expired[age_index];
    end
  end

  always_comb begin
    current = stored;
    if (!move_clear) begin
      current = slot[move_slot];
      current.blocked = current.blocked | move_blocked;
    end
    if (frame_hit) begin
      case (frame_kind)
        WRITE_OPEN: begin
          current = open_entry;
        end
        WRITE_CONTEXT: begin
          current.stamp = context_entry.stamp;
          current.held_count = context_entry.held_count;
          current.expected = context_entry.expected;
          current.remaining = context_entry.remaining;
          current.held = context_entry.held;
        end
        default: begin
          current.valid = 1'b0;
        end
      endcase
    end
    if (block_hit) begin
      current.blocked = 1'b1;
    end
  end

  // candidate tests
  logic [255:0] occupied;
  logic         in_use;
  logic         matched;
  logic         block_hit_arrival;
  logic         way_found;
  logic [7:0]   way_index;
  logic         movable;

  // each source of the candidate is tested before the hits choose one
  logic        moved_valid;
  logic        moved_blocked;
  logic [6:0]  moved_stamp;
  logic [32:0] moved_total;
  logic [31:0] early_crc;
  logic        stored_fresh;
  logic        moved_fresh;
  logic        frame_fresh;
  logic        stored_same;
  logic        moved_same;
  logic        open_same;
  logic        base_valid;
  logic        base_fresh;
  logic        base_same;
  logic        base_blocked;
  logic        current_valid;
  logic        current_fresh;
  logic        current_same;
  logic        current_blocked;
  logic [31:0] stored_crc;
  logic        stored_way_found;
  logic [7:0]  stored_way_index;
  logic        early_way_found;
  logic [7:0]  early_way_index;

  assign stored_fresh = 7'(now - stored.stamp) < timeout;
  assign moved_fresh = 7'(now - moved_stamp) < timeout;
  assign frame_fresh = 7'(now - frame_stamp) < timeout;
  assign stored_same = stored.signature == signature;

  // The freshness tests share the timeout, so they are picked in and-or form, which synthesis
  // does not fold into one test of a multiplexed stamp.
  assign base_valid = move_hit ? moved_valid : stored.valid;
  assign base_fresh = (move_hit & moved_fresh) | (stored_live & stored_fresh);
  assign base_same = move_hit ? moved_same : stored_same;
  assign base_blocked = move_hit ? moved_blocked : stored.blocked;
  assign current_valid = open_hit | (~free_hit & base_valid);
  assign current_fresh = ((open_hit | context_hit) & frame_fresh)
                       | (~(open_hit | context_hit) & base_fresh);
  assign current_same = open_hit ? open_same : base_same;
  assign current_blocked = (~open_hit & base_blocked) | block_hit;

  assign in_use = current_valid & current_fresh;
  assign matched = in_use & current_same;
  assign block_hit_arrival = blocking & (renamed ? (outcome_move_index == arrive_index)
                                                 : (block.flow_index == arrive_index));
  assign stored_crc = stored.signature[31:0];

  // The occupancy of the stored entry's ways is looked up from the read data directly, and
  // that of an open or moved entry from its own register, so that no hit is on the way to the
  // 256-bit table.
  always_comb begin
    stored_way_found = 1'b0;
    stored_way_index = '0;
    early_way_found = 1'b0;
    early_way_index = '0;
    for (int j = 3; j >= 0; j--) begin
      if (!occupied[stored_crc[8*j +: 8]]) begin
        stored_way_found = 1'b1;
        stored_way_index = stored_crc[8*j +: 8];
      end
      if (!occupied[early_crc[8*j +: 8]]) begin
        early_way_found = 1'b1;
        early_way_index = early_crc[8*j +: 8];
      end
    end
    way_found = (open_hit | move_hit) ? early_way_found : stored_way_found;
    way_index = (open_hit | move_hit) ? early_way_index : stored_way_index;
  end

  assign movable = current_valid & way_found;

  logic [3:0]  candidate_match;
  logic [3:0]  candidate_free;
  logic [3:0]  candidate_blocked;
  logic [3:0]  candidate_movable;
  logic [7:0]  candidate_way [4];
  logic [3:0]  below;
  logic        earliest_match;
  logic        load_slot;

  // candidates before the arriving one
  always_comb begin
    below = 4'b0000;
    for (int k = 1; k < 4; k++) begin
      if (arrive[k]) begin
        below = (4'd1 << k) - 4'd1;
      end
    end
  end

  assign earliest_match = arriving & matched & ~(|(candidate_match & below));
  assign load_slot = arriving & ~(|(candidate_match & below))
                   & (matched | (movable & ~(|(candidate_movable & below))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_match <= '0;
      candidate_free <= '0;
      candidate_blocked <= '0;
      candidate_movable <= '0;
      for (int k = 0; k < 4; k++) begin
        candidate_way[k] <= '0;
      end
    end else if (key_valid) begin
      candidate_match <= '0;
      candidate_free <= '0;
      candidate_blocked <= '0;
      candidate_movable <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (arrive[k]) begin
          candidate_match[k] <= matched;
          candidate_free[k] <= ~in_use;
          candidate_blocked[k] <= current_blocked | block_hit_arrival;
          candidate_movable[k] <= movable;
          candidate_way[k] <= way_index;
        end else if (blocking && (renamed ? (outcome_move_index == signature[8*k +: 8])
                                          : (block.flow_index == signature[8*k +: 8]))) begin
          candidate_blocked[k] <= 1'b1;
        end
      end
    end
  end

  // The slot is loaded a cycle after the arrival, from a copy of the candidate. The sequence
  // rules read the first matching candidate's fields from their own registers instead.
  entry_t      arrival_entry;
  logic        load_pending;
  logic        load_target;
  logic [32:0] arrival_total;
  logic [32:0] slot_total [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_entry <= '0;
      load_pending <= 1'b0;
      load_target <= 1'b0;
    end else begin
      if (arriving) begin
        arrival_entry <= current;
      end
      load_pending <= load_slot;
      load_target <= slot_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot[0] <= '0;
      slot[1] <= '0;
      slot_total[0] <= '0;
      slot_total[1] <= '0;
    end else if (load_pending) begin
      slot[load_target] <= arrival_entry;
      slot_total[load_target] <= arrival_total;
    end
  end

  // The fields of the move slot that the candidate tests read are copied from the next state of
  // the slots and of the select, so that the tests do not wait for the 256-bit slot multiplexer.
  // The slot select follows a frame end, so both slots are read and compared before it picks.
  // verilator lint_off UNUSEDSIGNAL
  entry_t [1:0] slot_next;
  entry_t       moved_next;
  // verilator lint_on UNUSEDSIGNAL
  logic [32:0] slot_total_next [2];
  logic [1:0]  slot_same;
  logic [1:0]  slot_pick;
  logic [32:0] moved_total_next;
  logic [55:0] outcome_signature_next;

  // the signature compares of the move slot and the open entry are registered
  assign outcome_signature_next = evaluate ? signature : outcome_signature;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_next[k] = slot[k];
      slot_total_next[k] = slot_total[k];
      if (load_pending && load_target == k[0]) begin
        slot_next[k] = arrival_entry;
        slot_total_next[k] = arrival_total;
      end
    end
    for (int k = 0; k < 2; k++) begin
      slot_same[k] = slot_next[k].signature == signature_next;
    end
    slot_pick = {move_slot_next, ~move_slot_next};
    moved_next = move_slot_next ? slot_next[1] : slot_next[0];
    moved_total_next = move_slot_next ? slot_total_next[1] : slot_total_next[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved_valid <= 1'b0;
      moved_blocked <= 1'b0;
      moved_stamp <= '0;
      moved_total <= '0;
      early_crc <= '0;
      moved_same <= 1'b1;
      open_same <= 1'b1;
    end else begin
      moved_valid <= moved_next.valid;
      moved_blocked <= moved_next.blocked | move_blocked_next;
      moved_stamp <= moved_next.stamp;
      moved_total <= moved_total_next;
      if (open_hit_next) begin
        early_crc <= outcome_signature_next[31:0];
      end else begin
        early_crc <= moved_next.signature[31:0];
      end
      moved_same <= |(slot_pick & slot_same);
      open_same <= outcome_signature_next == signature_next;
    end
  end

  // the first matching candidate, kept from the cycle after its arrival
  logic [32:0] stored_total;
  logic [32:0] context_total;
  logic [32:0] current_total;

  // The stored sum is formed in two halves, the upper one for both carries, since it starts at
  // the read data.
  logic [16:0] stored_low;
  logic [16:0] stored_high;
  logic [16:0] stored_high_carry;

  assign stored_low = {1'b0, stored.remaining[15:0]} + {1'b0, stored.expected[15:0]};
  assign stored_high = {1'b0, stored.remaining[31:16]} + {1'b0, stored.expected[31:16]};
  assign stored_high_carry = {1'b0, stored.remaining[31:16]} + {1'b0, stored.expected[31:16]} + 17'd1;
  assign stored_total = {stored_low[16] ? stored_high_carry : stored_high, stored_low[15:0]};
  assign context_total = {1'b0, context_remaining} + {1'b0, outcome_expected};

  always_comb begin
    if (open_hit) begin
      current_total = {1'b0, outcome_expected};
    end else if (context_hit) begin
      current_total = context_total;
    end else if (move_hit) begin
      current_total = moved_total;
    end else begin
      current_total = stored_total;
    end
  end

  logic        match_pending;
  logic        match_kept;
  logic [31:0] match_expected;
  logic [32:0] match_total;

  // The choice between the candidate that matched in the last cycle and the kept one is made
  // after the sequence tests, with a select register of each sense. The and-or form keeps the
  // tests of the two sources apart in synthesis.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_total <= '0;
      match_pending <= 1'b0;
      match_kept <= 1'b1;
      match_expected <= '0;
      match_total <= '0;
    end else begin
      if (arriving) begin
        arrival_total <= current_total;
      end
      match_pending <= earliest_match;
      match_kept <= ~earliest_match;
      if (match_pending) begin
        match_expected <= arrival_entry.expected;
        match_total <= arrival_total;
      end
    end
  end

  // sequence rules
  logic        match_found;
  logic [1:0]  match_step;
  logic        free_found;
  logic [1:0]  free_step;
  logic        move_found;
  logic [1:0]  move_step;
  logic [31:0] segment_stop;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] arrival_ahead;
  logic [31:0] kept_ahead;
  logic [31:0] arrival_stop;
  logic [31:0] kept_stop;
  // verilator lint_on UNUSEDSIGNAL
  logic [32:0] arrival_difference;
  logic [32:0] kept_difference;
  logic        arrival_wrapped;
  logic        kept_wrapped;
  logic [32:0] arrival_start;
  logic [32:0] kept_start;
  logic        ahead_zero;
  logic        ahead_negative;
  logic        stop_zero;
  logic        stop_negative;
  logic        parse_next;
  logic        drop_next;
  logic [4:0]  reason_next;
  logic        markable_next;
  logic [1:0]  kind_next;
  logic [7:0]  index_next;
  logic        move_next;

  always_comb begin
    match_found = 1'b0;
    match_step = '0;
    free_found = 1'b0;
    free_step = '0;
    move_found = 1'b0;
    move_step = '0;
    for (int k = 3; k >= 0; k--) begin
      if (candidate_match[k]) begin
        match_found = 1'b1;
        match_step = 2'(k);
      end
      if (candidate_free[k]) begin
        free_found = 1'b1;
        free_step = 2'(k);
      end
      if (candidate_movable[k]) begin
        move_found = 1'b1;
        move_step = 2'(k);
      end
    end
  end

  // The segment's end is ready before its candidates arrive. A syn ends at seq + 1, so the
  // stop test also finds a repeated syn and gives the expected value of an opened entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_stop <= '0;
    end else if (segment_valid) begin
      segment_stop <= segment_sequence + {16'd0, segment_length & {16{~segment_syn}}}
                    + {31'd0, segment_fin | segment_syn};
    end
  end

  assign arrival_ahead = segment_sequence - arrival_entry.expected;
  assign kept_ahead = segment_sequence - match_expected;
  assign arrival_stop = segment_stop - arrival_entry.expected;
  assign kept_stop = segment_stop - match_expected;

  // The top bit is flipped when expected < seq, because the sequence space wrapped between them
  // and the 33-bit total less seq is then 2^32 short. The compare runs beside the chain.
  assign arrival_difference = arrival_total - {1'b0, segment_sequence};
  assign kept_difference = match_total - {1'b0, segment_sequence};
  assign arrival_wrapped = arrival_entry.expected < segment_sequence;
  assign kept_wrapped = match_expected < segment_sequence;
  assign arrival_start = {arrival_difference[32] ^ arrival_wrapped, arrival_difference[31:0]};
  assign kept_start = {kept_difference[32] ^ kept_wrapped, kept_difference[31:0]};

  assign ahead_zero = (match_pending & (segment_sequence == arrival_entry.expected))
                    | (match_kept & (segment_sequence == match_expected));
  assign ahead_negative = (match_pending & arrival_ahead[31]) | (match_kept & kept_ahead[31]);
  assign stop_zero = (match_pending & (segment_stop == arrival_entry.expected))
                   | (match_kept & (segment_stop == match_expected));
  assign stop_negative = (match_pending & arrival_stop[31]) | (match_kept & kept_stop[31]);

  always_comb begin
    parse_next = 1'b0;
    drop_next = 1'b0;
    reason_next = REASON_SCREENED;
    markable_next = 1'b0;
    kind_next = WRITE_NONE;
    index_next = signature[8*match_step +: 8];
    move_next = 1'b0;
    if (match_found && candidate_blocked[match_step]) begin
      drop_next = 1'b1;
      reason_next = REASON_TCP_BLOCKED;
    end else if (segment_syn) begin
      // a syn never writes over a live entry
      if (segment_length != '0) begin
        drop_next = 1'b1;
        reason_next = REASON_BAD_HEADER;
      end else if (match_found && stop_zero) begin
        markable_next = 1'b1;
        reason_next = REASON_NO_NEW_BYTES;
      end else if (match_found) begin
        drop_next = 1'b1;
        reason_next = REASON_TCP_SYN_LIVE;
      end else if (free_found) begin
        kind_next = WRITE_OPEN;
        index_next = signature[8*free_step +: 8];
      end else if (move_found) begin
        kind_next = WRITE_OPEN;
        index_next = signature[8*move_step +: 8];
        move_next = 1'b1;
      end else begin
        drop_next = 1'b1;
        reason_next = REASON_TCP_TABLE_FULL;
      end
    end else if (!match_found) begin
      drop_next = 1'b1;
      reason_next = REASON_TCP_UNKNOWN;
    end else if (segment_rst && ahead_zero) begin
      markable_next = 1'b1;
      kind_next = WRITE_FREE;
    end else if (!ahead_zero && !ahead_negative) begin
      drop_next = 1'b1;
      reason_next = REASON_TCP_AHEAD;
    end else if (stop_zero || stop_negative) begin
      markable_next = 1'b1;
      reason_next = REASON_NO_NEW_BYTES;
    end else begin
      markable_next = 1'b1;
      parse_next = 1'b1;
      kind_next = WRITE_CONTEXT;
    end
  end

  logic [4:0] decided_reason;
  logic       syn_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_parse <= 1'b0;
      outcome_drop <= 1'b0;
      decided_reason <= '0;
      syn_live <= 1'b0;
      outcome_markable <= 1'b0;
      outcome_kind <= WRITE_NONE;
      outcome_index <= '0;
      outcome_move <= 1'b0;
      outcome_move_index <= '0;
      outcome_move_blocked <= 1'b0;
      outcome_slot <= 1'b0;
      outcome_expected <= '0;
      outcome_signature <= '0;
      start_remaining <= '0;
    end else if (evaluate) begin
      outcome_parse <= parse_next;
      outcome_drop <= drop_next;
      decided_reason <= reason_next;
      syn_live <= segment_syn & match_found;
      outcome_markable <= markable_next;
      outcome_kind <= kind_next;
      outcome_index <= index_next;
      outcome_move <= move_next;
      outcome_move_index <= candidate_way[move_step];
      outcome_move_blocked <= candidate_blocked[move_step];
      outcome_slot <= slot_select;
      outcome_expected <= segment_stop;
      outcome_signature <= signature;
      start_remaining <= ({33{match_pending}} & arrival_start) | ({33{match_kept}} & kept_start);
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  entry_t started;
  // verilator lint_on UNUSEDSIGNAL

  assign outcome_write = outcome_kind != WRITE_NONE;
  assign started = slot[outcome_slot];
  assign start_count = started.held_count;
  assign start_held = started.held;

  // blocked while in the front end
  logic blocked_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_flag <= 1'b0;
    end else if (evaluate) begin
      blocked_flag <= block.valid & (block.flow_index == index_next);
    end else if (block.valid && block.flow_index == outcome_index) begin
      blocked_flag <= 1'b1;
    end
  end

  // An outcome of the segment's own entry, found live and not blocked at the lookup: every one
  // that can be marked, TCP_AHEAD, and a syn of a live entry (TCP_SYN_LIVE, a repeated syn and a
  // syn with payload). Only such a segment is dropped as blocked when its entry is blocked while
  // it is in the front end. A syn that opens an entry, TCP_UNKNOWN and TCP_TABLE_FULL found none.
  // The frame in the outcome register during a renaming commit is that syn, which is never marked.
  logic outcome_found;

  assign outcome_found = outcome_markable | (decided_reason == REASON_TCP_AHEAD)
                       | (syn_live & (decided_reason != REASON_TCP_BLOCKED));
  assign outcome_blocked = outcome_found & (blocked_flag | (block.valid & (block.flow_index == outcome_index)));
  assign outcome_reason = decided_reason;

  // occupancy and requests at the frame end; a block for an entry that a syn reopens is stale
  assign block_stale = end_commit & (outcome_kind == WRITE_OPEN)
                     & (renamed ? (outcome_index == outcome_move_index) : (outcome_index == block.flow_index));

  // A block that waits for its write when a syn reopens its index belongs to an earlier frame.
  // The syn cancels it, and an occupant that the syn moves takes the blocked bit along, so the
  // move writes the entry as it stands in the srams.
  assign block_reopened = end_commit & (outcome_kind == WRITE_OPEN) & (outcome_index == block_index);

  logic       write_now;
  logic [1:0] write_pick;
  localparam logic [1:0] PICK_MOVE = 2'd0;
  localparam logic [1:0] PICK_FRAME = 2'd1;
  localparam logic [1:0] PICK_BLOCK = 2'd2;

  assign write_now = ~read_now & (move_pending | frame_pending | block_pending);

  always_comb begin
    if (move_pending) begin
      write_pick = PICK_MOVE;
    end else if (frame_pending) begin
      write_pick = PICK_FRAME;
    end else begin
      write_pick = PICK_BLOCK;
    end
  end

  // next state of the write requests
  assign frame_pending_hold = frame_pending & ~(write_now & (write_pick == PICK_FRAME));
  assign move_pending_hold = move_pending & ~(write_now & (write_pick == PICK_MOVE));
  assign block_pending_hold = block_pending & ~(write_now & (write_pick == PICK_BLOCK));

  always_comb begin
    frame_pending_next = frame_pending;
    frame_kind_next = frame_kind;
    frame_index_next = frame_index;
    frame_stamp_next = frame_stamp;
    move_pending_next = move_pending;
    move_index_next = move_index;
    move_slot_next = move_slot;
    move_blocked_next = move_blocked;
    block_pending_next = block_pending;
    block_index_next = block_index;
    if (clear_tables) begin
      frame_pending_next = 1'b0;
      frame_written_next = 1'b0;
      move_pending_next = 1'b0;
      move_written_next = 1'b0;
      block_pending_next = 1'b0;
      block_written_next = 1'b0;
    end else begin
      move_written_next = write_now & (write_pick == PICK_MOVE);
      frame_written_next = write_now & (write_pick == PICK_FRAME);
      block_written_next = write_now & (write_pick == PICK_BLOCK);
      move_pending_next = move_pending_hold;
      frame_pending_next = frame_pending_hold;
      block_pending_next = block_pending_hold;
      if (end_commit) begin
        frame_pending_next = 1'b1;
        frame_kind_next = outcome_kind;
        frame_index_next = outcome_index;
        frame_stamp_next = now;
        move_pending_next = outcome_move;
        move_index_next = outcome_move_index;
        move_slot_next = outcome_slot;
        move_blocked_next = outcome_move_blocked | blocked_flag;
      end
      if (block_reopened) begin
        block_pending_next = 1'b0;
      end
      if (blocking && !block_stale) begin
        block_pending_next = 1'b1;
        block_index_next = blocked_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      frame_kind <= WRITE_NONE;
      frame_index <= '0;
      frame_stamp <= '0;
      move_pending <= 1'b0;
      move_index <= '0;
      move_slot <= 1'b0;
      move_blocked <= 1'b0;
      block_pending <= 1'b0;
      block_index <= '0;
    end else begin
      frame_pending <= frame_pending_next;
      frame_kind <= frame_kind_next;
      frame_index <= frame_index_next;
      frame_stamp <= frame_stamp_next;
      move_pending <= move_pending_next;
      move_index <= move_index_next;
      move_slot <= move_slot_next;
      move_blocked <= move_blocked_next;
      block_pending <= block_pending_next;
      block_index <= block_index_next;
    end
  end

  // The frame end reaches the 256 occupancy bits through sixteen group strobes.
  logic [15:0] commit_group;
  logic [15:0] move_group;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      commit_group[group] = end_commit & (outcome_index[7:4] == 4'(group));
      move_group[group] = end_commit & outcome_move & (outcome_move_index[7:4] == 4'(group));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (clear_tables) begin
      occupied <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (move_group[i / 16] && outcome_move_index[3:0] == 4'(i)) begin
          occupied[i] <= 1'b1;
        end else if (commit_group[i / 16] && outcome_index[3:0] == 4'(i)) begin
          occupied[i] <= outcome_kind != WRITE_FREE;
        end
      end
    end
  end

  // The 7-bit stamp wraps after 128 ticks and entries are never swept. Each entry therefore also
  // counts 64-tick steps from its write, and after two steps it is expired whatever its stamp.
  // A moved entry keeps its stamp and takes the count of its old index.
  logic source_aging;
  logic source_expired;

  assign source_aging = aging[outcome_index] | age_step;
  assign source_expired = expired[outcome_index] | (aging[outcome_index] & age_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging <= '0;
      expired <= '0;
    end else if (clear_tables) begin
      aging <= '0;
      expired <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (move_group[i / 16] && outcome_move_index[3:0] == 4'(i)) begin
          aging[i] <= source_aging;
          expired[i] <= source_expired;
        end else if (commit_group[i / 16] && outcome_index[3:0] == 4'(i)) begin
          aging[i] <= age_step;
          expired[i] <= 1'b0;
        end else if (age_step) begin
          aging[i] <= 1'b1;
          expired[i] <= aging[i];
        end
      end
    end
  end

  // sram ports
  entry_t     write_entry;
  entry_t     write_mask;
  logic [7:0] write_index;
  logic       sram_enable;
  logic [7:0] sram_address;

  always_comb begin
    write_entry = '0;
    write_mask = '0;
    write_index = block_index;
    case (write_pick)
      PICK_MOVE: begin
        write_entry = slot[move_slot];
        write_entry.blocked = write_entry.blocked | move_blocked;
        write_mask = '1;
        write_index = move_index;
      end
      PICK_FRAME: begin
        write_index = frame_index;
        case (frame_kind)
          WRITE_OPEN: begin
            write_entry = open_entry;
            write_mask = '1;
          end
          WRITE_CONTEXT: begin
            write_entry = context_entry;
            write_mask.stamp = '1;
            write_mask.held_count = '1;
            write_mask.expected = '1;
            write_mask.remaining = '1;
            write_mask.held = '1;
          end
          default: begin
            write_mask.valid = 1'b1;
          end
        endcase
      end
      default: begin
        write_entry.blocked = 1'b1;
        write_mask.blocked = 1'b1;
      end
    endcase
  end

  assign sram_enable = read_now | write_now;
  assign sram_address = read_now ? read_index : write_index;

  fw_sram u_sram_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sram_enable),
    .write       (write_now),
    .address     (sram_address),
    .write_data  (write_entry[63:0]),
    .write_mask  (write_mask[63:0]),
    .read_data   (read_data[0]),
    .bist        (bist),
    .bist_select (bist_select[0]),
    .bist_fail   (bist_fail[0])
  );

  fw_sram u_sram_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sram_enable),
    .write       (write_now),
    .address     (sram_address),
    .write_data  (write_entry[127:64]),
    .write_mask  (write_mask[127:64]),
    .read_data   (read_data[1]),
    .bist        (bist),
    .bist_select (bist_select[1]),
    .bist_fail   (bist_fail[1])
  );

  fw_sram u_sram_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sram_enable),
    .write       (write_now),
    .address     (sram_address),
    .write_data  (write_entry[191:128]),
    .write_mask  (write_mask[191:128]),
    .read_data   (read_data[2]),
    .bist        (bist),
    .bist_select (bist_select[2]),
    .bist_fail   (bist_fail[2])
  );

  fw_sram u_sram_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sram_enable),
    .write       (write_now),
    .address     (sram_address),
    .write_data  (write_entry[255:192]),
    .write_mask  (write_mask[255:192]),
    .read_data   (read_data[3]),
    .bist        (bist),
    .bist_select (bist_select[3]),
    .bist_fail   (bist_fail[3])
  );

endmodule
