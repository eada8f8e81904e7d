module fw_lookup
  import fw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tables_busy,
  input  logic [1:0]  default_action,
  input  logic [23:0] tick_cycles,
  input  logic [6:0]  session_limit,
  input  logic [6:0]  pending_limit,
  input  message_t    message,

  input  logic        management_write,
  input  logic [9:0]  management_address,
  input  logic [63:0] management_data,

  output logic        policy_read,
  output logic [7:0]  policy_read_set,
  output logic        policy_write,
  output logic [9:0]  policy_write_address,
  output logic [63:0] policy_write_data,
  output logic [15:0] policy_service,
  output logic [7:0]  policy_method_high,
  output logic [15:0] policy_client,
  input  logic        policy_found,
  input  logic [1:0]  policy_action,
  input  logic        policy_in_range,

  output logic        odd,
  output logic        table_read,
  output logic [8:0]  read_index,
  output logic [7:0]  read_set,
  output logic        decide,
  output logic        sweep,
  output logic [15:0] service,
  output logic [15:0] method,
  output logic [15:0] client,
  output logic [15:0] session,
  output logic [7:0]  decision_set,
  output logic [15:0] now,
  output logic [6:0]  session_timeout,
  output logic [6:0]  pending_timeout,
  output logic        pending_stale,
  output logic        session_write,
  output logic        pending_insert,
  output logic        pending_clear,
  input  logic        order_ok,
  input  logic        pending_full,
  input  logic        pending_matched,

  output logic        result_valid,
  output logic        result_allowed,
  output logic [4:0]  result_reason
);

  typedef struct packed {
    logic        valid;
    logic        sweep;
    logic        bad;
    logic        request;
    logic        no_return;
    logic        response;
    logic        pending_stale;
    logic [15:0] service;
    logic [15:0] method;
    logic [15:0] client;
    logic [15:0] session;
  } operation_t;

  message_t    held;
  message_t    record;
  logic        record_enter;
  logic        sweep_enter;
  logic [8:0]  sweep_pointer;
  logic [7:0]  entering_set;
  logic [255:0] visited_current;
  logic [255:0] visited_previous;
  logic        epoch_end;
  logic        visit;
  logic [7:0]  visit_set;
  operation_t  entering;
  operation_t  issued;
  operation_t  deciding;
  logic [23:0] tick_limit;
  logic [23:0] tick_count;
  logic        tick;
  logic        allow_rule;
  logic        session_given;
  logic        session_unset;
  logic        allowed;
  logic [4:0]  reason;
  logic        effects;

  // slot parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= ~odd;
    end
  end

  // holding register for records completed in odd cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= message;
      held.valid <= message.valid & odd;
    end
  end

  // even-slot entry
  always_comb begin
    record = held.valid ? held : message;
    record_enter = record.valid & ~odd;
    sweep_enter = ~odd & ~record_enter & ~tables_busy;

    entering.valid = record_enter | sweep_enter;
    entering.sweep = sweep_enter;
    entering.bad = record.bad;
    entering.request = record.message_type == TYPE_REQUEST;
    entering.no_return = record.message_type == TYPE_REQUEST_NO_RETURN;
    entering.response = record.message_type == TYPE_RESPONSE || record.message_type == TYPE_ERROR;
    entering.service = record.service;
    entering.method = record.method;
    entering.client = sweep_enter ? {7'd0, sweep_pointer} : record.client;
    entering.session = sweep_enter ? 16'd0 : record.session;
    entering_set = entering.client[7:0] ^ entering.session[7:0];
    entering.pending_stale = ~(visited_current[entering_set] | visited_previous[entering_set]
                               | (visit & visit_set == entering_set));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pointer <= '0;
    end else if (sweep_enter) begin
      sweep_pointer <= sweep_pointer + 9'd1;
    end
  end

  // pending sets visited in the current and the previous epoch of 64 ticks
  // A decision that inserts, clears or sweeps leaves no expired entry in its set, so every entry
  // of a set visited since the previous epoch began is at most 193 ticks old, and its 8-bit
  // stamp gives its age. A set not visited since then holds no entry younger than 65 ticks, so
  // all of it has expired. An operation takes its flag at entry. The visit of the decision just
  // ahead of it comes later and is added when it moves to its own decision. The epoch ends a
  // cycle after its last tick, from a register, since the flags are many loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_end <= 1'b0;
    end else begin
      epoch_end <= tick & now[5:0] == 6'd63;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit <= 1'b0;
      visit_set <= '0;
    end else if (odd) begin
      visit <= decide & (deciding.sweep | pending_insert | pending_clear);
      visit_set <= decision_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visited_current <= '0;
      visited_previous <= '0;
    end else begin
      for (int index = 0; index < 256; index++) begin
        if (epoch_end) begin
          visited_current[index] <= visit && !odd && visit_set == 8'(index);
          visited_previous[index] <= visited_current[index];
        end else if (visit && !odd && visit_set == 8'(index)) begin
          visited_current[index] <= 1'b1;
        end
      end
    end
  end

  // operation registers, m + 1 to m + 2 and m + 3 to m + 4
  // session_given is 1 when the deciding operation's session ID is not 0x0000. It is found from
  // the issued operation and taken with it, so that the decision reads one register for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      deciding <= '0;
      session_given <= 1'b0;
    end else if (!odd) begin
      issued <= entering;
      deciding <= issued;
      deciding.pending_stale <= issued.pending_stale & ~(visit & visit_set == read_set);
      session_given <= issued.session != 16'd0;
    end
  end

  // policy table port
  always_comb begin
    policy_read = record_enter;
    policy_read_set = record.service[7:0] ^ record.method[7:0];
    policy_write = management_write & ~tables_busy;
    policy_write_address = management_address;
    policy_write_data = management_data;
    policy_service = issued.service;
    policy_method_high = issued.method[15:8];
    policy_client = issued.client;
  end

  // session and pending port
  always_comb begin
    table_read = issued.valid & odd;
    read_index = issued.client[8:0];
    read_set = issued.client[7:0] ^ issued.session[7:0];
    decide = deciding.valid & odd;
    sweep = deciding.sweep;
    service = deciding.service;
    method = deciding.method;
    client = deciding.client;
    session = deciding.session;
    decision_set = deciding.client[7:0] ^ deciding.session[7:0];
    pending_stale = deciding.pending_stale;
  end

  // tick counter
  // The limit is registered, which takes its subtraction off the path to the visit flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_limit <= 24'h0F_FFFF;
    end else if (tick_cycles < 24'd1024) begin
      tick_limit <= 24'd1023;
    end else begin
      tick_limit <= tick_cycles - 24'd1;
    end
  end

  assign tick = tick_count >= tick_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      now <= '0;
    end else if (tick) begin
      tick_count <= '0;
      now <= now + 16'd1;
    end else begin
      tick_count <= tick_count + 24'd1;
    end
  end

  // timeouts in use
  always_comb begin
    session_timeout = session_limit;
    if (session_limit == 7'd0) begin
      session_timeout = 7'd1;
    end else if (session_limit > 7'd64) begin
      session_timeout = 7'd64;
    end
    pending_timeout = pending_limit;
    if (pending_limit == 7'd0) begin
      pending_timeout = 7'd1;
    end else if (pending_limit > 7'd64) begin
      pending_timeout = 7'd64;
    end
  end

  // decision
  // Session ID 0x0000 comes from a client without session handling. Its order cannot be checked,
  // and taking it as a number would reopen old session IDs, so an allow rule denies it.
  always_comb begin
    session_unset = ~session_given;
    allowed = 1'b1;
    reason = REASON_SCREENED;
    if (deciding.bad) begin
      allowed = 1'b0;
      reason = REASON_BAD_MESSAGE;
    end else if (!policy_found) begin
      if (default_action[1] == default_action[0]) begin
        allowed = 1'b0;
        reason = REASON_NO_RULE;
      end
    end else if (policy_action[1] == policy_action[0]) begin
      allowed = 1'b0;
      reason = REASON_RULE_DENY;
    end else if (!policy_in_range) begin
      allowed = 1'b0;
      reason = REASON_CLIENT_RANGE;
    end else if (policy_action == ACTION_ALLOW) begin
      if ((deciding.request | deciding.no_return) & (~order_ok | session_unset)) begin
        allowed = 1'b0;
        reason = REASON_SESSION_ORDER;
      end else if (deciding.request & pending_full) begin
        allowed = 1'b0;
        reason = REASON_PENDING_FULL;
      end else if (deciding.response & ~pending_matched) begin
        allowed = 1'b0;
        reason = REASON_UNMATCHED_RESPONSE;
      end
    end
  end

  // table changes for allowed messages
  always_comb begin
    allow_rule = ~deciding.bad & policy_found & policy_action == ACTION_ALLOW & policy_in_range;
    effects = decide & ~deciding.sweep & allow_rule & allowed;
    session_write = effects & (deciding.request | deciding.no_return);
    pending_insert = effects & deciding.request;
    pending_clear = effects & deciding.response;
  end

  // message result at m + 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_allowed <= 1'b0;
      result_reason <= '0;
    end else begin
      result_valid <= decide & ~deciding.sweep;
      result_allowed <= allowed;
      result_reason <= reason;
    end
  end

endmodule
