module fw_parser
  import fw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  beat_t        staged_beat,
  input  beat_t        payload_beat,

  input  logic         descriptor_valid,
  input  logic         descriptor_tcp,
  input  logic         descriptor_clean,
  input  logic [16:0]  payload_offset,
  input  logic [16:0]  payload_end,

  input  logic         summary_valid,
  input  logic         summary_drop,
  input  logic [4:0]   summary_reason,
  input  logic         summary_tcp,
  input  logic         summary_checksum_bad,

  input  logic         outcome_parse,
  input  logic         outcome_drop,
  input  logic [4:0]   outcome_reason,
  input  logic         outcome_markable,
  input  logic         outcome_blocked,
  input  logic         outcome_write,
  input  logic [7:0]   outcome_index,
  input  logic [32:0]  start_remaining,
  input  logic [3:0]   start_count,
  input  logic [119:0] start_held,

  output message_t     message,
  output frame_end_t   frame_end,
  output logic         end_commit,
  output logic [31:0]  context_remaining,
  output logic [3:0]   context_count,
  output logic [119:0] context_held
);

  // descriptor mark, aligned with the staged beat that completed the header
  logic [3:0] mark_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_delay <= '0;
    end else begin
      mark_delay <= {mark_delay[2:0], descriptor_valid};
    end
  end

  // payload span of the staged beat
  logic [13:0] next_index;
  logic [13:0] index_now;
  logic        frame_marked;
  logic        frame_tcp;
  logic        frame_clean;
  logic        loaded;
  logic        marked_now;
  logic        tcp_now;
  logic        clean_now;
  logic        loaded_now;
  logic [17:0] offset_gap;
  logic [17:0] end_gap;
  logic        started;
  logic [2:0]  span_low;
  logic [3:0]  span_high;
  logic [3:0]  keep_count;
  logic        load_now;
  logic        done_now;
  logic [7:0]  staged_keep;

  assign staged_keep = staged_beat.keep;
  assign index_now = staged_beat.first ? '0 : next_index;
  assign marked_now = mark_delay[3] | (frame_marked & ~staged_beat.first);
  assign tcp_now = mark_delay[3] ? descriptor_tcp : frame_tcp;
  assign clean_now = mark_delay[3] ? descriptor_clean : frame_clean;
  assign loaded_now = loaded & ~staged_beat.first;
  assign offset_gap = {1'b0, payload_offset} - {1'b0, index_now, 3'b000};
  assign end_gap = {1'b0, payload_end} - {1'b0, index_now, 3'b000};
  assign started = offset_gap[17] | (offset_gap[16:3] == '0);

  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 8; i++) begin
      keep_count = keep_count + {3'd0, staged_keep[i]};
    end
    if (offset_gap[17] || !started) begin
      span_low = '0;
    end else begin
      span_low = offset_gap[2:0];
    end
    if (end_gap[17] || end_gap == '0) begin
      span_high = '0;
    end else if (end_gap[16:3] != '0) begin
      span_high = 4'd8;
    end else begin
      span_high = end_gap[3:0];
    end
    if (span_high > keep_count) begin
      span_high = keep_count;
    end
    if (!(staged_beat.valid && marked_now && clean_now && started) || span_high < {1'b0, span_low}) begin
      span_high = {1'b0, span_low};
    end
  end

  assign load_now = staged_beat.valid & marked_now & ~loaded_now & (started | staged_beat.last);
  assign done_now = staged_beat.valid & marked_now & (payload_end != payload_offset)
                  & ~end_gap[17] & (end_gap != '0) & (end_gap <= 18'd8);

  logic        pre_valid;
  logic        pre_last;
  logic        pre_kept;
  logic        pre_started;
  logic        pre_fresh;
  logic        pre_held_new;
  logic        pre_held_unstarted;
  logic        pre_done;
  logic        pre_tcp;
  logic        pre_clean;
  logic        pre_near_end;
  logic [2:0]  pre_low;
  logic [3:0]  pre_high;
  logic [3:0]  pre_span;
  logic [16:0] pre_end_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      frame_marked <= 1'b0;
      frame_tcp <= 1'b0;
      frame_clean <= 1'b0;
      loaded <= 1'b0;
      pre_valid <= 1'b0;
      pre_last <= 1'b0;
      pre_kept <= 1'b1;
      pre_started <= 1'b0;
      pre_fresh <= 1'b0;
      pre_held_new <= 1'b0;
      pre_held_unstarted <= 1'b1;
      pre_done <= 1'b0;
      pre_tcp <= 1'b0;
      pre_clean <= 1'b0;
      pre_near_end <= 1'b0;
      pre_low <= '0;
      pre_high <= '0;
      pre_span <= '0;
      pre_end_gap <= '0;
    end else begin
      if (staged_beat.valid) begin
        if (index_now != '1) begin
          next_index <= index_now + 14'd1;
        end
        frame_marked <= marked_now;
        frame_tcp <= tcp_now;
        frame_clean <= clean_now;
        loaded <= loaded_now | load_now;
      end
      pre_valid <= staged_beat.valid;
      pre_last <= staged_beat.valid & staged_beat.last;
      pre_kept <= ~load_now;
      pre_started <= load_now & tcp_now;
      pre_fresh <= load_now & ~tcp_now;
      pre_held_new <= load_now;
      pre_held_unstarted <= ~(load_now & tcp_now);
      pre_done <= done_now;
      pre_tcp <= tcp_now;
      pre_clean <= clean_now;
      pre_near_end <= ~end_gap[17] & (end_gap <= 18'd16);
      pre_low <= span_low;
      pre_high <= span_high;
      pre_span <= span_high - {1'b0, span_low};
      pre_end_gap <= end_gap[16:0];
    end
  end

  // stream state: body bytes to skip, then header bytes collected
  logic         active;
  logic [32:0]  remaining;
  logic         remaining_small;
  logic [3:0]   count;
  logic [3:0]   count_inverted;
  logic [7:0]   held [15];

  // The state comes from one of three sources: the kept registers, a segment's context from the
  // flow table, or nothing for a new udp frame. Each source is stepped on its own, and one-hot
  // select registers pick the results. The held bytes use inverted copies of the selects, and
  // the byte masks an inverted copy of the count, which synthesis does not merge with the
  // originals. The and-or form keeps the three steps apart.
  typedef struct packed {
    logic        active;
    logic        complete;
    logic        partial;
    logic [14:0] front;
    logic [14:0] fill_mask;
    logic [14:0] restart_mask;
    logic [2:0]  shift_fill;
    logic [2:0]  shift_next;
    logic [32:0] remaining_next;
    logic        small_next;
    logic [3:0]  count_next;
    logic [31:0] length;
    logic        too_short;
    logic [16:0] space;
  } step_t;

  localparam int STEP_WIDTH = $bits(step_t);

  // Bytes are taken from the beat only when fewer body bytes remain than the span holds, and
  // then the skip equals the remaining count. The lane shifts assume that case. The high part of
  // a count less at most eight borrows at most one.
  function automatic step_t step(
    input logic        source_active,
    input logic [32:0] source_remaining,
    input logic        high_zero,
    input logic [3:0]  source_count,
    input logic [3:0]  mask_count,
    input logic [31:0] length,
    input logic [2:0]  low,
    input logic [3:0]  high,
    input logic [3:0]  span_in,
    input logic [16:0] source_end_gap
  );
    step_t       result;
    logic [3:0]  span;
    logic [3:0]  skip;
    logic [3:0]  avail;
    logic [4:0]  need;
    logic [3:0]  header_end;
    logic [3:0]  tail;
    logic        body_fits;
    logic [3:0]  tail_after;
    logic [3:0]  low_after;
    logic [14:0] front;
    logic [14:0] fill_mask;
    logic [14:0] restart_mask;

    span = source_active ? span_in : '0;
    if (high_zero && {1'b0, source_remaining[2:0]} < span) begin
      skip = {1'b0, source_remaining[2:0]};
    end else begin
      skip = span;
    end
    avail = span - skip;
    need = 5'd16 - {1'b0, source_count};
    header_end = {1'b0, low} + {1'b0, source_remaining[2:0]} + need[3:0];
    tail = high - header_end;
    body_fits = (length[31:3] == 29'd1) & ({1'b0, length[2:0]} <= tail);
    tail_after = tail - {1'b0, length[2:0]};

    result.active = source_active;
    result.complete = source_active & ({1'b0, avail} >= need);
    result.shift_fill = low + source_remaining[2:0] - source_count[2:0];
    result.shift_next = low + source_remaining[2:0] - source_count[2:0] + length[2:0];
    if (result.complete) begin
      low_after = {1'b0, length[2:0]} - tail;
      if (body_fits) begin
        result.remaining_next = '0;
        result.small_next = 1'b1;
      end else if (low_after[3]) begin
        result.remaining_next = {1'b0, length[31:3] - 29'd2, low_after[2:0]};
        result.small_next = length[31:3] == 29'd2;
      end else begin
        result.remaining_next = {1'b0, length[31:3] - 29'd1, low_after[2:0]};
        result.small_next = length[31:3] == 29'd1;
      end
      result.count_next = body_fits ? tail_after : '0;
    end else begin
      low_after = {1'b0, source_remaining[2:0]} - skip;
      if (low_after[3]) begin
        result.remaining_next = {source_remaining[32:3] - 30'd1, low_after[2:0]};
        result.small_next = source_remaining[32:3] == 30'd1;
      end else begin
        result.remaining_next = {source_remaining[32:3], low_after[2:0]};
        result.small_next = high_zero;
      end
      result.count_next = source_count + avail;
    end
    for (int j = 0; j < 15; j++) begin
      front[j] = 4'(j) < mask_count;
      restart_mask[j] = result.complete & body_fits & (4'(j) < tail_after);
      fill_mask[j] = ~result.complete & (5'(j) >= {1'b0, mask_count})
                   & (5'(j) < {1'b0, mask_count} + {1'b0, avail});
    end
    result.front = front;
    result.fill_mask = fill_mask;
    result.restart_mask = restart_mask;
    result.partial = source_active & ~result.complete & (result.count_next != '0);
    result.length = length;
    result.too_short = length < 32'd8;
    result.space = source_end_gap - {13'd0, header_end};
    return result;
  endfunction

  step_t        kept_step;
  step_t        started_step;
  step_t        fresh_step;
  step_t        chosen;
  logic [7:0]   held_in [15];
  logic [63:0]  payload_data;
  logic [14:0]  front;
  logic [14:0]  fill_mask;
  logic [14:0]  restart_mask;
  logic [7:0]   lane [8];
  logic [7:0]   fill [8];
  logic [7:0]   restart [8];
  logic [7:0]   header [16];
  logic         bad_basic;
  logic         partial;
  logic         active_next;
  logic [7:0]   held_next [15];

  assign kept_step = step(active, remaining, remaining_small, count, ~count_inverted,
                          {held[4], held[5], held[6], held[7]}, pre_low, pre_high, pre_span, pre_end_gap);
  assign started_step = step(pre_clean & outcome_parse, start_remaining, start_remaining[32:3] == '0,
                             start_count, start_count,
                             {start_held[39:32], start_held[47:40], start_held[55:48], start_held[63:56]},
                             pre_low, pre_high, pre_span, pre_end_gap);
  assign fresh_step = step(pre_clean, '0, 1'b1, '0, '0, '0, pre_low, pre_high, pre_span, pre_end_gap);
  assign chosen = ({STEP_WIDTH{pre_kept}} & kept_step) | ({STEP_WIDTH{pre_started}} & started_step)
                | ({STEP_WIDTH{pre_fresh}} & fresh_step);

  assign payload_data = payload_beat.data;
  assign front = chosen.front;
  assign fill_mask = chosen.fill_mask;
  assign restart_mask = chosen.restart_mask;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      held_in[i] = ({8{~pre_held_new}} & held[i]) | ({8{~pre_held_unstarted}} & start_held[8*i +: 8]);
    end
    for (int i = 0; i < 8; i++) begin
      lane[i] = payload_data[8*i +: 8];
    end
    for (int j = 0; j < 8; j++) begin
      fill[j] = lane[3'(j + int'(chosen.shift_fill))];
      restart[j] = lane[3'(j + int'(chosen.shift_next))];
    end
    for (int i = 0; i < 16; i++) begin
      if (i < 15 && front[i % 15]) begin
        header[i] = held_in[i % 15];
      end else begin
        header[i] = fill[i % 8];
      end
    end
    bad_basic = chosen.too_short | (header[12] != 8'd1)
              | ((header[14] != TYPE_REQUEST) & (header[14] != TYPE_REQUEST_NO_RETURN)
                 & (header[14] != TYPE_NOTIFICATION) & (header[14] != TYPE_RESPONSE)
                 & (header[14] != TYPE_ERROR));
    for (int j = 0; j < 15; j++) begin
      if (restart_mask[j]) begin
        held_next[j] = restart[j % 8];
      end else if (fill_mask[j]) begin
        held_next[j] = fill[j % 8];
      end else begin
        held_next[j] = held_in[j];
      end
    end
    active_next = chosen.active & ~(chosen.complete & bad_basic) & ~pre_last;
    partial = ~pre_tcp & pre_done & chosen.partial;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= '0;
      remaining_small <= 1'b1;
      count <= '0;
      count_inverted <= '1;
      for (int i = 0; i < 15; i++) begin
        held[i] <= '0;
      end
    end else if (pre_valid) begin
      active <= active_next;
      remaining <= chosen.remaining_next;
      remaining_small <= chosen.small_next;
      count <= chosen.count_next;
      count_inverted <= ~chosen.count_next;
      for (int i = 0; i < 15; i++) begin
        held[i] <= held_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      context_held[8*i +: 8] = held[i];
    end
  end

  assign context_remaining = remaining[31:0];
  assign context_count = count;

  // the entry keeps 32 bits, and a parsed segment ends with fewer bytes to skip than it held
  always @(posedge clk) begin
    if (rst_n && end_commit && outcome_parse) begin
      assert (!remaining[32]);
    end
  end

  // header fields to the checking stage
  logic         rec_valid;
  logic         rec_last;
  logic [13:0]  rec_user;
  logic         rec_complete;
  logic         rec_partial;
  logic         rec_bad;
  logic         rec_udp;
  logic         rec_near_end;
  logic [15:0]  rec_service;
  logic [15:0]  rec_method;
  logic [15:0]  rec_client;
  logic [15:0]  rec_session;
  logic [7:0]   rec_type;
  logic [31:0]  rec_length;
  logic [16:0]  rec_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      rec_user <= '0;
      rec_complete <= 1'b0;
      rec_partial <= 1'b0;
      rec_bad <= 1'b0;
      rec_udp <= 1'b0;
      rec_near_end <= 1'b0;
      rec_service <= '0;
      rec_method <= '0;
      rec_client <= '0;
      rec_session <= '0;
      rec_type <= '0;
      rec_length <= '0;
      rec_space <= '0;
    end else begin
      rec_valid <= pre_valid;
      rec_last <= pre_last;
      rec_user <= payload_beat.user;
      rec_complete <= pre_valid & chosen.complete;
      rec_partial <= pre_valid & partial;
      rec_bad <= bad_basic;
      rec_udp <= ~pre_tcp;
      rec_near_end <= pre_near_end;
      rec_service <= {header[0], header[1]};
      rec_method <= {header[2], header[3]};
      rec_client <= {header[8], header[9]};
      rec_session <= {header[10], header[11]};
      rec_type <= header[14];
      rec_length <= chosen.length;
      rec_space <= chosen.space;
    end
  end

  // udp overrun, and a too_short tail that would follow a record too closely
  logic [31:0]  body;
  logic         overrun;
  logic [31:0]  trailer;
  logic         merge;
  logic         stopped;
  logic         record_valid;
  logic         record_bad;

  assign body = rec_length - 32'd8;
  assign overrun = rec_udp & (body > {15'd0, rec_space});
  assign trailer = {15'd0, rec_space} - body;
  assign merge = rec_udp & rec_near_end & ~overrun & (trailer != '0) & (trailer < 32'd16);
  assign record_valid = ~stopped & (rec_complete | rec_partial);
  assign record_bad = rec_partial | rec_bad | overrun | merge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else if (rec_valid && rec_last) begin
      stopped <= 1'b0;
    end else if (record_valid && record_bad) begin
      stopped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message <= '0;
    end else begin
      message.valid <= record_valid;
      message.bad <= record_bad;
      message.service <= rec_service;
      message.method <= rec_method;
      message.client <= rec_client;
      message.session <= rec_session;
      message.message_type <= rec_type;
    end
  end

  // frame summary delayed to the end of the parser
  localparam int SUMMARY_WIDTH = 9;

  logic [SUMMARY_WIDTH-1:0] summary_delay [4];
  logic                     late_valid;
  logic                     late_drop;
  logic [4:0]               late_reason;
  logic                     late_tcp;
  logic                     late_checksum_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        summary_delay[i] <= '0;
      end
    end else begin
      summary_delay[0] <= {summary_valid, summary_drop, summary_reason, summary_tcp, summary_checksum_bad};
      for (int i = 1; i < 4; i++) begin
        summary_delay[i] <= summary_delay[i-1];
      end
    end
  end

  assign {late_valid, late_drop, late_reason, late_tcp, late_checksum_bad} = summary_delay[3];

  // frame result
  logic        frame_drop;
  logic [4:0]  frame_reason;

  always_comb begin
    frame_drop = late_drop;
    frame_reason = late_reason;
    if (late_tcp) begin
      // A segment whose entry is blocked while it is in the front end ranks behind the TCP
      // checksum and ahead of every lookup outcome. A drop at the lookup ranks ahead of the
      // checksum.
      if (outcome_blocked) begin
        frame_drop = 1'b1;
        frame_reason = late_checksum_bad ? REASON_CHECKSUM : REASON_TCP_BLOCKED;
      end else if (outcome_drop) begin
        frame_drop = 1'b1;
        frame_reason = outcome_reason;
      end else if (late_checksum_bad) begin
        frame_drop = 1'b1;
        frame_reason = REASON_CHECKSUM;
      end else begin
        frame_drop = 1'b0;
        frame_reason = outcome_reason;
      end
    end
  end

  // The frame end's own terms are registered a cycle early, so that only the outcome, and a
  // block in this cycle, remain in the path to the flow table.
  logic commit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ready <= 1'b0;
    end else begin
      commit_ready <= pre_valid & pre_last & summary_delay[2][1] & ~summary_delay[2][0];
    end
  end

  assign end_commit = commit_ready & outcome_write & ~outcome_drop & ~(outcome_markable & outcome_blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= '0;
    end else begin
      frame_end.valid <= rec_valid & rec_last;
      frame_end.tag <= rec_user[13:4];
      frame_end.port <= rec_user[3:0];
      frame_end.drop <= frame_drop;
      frame_end.reason <= frame_reason;
      frame_end.tracked <= late_tcp & ~frame_drop & outcome_parse;
      frame_end.flow_index <= outcome_index;
    end
  end

  // a frame end always meets its own summary
  always @(posedge clk) begin
    if (rst_n && rec_valid && rec_last) begin
      assert (late_valid);
    end
  end

endmodule
