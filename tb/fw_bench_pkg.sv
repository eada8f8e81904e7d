`timescale 1ns / 1ps

package fw_bench_pkg;

  import fw_model_pkg::*;
  import fw_frame_pkg::*;

  // timing at the pins, in clk_fw cycles
  localparam int LATENCY = 10;
  localparam int VERDICT_LATENCY = 15;
  localparam int FILL_CLOCKS = 3072;
  localparam int FILL_SLACK = 40;
  localparam int REGISTER_GAP = 20;
  localparam int MAX_ERRORS = 10;

  // memory bist with an idle ingress
  // The fence follows Update-DR within one tck period and 6 clk_fw cycles, 11 cycles in all.
  localparam int FILL_EXACT = 3080;
  localparam int RUN_FROM_UPDATE_MIN = 64590;
  localparam int RUN_FROM_UPDATE_MAX = 64591;
  localparam int FENCE_FROM_UPDATE = 11;
  localparam int FENCE_AFTER_FILL = 6;

  // test access port
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hF;
  localparam bit [31:0] IDCODE = 32'h1000_0001;

  // addresses and rules of the traffic
  localparam bit [31:0] SERVER = 32'h0A00_0101;
  localparam bit [15:0] SERVICE_PORT = 16'd30501;
  localparam bit [15:0] SERVICE_ALLOW = 16'h1111;
  localparam bit [15:0] METHOD_ALLOW = 16'h0001;
  localparam bit [15:0] SERVICE_UNTRACKED = 16'h2222;
  localparam bit [15:0] METHOD_UNTRACKED = 16'h0002;
  localparam bit [15:0] SERVICE_DENY = 16'h3333;
  localparam bit [15:0] METHOD_DENY = 16'h0003;
  localparam bit [15:0] SERVICE_RANGE = 16'h4444;
  localparam bit [15:0] METHOD_RANGE = 16'h8004;
  localparam bit [15:0] SERVICE_NONE = 16'h5555;
  localparam bit [15:0] METHOD_NONE = 16'h0005;
  localparam bit [15:0] SERVICE_SPARE = 16'h7777;
  localparam bit [15:0] METHOD_SPARE = 16'h0707;
  localparam int DIRECTIONS = 6;

  typedef struct packed {
    bit        valid;
    bit [63:0] data;
    bit [7:0]  keep;
    bit        last;
    bit [13:0] user;
  } beat_t;

  typedef enum {PHASE_RESET, PHASE_FILL, PHASE_RUN, PHASE_BIST} phase_t;

  typedef struct {
    longint    cycle;
    beat_t     beat;
    bit        counter;
    bit [31:0] low;
    bit [31:0] high;
    bit        learn_stats;
    bit        management;
    bit        first_command;
  } expected_beat_t;

  typedef struct {
    longint    cycle;
    longint    last_cycle;
    bit [15:0] data;
    int        port;
    verdict_t  verdict;
    string     label;
  } expected_verdict_t;

  typedef enum {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  typedef struct {
    flow_t     flow;
    bit [31:0] sequence_number;
    int        port;
  } direction_t;

  typedef struct {
    int tag;
    int header;
    int count;
    int size;
  } packed_frame_t;

  typedef struct {
    direction_t d;
    bit         open;
    bit [31:0]  last_sequence;
    int         last_size;
  } random_direction_t;

  class fw_bench;

    virtual fw_if pins;
    real period_ns;
    bit trace;

    function new(virtual fw_if pins);
      this.pins = pins;
      trace = $test$plusargs("trace");
      period_ns = 7.5;
      void'($value$plusargs("period_ns=%f", period_ns));
      max_errors = MAX_ERRORS;
      void'($value$plusargs("max_errors=%d", max_errors));
      model = new();
      shadow = new();
      random = new(32'h1);
      collisions = new(32'hC0FF_EE01);
    endfunction

    // reporting

    int errors = 0;
    int max_errors;
    longint cycle = 0;
    string test_name = "peak";

    function void fail(string text);
      errors++;
      $display("BENCH FAIL at %0.1f ns, clk_fw cycle %0d: %s", $realtime, cycle, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function string reason_name(int reason);
      case (reason)
        REASON_NOT_SCREENED: return "NOT_SCREENED";
        REASON_SCREENED: return "SCREENED";
        REASON_NO_NEW_BYTES: return "NO_NEW_BYTES";
        REASON_MANAGEMENT: return "MANAGEMENT";
        REASON_RULE_DENY: return "RULE_DENY";
        REASON_NO_RULE: return "NO_RULE";
        REASON_CLIENT_RANGE: return "CLIENT_RANGE";
        REASON_SESSION_ORDER: return "SESSION_ORDER";
        REASON_PENDING_FULL: return "PENDING_FULL";
        REASON_UNMATCHED_RESPONSE: return "UNMATCHED_RESPONSE";
        REASON_BAD_MESSAGE: return "BAD_MESSAGE";
        REASON_TCP_AHEAD: return "TCP_AHEAD";
        REASON_TCP_BLOCKED: return "TCP_BLOCKED";
        REASON_TCP_UNKNOWN: return "TCP_UNKNOWN";
        REASON_TCP_TABLE_FULL: return "TCP_TABLE_FULL";
        REASON_IP_FRAGMENT: return "IP_FRAGMENT";
        REASON_CHECKSUM: return "CHECKSUM";
        REASON_MANAGEMENT_PORT: return "MANAGEMENT_PORT";
        REASON_BAD_HEADER: return "BAD_HEADER";
        REASON_TCP_SYN_LIVE: return "TCP_SYN_LIVE";
        default: return $sformatf("reason %0d", reason);
      endcase
    endfunction

    function string verdict_text(bit [15:0] data);
      return $sformatf("tag %0d drop %0d %s", data[15:6], data[5], reason_name(data[4:0]));
    endfunction

    // models

    fw_model model;
    fw_model shadow;
    prng random;
    prng collisions;

    // stimulus

    beat_t stimulus[$];
    string labels[$];
    beat_t presented = '0;
    bit presented_accepted = 1'b0;
    int next_tag = 0;
    int last_tag = 0;
    int stall_percent = 0;

    task gap(int cycles);
      for (int i = 0; i < cycles; i++)
        stimulus.push_back('0);
    endtask

    // queues a frame and leaves its tag in last_tag, with hold_cycles idle cycles before beat hold_beat
    task send(bytes_t frame, int port, string label = "", int hold_beat = -1, int hold_cycles = 0);
      beat_t beat;
      last_tag = next_tag;
      next_tag = (next_tag + 1) % 1024;
      labels.push_back(label);
      for (int start = 0; start < frame.size(); start += 8) begin
        beat = '0;
        beat.valid = 1'b1;
        for (int b = 0; b < 8; b++)
          if (start + b < frame.size()) begin
            beat.data[8 * b +: 8] = frame[start + b];
            beat.keep[b] = 1'b1;
          end
        beat.last = start + 8 >= frame.size();
        beat.user = {10'(last_tag), 4'(port)};
        if (start != 0 && stall_percent != 0 && random.chance(stall_percent))
          gap(random.range(1, 3));
        if (start / 8 == hold_beat)
          gap(hold_cycles);
        stimulus.push_back(beat);
      end
    endtask

    // scoreboard

    expected_beat_t egress[$];
    expected_verdict_t verdicts[$];
    phase_t phase = PHASE_RESET;
    bit fw_checking = 1'b0;
    bit discarding = 1'b0;
    bit stream_mid_frame = 1'b0;
    bit in_frame = 1'b0;
    bytes_t rx_bytes;
    longint rx_cycles[$];
    bit [13:0] rx_user;
    int rx_beats;
    bit rx_management;
    bit management_running;
    string rx_label;
    bit [31:0] seen_counters[8][6];
    bit [31:0] snapshot[8][6];
    longint fill_start;
    longint bist_start;
    bit fill_reported;
    bit bist_allowed = 1'b0;
    int bist_runs = 0;
    longint bist_clocks = 0;
    longint ready_rise_cycle = 0;
    int fills = 0;
    bit offered_at_rise = 1'b0;
    longint frames_processed = 0;
    longint verdicts_checked = 0;
    longint beats_checked = 0;
    longint discarded_frames = 0;
    longint drops_seen = 0;
    int max_verdict_clocks = 0;
    int observed_reason[int];
    int seen_reason[int];
    longint awaiting[$];
    bit [63:0] management_replies[$];
    bit record_beats = 1'b0;
    int record_index = 0;
    longint beat_cycle[longint];
    int unsure_seen = 0;
    longint frame_end[int];

    function void reset_scoreboard();
      egress.delete();
      verdicts.delete();
      awaiting.delete();
      in_frame = 1'b0;
      management_running = 1'b0;
      discarding = 1'b0;
      bist_allowed = 1'b0;
      model.reset();
      for (int port = 0; port < 8; port++)
        for (int k = 0; k < 6; k++)
          seen_counters[port][k] = 32'h0;
    endfunction

    function void check_egress();
      expected_beat_t expected;
      bit [31:0] value;
      if (egress.size() != 0 && egress[0].cycle < cycle) begin
        fail("scoreboard lost an egress beat");
        void'(egress.pop_front());
      end
      if (egress.size() != 0 && egress[0].cycle == cycle) begin
        expected = egress.pop_front();
        beats_checked++;
        if (pins.m_axis_tvalid !== 1'b1) begin
          fail($sformatf("missing egress beat of tag %0d", expected.beat.user[13:4]));
          return;
        end
        value = {pins.m_axis_tdata[39:32], pins.m_axis_tdata[47:40], pins.m_axis_tdata[55:48], pins.m_axis_tdata[63:56]};
        if (pins.m_axis_tkeep !== expected.beat.keep || pins.m_axis_tlast !== expected.beat.last || pins.m_axis_tuser !== expected.beat.user)
          fail($sformatf("egress beat keep %h last %0d user %h, expected keep %h last %0d user %h",
                         pins.m_axis_tkeep, pins.m_axis_tlast, pins.m_axis_tuser, expected.beat.keep, expected.beat.last, expected.beat.user));
        else if (expected.counter) begin
          if (pins.m_axis_tdata[31:0] !== expected.beat.data[31:0] || value - expected.low > expected.high - expected.low)
            fail($sformatf("counter read reply %h, expected data between %0d and %0d", pins.m_axis_tdata, expected.low, expected.high));
        end
        else if (expected.learn_stats) begin
          if (pins.m_axis_tdata[31:0] !== expected.beat.data[31:0] || value < 2 || value > 6)
            fail($sformatf("STATS_PER_PORT read reply %h", pins.m_axis_tdata));
          else begin
            model.stats_per_port = int'(value);
            shadow.stats_per_port = int'(value);
          end
        end
        else if (pins.m_axis_tdata !== expected.beat.data)
          fail($sformatf("egress tdata %h, expected %h (tag %0d)", pins.m_axis_tdata, expected.beat.data, expected.beat.user[13:4]));
        if (expected.first_command)
          management_replies.delete();
        if (expected.management)
          management_replies.push_back(pins.m_axis_tdata);
      end
      else if (pins.m_axis_tvalid !== 1'b0)
        fail($sformatf("unexpected egress beat, user %h", pins.m_axis_tuser));
    endfunction

    function void check_verdict();
      expected_verdict_t expected;
      int port;
      if (pins.verdict_valid === 1'b1 && awaiting.size() != 0) begin
        if (cycle - awaiting[0] > max_verdict_clocks)
          max_verdict_clocks = int'(cycle - awaiting[0]);
        void'(awaiting.pop_front());
      end
      if (verdicts.size() != 0 && verdicts[0].cycle < cycle) begin
        fail("scoreboard lost a verdict");
        void'(verdicts.pop_front());
      end
      if (pins.verdict_valid === 1'b1 && verdicts.size() != 0 && verdicts[0].cycle != cycle)
        fail($sformatf("verdict %s in cycle L+%0d, expected in L+%0d", verdict_text(pins.verdict_data),
                       cycle - verdicts[0].last_cycle, VERDICT_LATENCY));
      if (verdicts.size() != 0 && verdicts[0].cycle == cycle) begin
        expected = verdicts.pop_front();
        if (pins.verdict_valid !== 1'b1) begin
          fail($sformatf("missing verdict, expected %s (%s)", verdict_text(expected.data), expected.label));
          return;
        end
        verdicts_checked++;
        seen_reason[expected.data[15:6]] = pins.verdict_data[4:0];
        if (trace)
          $display("%0d verdict %s (%s)", cycle, verdict_text(pins.verdict_data), expected.label);
        if (pins.verdict_data !== expected.data) begin
          fail($sformatf("verdict %s, expected %s (%s)", verdict_text(pins.verdict_data), verdict_text(expected.data), expected.label));
          observed_reason[expected.data[15:6]] = -1;
          return;
        end
        observed_reason[expected.data[15:6]] = expected.data[4:0];
        if (expected.data[5])
          drops_seen++;
        port = expected.port;
        if (port < 8) begin
          seen_counters[port][expected.verdict.drop ? 1 : 0]++;
          seen_counters[port][2] += expected.verdict.allowed;
          seen_counters[port][3] += expected.verdict.denied;
          if (expected.verdict.reason >= REASON_TCP_AHEAD && expected.verdict.reason <= REASON_TCP_SYN_LIVE)
            seen_counters[port][4]++;
          seen_counters[port][5] += expected.verdict.table_denied;
        end
      end
      else if (pins.verdict_valid !== 1'b0)
        fail($sformatf("unexpected verdict %s", verdict_text(pins.verdict_data)));
    endfunction

    function void check_ready();
      case (phase)
        PHASE_RESET: begin
          phase = PHASE_FILL;
          fill_start = cycle;
          fill_reported = 1'b0;
          if (pins.s_axis_tready)
            fail("s_axis_tready high right after rst_fw_n");
        end
        PHASE_FILL: begin
          if (pins.s_axis_tready) begin
            if (cycle - fill_start < FILL_CLOCKS || cycle - fill_start > FILL_CLOCKS + FILL_SLACK)
              fail($sformatf("s_axis_tready rose %0d cycles after rst_fw_n, expected the %0d-cycle fill", cycle - fill_start, FILL_CLOCKS));
            phase = PHASE_RUN;
            ready_rise_cycle = cycle;
            discarding = 1'b1;
            fills++;
            offered_at_rise = pins.s_axis_tvalid;
            if (trace)
              $display("%0d s_axis_tready rose after the fill", cycle);
          end
          else if (cycle - fill_start > FILL_CLOCKS + FILL_SLACK && !fill_reported) begin
            fail("s_axis_tready did not rise after the fill");
            fill_reported = 1'b1;
          end
        end
        PHASE_RUN: begin
          if (!pins.s_axis_tready) begin
            if (!bist_allowed)
              fail("s_axis_tready fell without a reset or a memory bist request");
            if (stream_mid_frame)
              fail("s_axis_tready fell inside a frame");
            phase = PHASE_BIST;
            bist_start = cycle;
            bist_allowed = 1'b0;
          end
        end
        PHASE_BIST: begin
          if (pins.s_axis_tready) begin
            bist_clocks = cycle - bist_start;
            bist_runs++;
            ready_rise_cycle = cycle;
            phase = PHASE_RUN;
            discarding = 1'b1;
            model.clear_tables();
            shadow.clear_tables();
          end
        end
      endcase
    endfunction

    function void finish_frame(longint last_cycle);
      verdict_t verdict;
      expected_verdict_t expected;
      int port;
      int unsure;
      port = rx_user[3:0];
      in_frame = 1'b0;
      if (rx_management) begin
        verdict = '{drop: 1'b0, reason: 5'(REASON_MANAGEMENT), allowed: 0, denied: 0, table_denied: 0, tracked: 1'b0};
      end
      else begin
        unsure = model.unsure_count;
        verdict = model.process_frame(rx_bytes, port, last_cycle, rx_cycles);
        if (model.unsure_count != unsure && unsure_seen == 0)
          fail({"test timing: ", model.unsure_note});
        if (model.unsure_count != unsure)
          unsure_seen++;
      end
      expected.cycle = last_cycle + VERDICT_LATENCY;
      expected.last_cycle = last_cycle;
      expected.data = {rx_user[13:4], verdict.drop, verdict.reason};
      expected.port = port;
      expected.verdict = verdict;
      expected.label = rx_label;
      if (trace)
        $display("%0d frame of %0d bytes from port %0d, expected %s (%s)", last_cycle, rx_bytes.size(), port,
                 verdict_text(expected.data), rx_label);
      verdicts.push_back(expected);
      awaiting.push_back(last_cycle);
      frame_end[int'(rx_user[13:4])] = last_cycle;
      frames_processed++;
    endfunction

    function void accept(beat_t beat);
      expected_beat_t expected;
      reply_t reply;
      bit frame_start;
      frame_start = !stream_mid_frame;
      stream_mid_frame = !beat.last;
      if (frame_start) begin
        rx_label = "";
        if (labels.size() != 0)
          rx_label = labels.pop_front();
      end
      if (trace && frame_start)
        $display("%0d first beat of tag %0d%s (%s)", cycle, beat.user[13:4], discarding ? ", discarded" : "", rx_label);
      if (frame_start)
        record_index = 0;
      if (record_beats)
        beat_cycle[longint'(beat.user[13:4]) * 4096 + record_index] = cycle;
      record_index++;
      if (discarding) begin
        if (beat.last) begin
          discarding = 1'b0;
          discarded_frames++;
        end
        return;
      end
      if (!in_frame) begin
        in_frame = 1'b1;
        rx_bytes.delete();
        rx_cycles.delete();
        rx_user = beat.user;
        rx_beats = 0;
        rx_management = 1'b0;
        management_running = 1'b0;
        snapshot = seen_counters;
      end
      for (int b = 0; b < 8; b++)
        if (beat.keep[b])
          rx_bytes.push_back(beat.data[8 * b +: 8]);
      rx_cycles.push_back(cycle);
      expected.cycle = cycle + LATENCY;
      expected.beat = beat;
      expected.counter = 1'b0;
      expected.low = 32'h0;
      expected.high = 32'h0;
      expected.learn_stats = 1'b0;
      expected.management = rx_management && rx_beats >= 2;
      expected.first_command = rx_management && rx_beats == 2;
      if (rx_beats == 1) begin
        rx_management = rx_user[3:0] == 4'd8 && rx_bytes.size() >= 14 && rx_bytes[12] == 8'h88 && rx_bytes[13] == 8'hB5;
        management_running = rx_management;
      end
      else if (rx_beats >= 2 && management_running) begin
        if (beat.keep != 8'hFF)
          management_running = 1'b0;
        else begin
          reply = model.command(beat.data);
          if (reply.stop)
            management_running = 1'b0;
          else begin
            expected.beat.data = reply.beat;
            expected.counter = reply.counter;
            expected.learn_stats = reply.stats_unknown;
            if (reply.counter) begin
              expected.low = snapshot[reply.counter_port][reply.counter_index];
              expected.high = model.counters[reply.counter_port][reply.counter_index];
            end
          end
        end
      end
      egress.push_back(expected);
      rx_beats++;
      if (beat.last)
        finish_frame(cycle);
    endfunction

    function void clock_fw();
      cycle++;
      stream_at_fall = stream_outputs();
      stream_steady = fw_checking && pins.rst_fw_n;
      if (!pins.rst_fw_n) begin
        if (phase != PHASE_RESET || !fw_checking)
          reset_scoreboard();
        fw_checking = 1'b1;
        phase = PHASE_RESET;
        if (pins.s_axis_tready !== 1'b0 || pins.m_axis_tvalid !== 1'b0 || pins.verdict_valid !== 1'b0)
          fail("s_axis_tready, m_axis_tvalid or verdict_valid high during rst_fw_n");
      end
      else if (fw_checking) begin
        check_egress();
        check_verdict();
        check_ready();
      end

      if (!presented.valid || presented_accepted) begin
        presented = '0;
        if (stimulus.size() != 0)
          presented = stimulus.pop_front();
      end
      pins.s_axis_tvalid = presented.valid;
      pins.s_axis_tdata = presented.valid ? presented.data : 64'h0;
      pins.s_axis_tkeep = presented.valid ? presented.keep : 8'h0;
      pins.s_axis_tlast = presented.valid && presented.last;
      pins.s_axis_tuser = presented.valid ? presented.user : 14'h0;
      presented_accepted = presented.valid && pins.s_axis_tready === 1'b1 && pins.rst_fw_n && fw_checking;
      if (presented_accepted)
        accept(presented);
    endfunction

    // bus pass-through

    bit bus_checking = 1'b0;
    longint bus_cycle = 0;
    int bus_since_release = 0;
    bit [159:0] bus_history[4];
    longint bus_words_checked = 0;

    function bit [159:0] bus_pattern(longint label);
      bit [159:0] value;
      value = label[0] ? {160{1'b1}} : {160{1'b0}};
      value ^= 160'h1 << (label % 160);
      value ^= {144'h0, label[15:0]};
      return value;
    endfunction

    // outputs change only after rising edges
    bit [159:0] bus_at_fall;
    bit [112:0] stream_at_fall;
    bit stream_steady = 1'b0;

    function bit [112:0] stream_outputs();
      return {pins.s_axis_tready, pins.m_axis_tdata, pins.m_axis_tkeep, pins.m_axis_tlast, pins.m_axis_tuser,
              pins.m_axis_tvalid, pins.verdict_valid, pins.verdict_data};
    endfunction

    function void rise_fw();
      if (stream_steady && pins.rst_fw_n && stream_outputs() !== stream_at_fall)
        fail("a clk_fw output changed between a falling and the next rising edge");
    endfunction

    function void rise_bus();
      if (bus_checking && pins.rst_bus_n && pins.bus_out !== bus_at_fall)
        fail("bus_out changed between a falling and the next rising edge of clk_bus");
    endfunction

    function void clock_bus();
      bit [159:0] expected;
      bus_cycle++;
      bus_at_fall = pins.bus_out;
      expected = bus_history[(bus_cycle + 2) % 4];
      if (!pins.rst_bus_n) begin
        bus_checking = 1'b1;
        bus_since_release = 0;
        if (pins.bus_out !== 160'h0)
          fail("bus_out not zero during rst_bus_n");
      end
      else if (bus_checking) begin
        if (bus_since_release < 1000)
          bus_since_release++;
        if (bus_since_release <= 4) begin
          if (pins.bus_out !== 160'h0)
            fail("bus_out not zero before the fourth clk_bus edge after rst_bus_n");
        end
        else if (pins.bus_out !== expected)
          fail($sformatf("bus_out %h, expected %h", pins.bus_out, expected));
        else
          bus_words_checked++;
      end
      pins.bus_in = bus_pattern(bus_cycle);
      bus_history[bus_cycle % 4] = pins.bus_in;
    endfunction

    // test access port

    tap_state_t tap_state = TAP_RESET;
    bit tap_checking = 1'b0;
    bit tap_hold = 1'b0;
    bit tap_trial = 1'b0;
    bit [3:0] tap_instruction = IR_IDCODE;
    realtime tap_fall_ns = 0.0;

    function tap_state_t tap_next(tap_state_t state, bit mode);
      case (state)
        TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return mode ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    function void tap_reset();
      tap_checking = 1'b1;
      tap_state = TAP_RESET;
    endfunction

    function void clock_tck();
      if (!pins.trst_n) begin
        tap_state = TAP_RESET;
        if (pins.tdo_en !== 1'b0)
          fail("tdo_en high during trst_n");
      end
      else if (tap_checking) begin
        if (pins.tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
          fail($sformatf("tdo_en %b in TAP state %s", pins.tdo_en, tap_state.name()));
        tap_state = tap_next(tap_state, pins.tms);
      end
    endfunction

    task tap_step(bit mode, bit data_in, output bit data_out);
      @(negedge pins.tck);
      tap_fall_ns = $realtime;
      pins.tms = tap_hold ? 1'b1 : mode;
      pins.tdi = data_in;
      @(posedge pins.tck);
      data_out = pins.tdo;
    endtask

    task tap_idle(int count);
      bit unused;
      for (int i = 0; i < count; i++)
        tap_step(1'b0, 1'b0, unused);
    endtask

    task tap_reset_by_tms();
      bit unused;
      for (int i = 0; i < 5; i++)
        tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_instruction = IR_IDCODE;
    endtask

    // from run-test/idle back to run-test/idle
    task tap_ir(bit [3:0] instruction);
      bit unused;
      bit [3:0] captured;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 4; i++)
        tap_step(i == 3, instruction[i], captured[i]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_instruction = instruction;
      if (captured !== 4'b0001 && !tap_trial)
        fail($sformatf("instruction register captured %b, expected 0001", captured));
    endtask

    task tap_dr(int length, bit [31:0] value, output bit [31:0] captured);
      bit unused;
      captured = 32'h0;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < length; i++)
        tap_step(i == length - 1, value[i], captured[i]);
      if (tap_instruction == IR_MBIST_CTRL && value[0] && !tap_trial)
        bist_allowed = 1'b1;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    endtask

    // an instruction and a data scan, each through pause
    // Both leave Exit2 for Update. The Verilator build of the netlist that the mutant check simulates
    // misses the change of tms in Exit2 and does not return to Shift.
    task tap_paused_scans();
      bit unused;
      bit [3:0] captured;
      bit [8:0] value;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 4; i++)
        tap_step(i == 3, IR_BYPASS[i], captured[i]);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_instruction = IR_BYPASS;
      if (captured !== 4'b0001)
        fail($sformatf("instruction register captured %b before a pause, expected 0001", captured));

      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 9; i++)
        tap_step(i == 8, i < 8 ? 1'(8'hA5 >> i) : 1'b1, value[i]);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if (value !== {8'hA5, 1'b0})
        fail($sformatf("bypass scan %h before a pause, expected %h", value, {8'hA5, 1'b0}));
    endtask

    task check_idcode(string where);
      bit [31:0] value;
      tap_dr(32, 32'h0, value);
      if (value !== IDCODE)
        fail($sformatf("IDCODE %h %s, expected %h", value, where, IDCODE));
    endtask

    task mbist_status(output bit [15:0] status);
      bit [31:0] value;
      if (tap_instruction != IR_MBIST_STATUS)
        tap_ir(IR_MBIST_STATUS);
      tap_dr(16, 32'h0, value);
      status = value[15:0];
    endtask

    task mbist_request();
      bit [31:0] value;
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 32'h1, value);
      if (value[0] !== 1'b0)
        fail("MBIST_CTRL captured 1");
    endtask

    // waits for the end of a run and checks its status
    task mbist_wait();
      bit [15:0] status;
      int polls;
      polls = 0;
      do begin
        tap_idle(200);
        mbist_status(status);
        polls++;
      end while (!status[14] && polls < 100);
      if (!status[14] || status[15])
        fail($sformatf("memory bist did not finish, MBIST_STATUS %h", status));
      if (status[11:0] != 12'h0)
        fail($sformatf("memory bist fail bits %h", status[11:0]));
      if (phase != PHASE_RUN)
        fail("MBIST_STATUS done before s_axis_tready rose");
    endtask

    // resets

    task pulse_fw_reset(int cycles);
      @(posedge pins.clk_fw);
      #1;
      pins.rst_fw_n = 1'b0;
      repeat (cycles) @(posedge pins.clk_fw);
      #1;
      pins.rst_fw_n = 1'b1;
    endtask

    task pulse_bus_reset(int cycles);
      @(posedge pins.clk_bus);
      #1;
      pins.rst_bus_n = 1'b0;
      repeat (cycles) @(posedge pins.clk_bus);
      #1;
      pins.rst_bus_n = 1'b1;
    endtask

    // trst_n for one tck cycle, tms high until after it rises
    task pulse_tap_reset();
      @(posedge pins.tck);
      #2;
      tap_hold = 1'b1;
      pins.tms = 1'b1;
      pins.trst_n = 1'b0;
      @(posedge pins.tck);
      #2;
      pins.trst_n = 1'b1;
      tap_hold = 1'b0;
      tap_instruction = IR_IDCODE;
    endtask

    task wait_ready();
      int count;
      count = 0;
      while (phase != PHASE_RUN && count < 200000) begin
        @(negedge pins.clk_fw);
        count++;
      end
      if (phase != PHASE_RUN)
        fail("s_axis_tready never rose");
    endtask

    task wait_cycles(int count);
      repeat (count) @(negedge pins.clk_fw);
    endtask

    // frames sent while idle, each so that its last beat is accepted in a given cycle
    typedef struct {
      longint last_cycle;
      bytes_t frame;
      int     port;
      string  label;
    } aimed_t;

    aimed_t aimed[$];
    int aimed_tags[$];

    task aim(bytes_t frame, int port, longint last_cycle, string label);
      aimed.push_back('{last_cycle: last_cycle, frame: frame, port: port, label: label});
    endtask

    // Beats queued after a rising edge are presented from the next falling edge, one a cycle.
    task idle(int count);
      longint stop;
      int beats;
      stop = cycle + count;
      while (cycle < stop) begin
        @(posedge pins.clk_fw);
        if (aimed.size() == 0)
          continue;
        beats = (aimed[0].frame.size() + 7) / 8;
        if (cycle + beats > aimed[0].last_cycle) begin
          fail($sformatf("test setup: %s missed its cycle %0d", aimed[0].label, aimed[0].last_cycle));
          void'(aimed.pop_front());
        end
        else if (cycle + beats == aimed[0].last_cycle) begin
          if (stimulus.size() != 0 || (presented.valid && !presented_accepted))
            fail($sformatf("test setup: %s meets other traffic", aimed[0].label));
          send(aimed[0].frame, aimed[0].port, aimed[0].label);
          aimed_tags.push_back(last_tag);
          void'(aimed.pop_front());
        end
      end
    endtask

    // everything queued has left and been checked
    task drain();
      int count;
      count = 0;
      while ((stimulus.size() != 0 || presented.valid || egress.size() != 0 || verdicts.size() != 0) && count < 400000) begin
        @(negedge pins.clk_fw);
        count++;
      end
      @(negedge pins.clk_fw);
    endtask

    task expect_reason(int tag, int reason, string what);
      // a verdict that differed from the model has failed already
      if (observed_reason.exists(tag) && observed_reason[tag] < 0)
        ;
      else if (!observed_reason.exists(tag))
        fail($sformatf("%s: no verdict for tag %0d", what, tag));
      else if (observed_reason[tag] != reason)
        fail($sformatf("%s: verdict %s, expected %s", what, reason_name(observed_reason[tag]), reason_name(reason)));
      observed_reason.delete(tag);
    endtask

    // traffic


    function bit [31:0] host(int number);
      return 32'h0A00_0002 + number;
    endfunction

    function flow_t client_flow(int number, bit [15:0] source_port);
      flow_t flow;
      flow.source_address = host(number);
      flow.destination_address = SERVER;
      flow.source_port = source_port;
      flow.destination_port = SERVICE_PORT;
      return flow;
    endfunction

    function direction_t direction(flow_t flow, int port, bit [31:0] initial_sequence_number);
      direction_t result;
      result.flow = flow;
      result.port = port;
      result.sequence_number = initial_sequence_number;
      return result;
    endfunction

    function bit [15:0] next_session(bit [15:0] session);
      return (session == 16'hFFFF) ? 16'h0001 : session + 1;
    endfunction

    // sends a syn and sets the direction's sequence_number to the first data byte
    task open(inout direction_t d, input int gap_before = 0);
      gap(gap_before);
      send(tcp_frame(d.flow, d.sequence_number, SYN, no_payload, plain()), d.port, "syn");
      d.sequence_number += 1;
    endtask

    task segment(inout direction_t d, input bytes_t payload, input bit [7:0] flags = PSH | ACK,
                           input int gap_before = 0, input string label = "segment");
      gap(gap_before);
      send(tcp_frame(d.flow, d.sequence_number, flags, payload, plain()), d.port, label);
      d.sequence_number += payload.size() + flags[0];
    endtask

    task datagram(flow_t flow, int port, bytes_t payload, int gap_before = 0, string label = "datagram");
      gap(gap_before);
      send(udp_frame(flow, payload, plain()), port, label);
    endtask

    function void policy_commands(ref bit [63:0] commands[$], input int way, input bit [15:0] service,
                                            input bit [15:0] method, input bit [63:0] word);
      commands.push_back(command(OP_WRITE, REG_TABLE_DATA_LOW, word[31:0]));
      commands.push_back(command(OP_WRITE, REG_TABLE_DATA_HIGH, word[63:32]));
      commands.push_back(command(OP_POLICY, {6'b0, 2'(way), service[7:0] ^ method[7:0]}, 32'h0));
    endfunction

    task manage(bit [63:0] commands[$], int port = 8, int gap_before = 0, string label = "management");
      gap(gap_before);
      send(management_frame(commands, 0), port, label);
    endtask

    // register writes keep clear of traffic on both sides
    task configure(bit [63:0] commands[$]);
      gap(REGISTER_GAP);
      manage(commands);
      gap(REGISTER_GAP);
    endtask

    task load_base_rules();
      bit [63:0] commands[$];
      policy_commands(commands, 0, SERVICE_ALLOW, METHOD_ALLOW, rule(SERVICE_ALLOW, METHOD_ALLOW[15:8], 2'd1, 16'h0000, 16'hFFFF));
      policy_commands(commands, 1, SERVICE_UNTRACKED, METHOD_UNTRACKED, rule(SERVICE_UNTRACKED, METHOD_UNTRACKED[15:8], 2'd2, 16'h0000, 16'hFFFF));
      policy_commands(commands, 2, SERVICE_DENY, METHOD_DENY, rule(SERVICE_DENY, METHOD_DENY[15:8], 2'd0, 16'h0000, 16'hFFFF));
      policy_commands(commands, 3, SERVICE_RANGE, METHOD_RANGE, rule(SERVICE_RANGE, METHOD_RANGE[15:8], 2'd1, 16'h0100, 16'h01FF));
      manage(commands, 8, 0, "base rules");
    endtask

    bytes_t no_payload;

    function bytes_t one_byte();
      bytes_t data;
      data.push_back(8'h00);
      return data;
    endfunction

    function bytes_t notification(int body = 0);
      return message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0001, 16'h0001, TYPE_NOTIFICATION, body);
    endfunction

    // first frame after s_axis_tready rises is discarded
    task start_up();
      wait_ready();
      send(other_frame(16'h0800, 60), 0, "discarded after the fill");
      drain();
      if (model.stats_per_port == 0) begin
        manage({command(OP_READ, REG_STATS_PER_PORT, 32'h0)}, 8, 0, "STATS_PER_PORT");
        drain();
        if (model.stats_per_port == 0)
          fail("STATS_PER_PORT was not read");
      end
    endtask

    // peak power workload

    task test_peak();
      direction_t forward[8];
      direction_t backward[8];
      bit [15:0] session[8];
      longint start_frames;
      realtime from_ns;
      realtime to_ns;
      int port;
      start_up();
      load_base_rules();
      for (int p = 0; p < 8; p++) begin
        forward[p] = direction(client_flow(p, 16'(49152 + p)), p, 32'h1000_0000 * (p + 1));
        backward[p] = direction(reverse(forward[p].flow), p, 32'h8000_0000 + 32'h0100_0000 * p);
        open(forward[p]);
        open(backward[p]);
        session[p] = 16'h0001;
      end
      drain();

      start_frames = frames_processed;
      for (int i = 0; i < 336; i++) begin
        port = i % 8;
        if ((i / 8) % 2 == 0)
          segment(forward[port], message(SERVICE_ALLOW, METHOD_ALLOW, 16'(16'h0100 + port), session[port], TYPE_REQUEST, 0));
        else begin
          segment(backward[port], message(SERVICE_ALLOW, METHOD_ALLOW, 16'(16'h0100 + port), session[port], TYPE_RESPONSE, 0));
          session[port] = next_session(session[port]);
        end
      end
      while (frames_processed < start_frames + 16)
        @(negedge pins.clk_fw);
      from_ns = $realtime;
      while (stimulus.size() != 0)
        @(negedge pins.clk_fw);
      to_ns = $realtime;
      drain();
      if (drops_seen != 0)
        fail($sformatf("%0d frames of the peak workload dropped", drops_seen));
      if ((to_ns - from_ns) / period_ns < 2000)
        fail("steady part of the peak workload shorter than 2,000 cycles");
      $display("FIGURE peak_from_ns %0d", longint'(from_ns));
      $display("FIGURE peak_to_ns %0d", longint'(to_ns));
    endtask

    // message rate

    task test_msgrate();
      direction_t forward;
      flow_t flow;
      bytes_t payload;
      packed_frame_t frames[$];
      bit [15:0] client;
      bit [15:0] session;
      longint span;
      longint intervals;
      longint window_cycles;
      longint window_beats;
      int first_beat;
      int last_beat;
      longint from_beat;
      longint to_beat;
      realtime from_ns;
      realtime to_ns;
      start_up();
      load_base_rules();
      forward = direction(client_flow(1, 16'd50000), 1, 32'hFFFF_F000);
      open(forward);
      flow = client_flow(2, 16'd50001);
      drain();

      record_beats = 1'b1;
      session = 16'h0001;
      for (int s = 0; s < 6; s++) begin
        payload.delete();
        client = 16'(16'h0120 + s);
        for (int i = 0; i < ((s < 4) ? 256 : 128); i++)
          case (i % 6)
            0: append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, client, session, TYPE_REQUEST, 0));
            1: append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, client, next_session(session), TYPE_REQUEST, 0));
            2: append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, client, session, TYPE_RESPONSE, 0));
            3: append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, client, next_session(session), TYPE_ERROR, 0));
            4: append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, client, session, TYPE_NOTIFICATION, 0));
            default: begin
              append(payload, message(SERVICE_UNTRACKED, METHOD_UNTRACKED, client, session, TYPE_REQUEST, 0));
              session = next_session(next_session(session));
            end
          endcase
        if (s < 4) begin
          segment(forward, payload, PSH | ACK, 0, "packed segment");
          frames.push_back('{tag: last_tag, header: 54, count: 256, size: 16});
        end
        else begin
          datagram(flow, 1, payload, 0, "packed datagram");
          frames.push_back('{tag: last_tag, header: 42, count: 128, size: 16});
        end
      end

      // odd record spacing
      for (int body = 4; body <= 8; body += 4) begin
        payload.delete();
        for (int i = 0; i < 100; i++)
          append(payload, message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0130, 16'(i + 1), TYPE_REQUEST, body));
        segment(forward, payload, PSH | ACK, 0, "odd spacing segment");
        datagram(flow, 1, payload, 0, "odd spacing datagram");
      end

      // steady part, first to last packed message
      from_beat = longint'(frames[0].tag) * 4096 + (frames[0].header + frames[0].size - 1) / 8;
      to_beat = longint'(frames[$].tag) * 4096 + (frames[$].header + frames[$].size * frames[$].count - 1) / 8;
      while (!beat_cycle.exists(from_beat) && (stimulus.size() != 0 || presented.valid))
        @(negedge pins.clk_fw);
      from_ns = $realtime;
      while (!beat_cycle.exists(to_beat) && (stimulus.size() != 0 || presented.valid))
        @(negedge pins.clk_fw);
      to_ns = $realtime;
      drain();
      record_beats = 1'b0;

      if (drops_seen != 0)
        fail($sformatf("%0d packed frames dropped", drops_seen));
      span = 0;
      intervals = 0;
      window_cycles = 0;
      window_beats = 0;
      foreach (frames[i]) begin
        first_beat = (frames[i].header + frames[i].size - 1) / 8;
        last_beat = (frames[i].header + frames[i].size * frames[i].count - 1) / 8;
        if (!beat_cycle.exists(longint'(frames[i].tag) * 4096 + first_beat) || !beat_cycle.exists(longint'(frames[i].tag) * 4096 + last_beat)) begin
          fail("packed frame beats not recorded");
          continue;
        end
        span += beat_cycle[longint'(frames[i].tag) * 4096 + last_beat] - beat_cycle[longint'(frames[i].tag) * 4096 + first_beat];
        intervals += frames[i].count - 1;
        window_cycles += beat_cycle[longint'(frames[i].tag) * 4096 + last_beat] - beat_cycle[longint'(frames[i].tag) * 4096 + first_beat] + 1;
        window_beats += last_beat - first_beat + 1;
      end
      if (intervals == 0 || window_beats == 0)
        fail("no packed messages measured");
      else begin
        $display("FIGURE clocks_per_message %0.3f", real'(span) / real'(intervals));
        $display("FIGURE clocks_per_beat %0.3f", real'(window_cycles) / real'(window_beats));
        $display("FIGURE msgrate_from_ns %0d", longint'(from_ns));
        $display("FIGURE msgrate_to_ns %0d", longint'(to_ns));
      end

      // cases of the lookup-pipeline model
      lookup_backtoback_same_set();
      lookup_backtoback_two_clients();
      lookup_odd_completion();
      lookup_starved_sweep();
    endtask

    // cases of the lookup-pipeline model, each in one datagram of back-to-back messages

    task datagram_case(bytes_t payload, int reason, inout int tags[$], inout int reasons[$], input string label);
      frame_case(udp_frame(client_flow(2, 16'd50002), payload, plain()), 2, reason, tags, reasons, label);
    endtask

    function bytes_t tracked(bit [15:0] client, bit [15:0] session, bit [7:0] message_type, int body = 0);
      return message(SERVICE_ALLOW, METHOD_ALLOW, client, session, message_type, body);
    endfunction

    // records two cycles apart on one pending set (0x71) and one session entry
    task lookup_backtoback_same_set();
      int tags[$];
      int reasons[$];
      bytes_t payload;
      payload = tracked(16'h0170, 16'h0001, TYPE_REQUEST);
      append(payload, tracked(16'h0172, 16'h0003, TYPE_REQUEST));
      append(payload, tracked(16'h0173, 16'h0002, TYPE_REQUEST));
      datagram_case(payload, REASON_PENDING_FULL, tags, reasons, "lookup_backtoback_same_set: third request");
      payload = tracked(16'h0170, 16'h0001, TYPE_RESPONSE);
      append(payload, tracked(16'h0173, 16'h0002, TYPE_REQUEST));
      append(payload, tracked(16'h0173, 16'h0002, TYPE_RESPONSE));
      append(payload, tracked(16'h0173, 16'h0002, TYPE_ERROR));
      datagram_case(payload, REASON_UNMATCHED_RESPONSE, tags, reasons, "lookup_backtoback_same_set: second answer");
      payload = tracked(16'h0174, 16'h0005, TYPE_REQUEST);
      append(payload, tracked(16'h0174, 16'h0005, TYPE_REQUEST));
      datagram_case(payload, REASON_SESSION_ORDER, tags, reasons, "lookup_backtoback_same_set: repeated session");
      payload = tracked(16'h0172, 16'h0003, TYPE_RESPONSE);
      append(payload, tracked(16'h0174, 16'h0006, TYPE_REQUEST));
      append(payload, tracked(16'h0174, 16'h0006, TYPE_RESPONSE));
      append(payload, tracked(16'h0174, 16'h0005, TYPE_RESPONSE));
      append(payload, tracked(16'h0174, 16'h0007, TYPE_REQUEST_NO_RETURN));
      datagram_case(payload, REASON_SCREENED, tags, reasons, "lookup_backtoback_same_set: request between answers");
      check_all(tags, reasons, "lookup_backtoback_same_set");
    endtask

    // clients 0x0055 and 0x0155 share address 0x55 of the two session srams
    task lookup_backtoback_two_clients();
      int tags[$];
      int reasons[$];
      bytes_t payload;
      payload = tracked(16'h0155, 16'h0010, TYPE_REQUEST_NO_RETURN);
      append(payload, tracked(16'h0055, 16'h0005, TYPE_REQUEST_NO_RETURN));
      datagram_case(payload, REASON_SCREENED, tags, reasons, "lookup_backtoback_two_clients: upper then lower");
      payload = tracked(16'h0055, 16'h0020, TYPE_REQUEST);
      append(payload, tracked(16'h0155, 16'h0011, TYPE_REQUEST));
      datagram_case(payload, REASON_SCREENED, tags, reasons, "lookup_backtoback_two_clients: lower then upper");
      payload = tracked(16'h0155, 16'h0012, TYPE_REQUEST_NO_RETURN);
      append(payload, tracked(16'h0055, 16'h0020, TYPE_REQUEST_NO_RETURN));
      datagram_case(payload, REASON_SESSION_ORDER, tags, reasons, "lookup_backtoback_two_clients: lower repeated");
      payload = tracked(16'h0055, 16'h0021, TYPE_REQUEST_NO_RETURN);
      append(payload, tracked(16'h0155, 16'h0012, TYPE_REQUEST_NO_RETURN));
      datagram_case(payload, REASON_SESSION_ORDER, tags, reasons, "lookup_backtoback_two_clients: upper repeated");
      payload = tracked(16'h0055, 16'h0020, TYPE_RESPONSE);
      append(payload, tracked(16'h0155, 16'h0011, TYPE_RESPONSE));
      datagram_case(payload, REASON_SCREENED, tags, reasons, "lookup_backtoback_two_clients: responses");
      check_all(tags, reasons, "lookup_backtoback_two_clients");
    endtask

    // 20- and 24-byte messages complete records in odd and even cycles; zero to three messages
    // ahead of each pair move the pair through both
    task lookup_odd_completion();
      int tags[$];
      int reasons[$];
      bytes_t filler;
      bytes_t payload;
      bit [15:0] client;
      for (int body = 4; body <= 8; body += 4)
        for (int leading = 0; leading < 4; leading++) begin
          client = 16'(16'h01E0 + 4 * body + leading);
          filler.delete();
          for (int i = 0; i < leading; i++)
            append(filler, message(SERVICE_UNTRACKED, METHOD_UNTRACKED, client, 16'h0001, TYPE_NOTIFICATION, body));
          payload = filler;
          append(payload, tracked(client, 16'h0001, TYPE_REQUEST, body));
          append(payload, tracked(client, 16'h0001, TYPE_REQUEST, body));
          datagram_case(payload, REASON_SESSION_ORDER, tags, reasons, "lookup_odd_completion: repeated session");
          payload = filler;
          append(payload, tracked(client, 16'h0001, TYPE_RESPONSE, body));
          append(payload, tracked(client, 16'h0001, TYPE_RESPONSE, body));
          datagram_case(payload, REASON_UNMATCHED_RESPONSE, tags, reasons, "lookup_odd_completion: second response");
          payload = filler;
          append(payload, tracked(client, 16'h0002, TYPE_REQUEST, body));
          append(payload, tracked(client, 16'h0002, TYPE_RESPONSE, body));
          datagram_case(payload, REASON_SCREENED, tags, reasons, "lookup_odd_completion: request and response");
        end
      check_all(tags, reasons, "lookup_odd_completion");
    endtask

    // Datagrams packed with 16-byte notifications take every even slot for 128 ticks, and the sweep
    // moves only between them. An entry written among them must still expire by its age alone. A
    // repeated request right behind its first is then refused, and a response right behind its
    // request is allowed.
    task lookup_starved_sweep();
      int tags[$];
      int reasons[$];
      bytes_t filler;
      bytes_t first;
      bytes_t second;
      flow_t flow;
      bit [15:0] client;
      bit [15:0] session;
      int pair;
      flow = client_flow(3, 16'd50003);

      // tick 1,024 cycles, session and pending timeouts 3 ticks
      configure('{command(OP_WRITE, REG_TICK, 32'd1024), command(OP_WRITE, REG_TIMEOUT, 32'h0040_0303)});
      drain();

      // 16 datagrams of 8,194 beats, one of the pairs after each from the sixth on
      for (int i = 0; i < 4094; i++)
        append(filler, message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0300, 16'h0001, TYPE_NOTIFICATION, 0));
      pair = 0;
      for (int i = 0; i < 16; i++) begin
        frame_case(udp_frame(flow, filler, plain()), 3, REASON_SCREENED, tags, reasons, "starved sweep: packed notifications");
        if (i < 5)
          continue;
        fresh_client(pair, client, session);
        if (pair % 2 == 0) begin
          first = udp_frame(flow, tracked(client, session, TYPE_REQUEST_NO_RETURN), plain());
          frame_case(first, 3, REASON_SCREENED, tags, reasons,
                     $sformatf("starved sweep: request without return of client %h after %0d ticks", client, 8 * (i + 1)));
          frame_case(first, 3, REASON_SESSION_ORDER, tags, reasons,
                     $sformatf("starved sweep: the same request right behind it, client %h", client));
        end
        else begin
          first = udp_frame(flow, tracked(client, session, TYPE_REQUEST), plain());
          second = udp_frame(flow, tracked(client, session, TYPE_RESPONSE), plain());
          frame_case(first, 3, REASON_SCREENED, tags, reasons,
                     $sformatf("starved sweep: request of client %h after %0d ticks", client, 8 * (i + 1)));
          frame_case(second, 3, REASON_SCREENED, tags, reasons,
                     $sformatf("starved sweep: its response right behind it, client %h", client));
        end
        pair++;
      end
      check_all(tags, reasons, "starved sweep");
    endtask

    // a client whose session slot and pending set are empty in the model
    function void fresh_client(int number, output bit [15:0] client, output bit [15:0] session);
      bit [7:0] set;
      client = 16'(16'h0A40 + number);
      session = 16'h0100;
      set = client[7:0] ^ session[7:0];
      if (model.sessions[client[8:0]].valid || model.pending[set][0].valid || model.pending[set][1].valid)
        fail($sformatf("test setup: session slot or pending set of client %h in use", client));
    endfunction

    // tcp rules

    task test_tcp();
      int pieces[$];
      int position;
      direction_t g;
      bytes_t carry;
      bit [55:0] signatures[$];
      bit [55:0] signature;
      flow_t candidate;
      int source;
      int moved;
      int attempts;
      flow_t flows[$];
      bit [31:0] sequences[$];
      int admitted_index[$];
      int order[$];
      int admitted_tags[$];
      int index;
      direction_t a;
      direction_t b;
      direction_t c;
      direction_t d;
      direction_t e;
      direction_t f;
      bit [15:0] source_port;
      int bodies[$];
      int size;
      flow_t flow;
      bytes_t stream;
      bytes_t payload;
      bytes_t last_payload;
      bit [31:0] last_sequence;
      bit [31:0] address;
      int cut[$];
      int tags[$];
      int admitted;
      int refused;
      options_t options;
      start_up();
      load_base_rules();
      a = direction(client_flow(2, 16'd49200), 2, 32'hFFFF_FFF0);
      b = direction(reverse(a.flow), 2, 32'h7FFF_FFF8);
      open(a);
      open(b);
      drain();
      expect_reason(last_tag - 1, REASON_SCREENED, "syn");
      expect_reason(last_tag, REASON_SCREENED, "syn of the reverse direction");

      // back-to-back minimum segments, requests one way and responses the other
      for (int i = 1; i <= 8; i++)
        segment(a, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0130, 16'(i), TYPE_REQUEST, 0));
      for (int i = 1; i <= 8; i++)
        segment(b, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0130, 16'(i), TYPE_RESPONSE, 0));
      drain();
      if (drops_seen != 0)
        fail("back-to-back minimum segments dropped");

      // headers and bodies split across back-to-back segments
      stream.delete();
      append(stream, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0131, 16'h0001, TYPE_NOTIFICATION, 4));
      append(stream, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0131, 16'h0009, TYPE_REQUEST, 0));
      append(stream, message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0131, 16'h0002, TYPE_REQUEST, 40));
      append(stream, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0131, 16'h000A, TYPE_REQUEST, 0));
      append(stream, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0131, 16'h0003, TYPE_NOTIFICATION, 0));
      append(stream, message(SERVICE_NONE, METHOD_NONE, 16'h0131, 16'h000B, TYPE_NOTIFICATION, 0));
      // cuts: inside the second header, inside the third body, 15 bytes into the fourth header, one byte, rest
      cut = '{27, 60, 107, 108, 125};
      for (int i = 0; i <= cut.size(); i++) begin
        payload.delete();
        for (int j = (i == 0) ? 0 : cut[i - 1]; j < ((i == cut.size()) ? stream.size() : cut[i]); j++)
          payload.push_back(stream[j]);
        segment(a, payload, PSH | ACK, 0, "split header");
        tags.push_back(last_tag);
      end
      drain();
      for (int i = 0; i < cut.size(); i++)
        expect_reason(tags[i], REASON_SCREENED, $sformatf("split segment %0d", i));
      expect_reason(tags[cut.size()], REASON_NO_RULE, "segment completing a header without a rule");
      tags.delete();

      // segments that start 1 to 15 bytes before the end of a body, at both payload alignments
      g = direction(client_flow(5, 16'd49250), 5, 32'h5555_0000);
      open(g);
      carry.delete();
      for (int k = 0; k < 32; k++) begin
        stream = message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0137, 16'h1, TYPE_NOTIFICATION, 16 + k % 16);
        payload = carry;
        carry.delete();
        for (int i = 0; i < stream.size(); i++)
          if (i < stream.size() - (1 + k % 15))
            payload.push_back(stream[i]);
          else
            carry.push_back(stream[i]);
        options = plain();
        options.tcp_option_words = k % 2;
        send(tcp_frame(g.flow, g.sequence_number, PSH | ACK, payload, options), g.port, "body tail at a segment start");
        g.sequence_number += payload.size();
        tags.push_back(last_tag);
      end
      segment(g, carry);
      tags.push_back(last_tag);
      drain();
      foreach (tags[i])
        expect_reason(tags[i], REASON_SCREENED, $sformatf("segment %0d starting in a body", i));
      tags.delete();

      // headers split over three or more segments
      pieces = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 4, 3, 5, 8, 4, 7, 2, 7, 4, 2, 2, 2, 2, 2, 2, 2, 2, 4,
                 15, 1, 4, 1, 15, 4, 6, 9, 1, 4, 4, 4, 4, 4, 4};
      stream.delete();
      for (int i = 0; i < 8; i++)
        append(stream, message(SERVICE_ALLOW, METHOD_ALLOW, 16'(16'h0140 + i), 16'h1, TYPE_NOTIFICATION, 4));
      position = 0;
      foreach (pieces[k]) begin
        payload.delete();
        for (int i = 0; i < pieces[k]; i++)
          payload.push_back(stream[position + i]);
        position += pieces[k];
        options = plain();
        options.tcp_option_words = k % 2;
        send(tcp_frame(g.flow, g.sequence_number, PSH | ACK, payload, options), g.port, "header in pieces");
        g.sequence_number += payload.size();
        tags.push_back(last_tag);
      end
      drain();
      foreach (tags[i])
        expect_reason(tags[i], REASON_SCREENED, $sformatf("piece %0d of a split header", i));
      tags.delete();

      // long bodies behind headers split after 6 to 15 bytes
      // A body of 70,000 bytes takes about 9,000 cycles, so it is sent only with one TCP option word.
      // The six payload bytes of the first beat then complete a held header of 10 bytes or more.
      bodies = '{300, 70000};
      source_port = 16'd49600;
      foreach (bodies[n])
        for (int option_words = 0; option_words < 2; option_words++)
          for (int split = 6; split < 16; split++) begin
            if (bodies[n] > 65535 && option_words == 0)
              continue;
            do
              source_port++;
            while (!free_candidates(client_flow(6, source_port)));
            f = direction(client_flow(6, source_port), 6, 32'h6600_0000);
            open(f);
            tags.push_back(last_tag);
            stream = notification();
            append(stream, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0150, 16'h0001, TYPE_NOTIFICATION, bodies[n]));
            append(stream, message(SERVICE_DENY, METHOD_DENY, 16'h0150, 16'h0002, TYPE_NOTIFICATION, 0));
            options = plain();
            options.tcp_option_words = option_words;
            position = 0;
            while (position < stream.size()) begin
              size = (position == 0) ? 16 + split : stream.size() - position;
              if (size > 1460)
                size = 1460;
              payload = slice(stream, position, size);
              send(tcp_frame(f.flow, f.sequence_number, PSH | ACK, payload, options), f.port,
                   $sformatf("body of %0d bytes, header split after %0d bytes, %0d option words", bodies[n], split,
                             option_words));
              f.sequence_number += size;
              position += size;
              tags.push_back(last_tag);
            end
            drain();
            foreach (tags[i])
              expect_reason(tags[i], (i == tags.size() - 1) ? REASON_RULE_DENY : REASON_SCREENED,
                            $sformatf("body of %0d bytes, header split after %0d bytes, %0d option words, frame %0d",
                                      bodies[n], split, option_words, i));
            tags.delete();
          end

      // A syn with a new isn does not reopen the blocked connection, so the client reconnects from
      // another source port and the cases below run on that connection.
      a.sequence_number = 32'h0123_4567;
      open(a);
      segment(a, notification());
      drain();
      expect_reason(last_tag - 1, REASON_TCP_BLOCKED, "reconnect syn on the blocked 5-tuple");
      expect_reason(last_tag, REASON_TCP_BLOCKED, "segment after the reconnect syn");
      a = direction(client_flow(2, 16'd49201), 2, 32'h0123_4567);
      b = direction(reverse(a.flow), 2, 32'h7FFF_FFF8);
      open(a);
      open(b);
      segment(a, notification());
      drain();
      expect_reason(last_tag - 2, REASON_SCREENED, "reconnect syn from another port");
      expect_reason(last_tag, REASON_SCREENED, "first segment after the reconnect");

      // keepalives, pure ack, retransmission, partial overlap, ahead
      last_sequence = a.sequence_number;
      last_payload = message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0132, 16'h0001, TYPE_NOTIFICATION, 8);
      segment(a, last_payload);
      send(tcp_frame(a.flow, a.sequence_number - 1, ACK, one_byte(), plain()), a.port, "keepalive with one byte");
      tags.push_back(last_tag);
      send(tcp_frame(a.flow, a.sequence_number - 1, ACK, no_payload, plain()), a.port, "keepalive without data");
      tags.push_back(last_tag);
      send(tcp_frame(a.flow, a.sequence_number, ACK, no_payload, plain()), a.port, "pure ack");
      tags.push_back(last_tag);
      send(tcp_frame(a.flow, last_sequence, PSH | ACK, last_payload, plain()), a.port, "retransmission");
      tags.push_back(last_tag);
      payload.delete();
      for (int i = 16; i < last_payload.size(); i++)
        payload.push_back(last_payload[i]);
      append(payload, message(SERVICE_NONE, METHOD_NONE, 16'h0132, 16'h0002, TYPE_NOTIFICATION, 0));
      send(tcp_frame(a.flow, a.sequence_number + 32'd100, PSH | ACK, payload, plain()), a.port, "segment ahead");
      tags.push_back(last_tag);
      // the first 16 bytes of the overlap are old and skipped
      payload.delete();
      for (int i = 8; i < last_payload.size(); i++)
        payload.push_back(last_payload[i]);
      append(payload, notification(2));
      send(tcp_frame(a.flow, a.sequence_number - 32'd16, PSH | ACK, payload, plain()), a.port, "partial overlap");
      tags.push_back(last_tag);
      a.sequence_number += 18;
      drain();
      expect_reason(tags[0], REASON_NO_NEW_BYTES, "keepalive with one byte");
      expect_reason(tags[1], REASON_NO_NEW_BYTES, "keepalive without data");
      expect_reason(tags[2], REASON_NO_NEW_BYTES, "pure ack");
      expect_reason(tags[3], REASON_NO_NEW_BYTES, "retransmission");
      expect_reason(tags[4], REASON_TCP_AHEAD, "segment ahead");
      expect_reason(tags[5], REASON_SCREENED, "partial overlap");
      tags.delete();

      // bad tcp checksum leaves the context, but its messages' effects stand
      options = plain();
      options.tcp_checksum_error = 16'h5A5A;
      payload = notification(4);
      send(tcp_frame(a.flow, a.sequence_number, PSH | ACK, payload, options), a.port, "bad tcp checksum");
      tags.push_back(last_tag);
      segment(a, payload);
      tags.push_back(last_tag);
      payload = message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0133, 16'h0040, TYPE_REQUEST, 0);
      send(tcp_frame(a.flow, a.sequence_number, PSH | ACK, payload, options), a.port, "request with a bad tcp checksum");
      tags.push_back(last_tag);
      segment(b, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0133, 16'h0040, TYPE_RESPONSE, 0));
      tags.push_back(last_tag);
      segment(a, notification());
      tags.push_back(last_tag);
      drain();
      expect_reason(tags[0], REASON_CHECKSUM, "bad tcp checksum");
      expect_reason(tags[1], REASON_SCREENED, "corrected retransmission");
      expect_reason(tags[2], REASON_CHECKSUM, "request with a bad tcp checksum");
      expect_reason(tags[3], REASON_SCREENED, "response to the request of the bad segment");
      expect_reason(tags[4], REASON_SCREENED, "segment after the bad one");
      tags.delete();

      // denied segment and its retransmission
      c = direction(client_flow(3, 16'd49300), 3, 32'h0000_0100);
      open(c);
      last_sequence = c.sequence_number;
      last_payload = message(SERVICE_NONE, METHOD_NONE, 16'h0134, 16'h0001, TYPE_REQUEST, 0);
      segment(c, last_payload);
      tags.push_back(last_tag);
      send(tcp_frame(c.flow, last_sequence, PSH | ACK, last_payload, plain()), c.port, "denied retransmission");
      tags.push_back(last_tag);
      segment(c, notification(), PSH | ACK, 24);
      tags.push_back(last_tag);
      c.sequence_number = 32'hABCD_0000;
      open(c);
      tags.push_back(last_tag);
      segment(c, notification());
      tags.push_back(last_tag);
      drain();
      expect_reason(tags[0], REASON_NO_RULE, "denied segment");
      expect_reason(tags[1], REASON_TCP_BLOCKED, "retransmission of a denied segment");
      expect_reason(tags[2], REASON_TCP_BLOCKED, "next segment of a blocked connection");
      expect_reason(tags[3], REASON_TCP_BLOCKED, "new syn of a blocked connection");
      expect_reason(tags[4], REASON_TCP_BLOCKED, "segment after the new syn");
      tags.delete();

      // denied segment followed directly by the next one
      d = direction(client_flow(4, 16'd49400), 4, 32'h0000_0200);
      open(d);
      drain();
      segment(d, message(SERVICE_DENY, METHOD_DENY, 16'h0135, 16'h0001, TYPE_NOTIFICATION, 0));
      tags.push_back(last_tag);
      segment(d, message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0135, 16'h0001, TYPE_NOTIFICATION, 0));
      tags.push_back(last_tag);
      drain();
      expect_reason(tags[0], REASON_RULE_DENY, "denied segment");
      expect_reason(tags[1], REASON_TCP_BLOCKED, "segment right behind a denied one");
      tags.delete();

      // fin in both directions, final acks
      segment(a, notification(), FIN | PSH | ACK, 0, "client fin");
      tags.push_back(last_tag);
      send(tcp_frame(b.flow, b.sequence_number, ACK, no_payload, plain()), b.port, "ack of the client fin");
      tags.push_back(last_tag);
      segment(b, no_payload, FIN | ACK, 0, "server fin");
      tags.push_back(last_tag);
      send(tcp_frame(a.flow, a.sequence_number, ACK, no_payload, plain()), a.port, "final ack");
      tags.push_back(last_tag);
      drain();
      expect_reason(tags[0], REASON_SCREENED, "client fin");
      expect_reason(tags[1], REASON_NO_NEW_BYTES, "ack of the client fin");
      expect_reason(tags[2], REASON_SCREENED, "server fin");
      expect_reason(tags[3], REASON_NO_NEW_BYTES, "final ack");
      tags.delete();

      // rst frees the entry
      e = direction(client_flow(5, 16'd49500), 5, 32'h0000_0300);
      open(e);
      segment(e, notification());
      send(tcp_frame(e.flow, e.sequence_number, RST | ACK, no_payload, plain()), e.port, "rst");
      tags.push_back(last_tag);
      segment(e, notification());
      tags.push_back(last_tag);
      send(tcp_frame(e.flow, e.sequence_number, SYN, notification(), plain()), e.port, "syn with payload");
      tags.push_back(last_tag);
      drain();
      expect_reason(tags[0], REASON_SCREENED, "rst");
      expect_reason(tags[1], REASON_TCP_UNKNOWN, "segment after rst");
      expect_reason(tags[2], REASON_BAD_HEADER, "syn with payload");
      tags.delete();

      // cases of the flow-context model
      tcp_backtoback_candidate0();
      tcp_denied_then_syn_backtoback();
      tcp_syn_relocates_denied_connection();
      tcp_relocation_targets();
      tcp_syn_live_out_of_window();
      tcp_syn_repeated();

      // counters after idling
      drain();
      wait_cycles(32);
      read_counters();
      drain();

      tcp_blocked_inside();
      tcp_short_segments();
      tcp_long_body();

      // 256 syns with random 5-tuples into an empty table
      pulse_fw_reset(4);
      wait_ready();
      start_up();
      load_base_rules();
      observed_reason.delete();
      for (int i = 0; i < 256; i++) begin
        flow = random_flow();
        flows.push_back(flow);
        sequences.push_back(random.next());
        gap(random.range(0, 3));
        send(tcp_frame(flow, sequences[i], SYN, no_payload, plain()), i % 8, "syn into the table");
        sequences[i] += 1;
        tags.push_back(last_tag);
      end
      drain();
      admitted = 0;
      refused = 0;
      foreach (tags[i])
        if (observed_reason.exists(tags[i]) && observed_reason[tags[i]] == REASON_SCREENED)
          admitted++;
        else if (observed_reason.exists(tags[i]) && observed_reason[tags[i]] == REASON_TCP_TABLE_FULL)
          refused++;
      $display("FIGURE connections_admitted %0d", admitted);
      if (admitted + refused != 256)
        fail("syns without a SCREENED or TCP_TABLE_FULL verdict");
      if (admitted < 224)
        fail($sformatf("%0d of 256 connections admitted, at least 224 required", admitted));

      // one segment on every admitted direction, in random order
      for (int i = 0; i < 256; i++)
        if (observed_reason.exists(tags[i]) && observed_reason[tags[i]] == REASON_SCREENED)
          admitted_index.push_back(i);
      order = admitted_index;
      for (int i = order.size() - 1; i > 0; i--) begin
        index = random.range(0, i);
        {order[i], order[index]} = {order[index], order[i]};
      end
      payload = message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0137, 16'h1, TYPE_NOTIFICATION, 0);
      foreach (order[i]) begin
        index = order[i];
        gap(random.range(0, 2));
        send(tcp_frame(flows[index], sequences[index], PSH | ACK, payload, plain()), i % 8, "segment of an admitted direction");
        sequences[index] += 16;
        admitted_tags.push_back(last_tag);
      end
      drain();
      foreach (admitted_tags[i])
        expect_reason(admitted_tags[i], REASON_SCREENED, "segment of an admitted direction");

      // segments of admitted directions among syns that move their entries
      for (int step = 0; step < 400; step++) begin
        gap(random.range(0, 2));
        if (random.chance(35))
          send(tcp_frame(random_flow(), random.next(), SYN, no_payload, plain()), step % 8, "syn into a full table");
        else begin
          index = admitted_index[random.range(0, admitted_index.size() - 1)];
          payload = random.chance(10) ? message(SERVICE_DENY, METHOD_DENY, 16'h0136, 16'h1, TYPE_NOTIFICATION, 0)
                                      : message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0136, 16'h1, TYPE_NOTIFICATION, 0);
          send(tcp_frame(flows[index], sequences[index], PSH | ACK, payload, plain()), step % 8, "segment in a full table");
          sequences[index] += 16;
        end
      end
      drain();

      // a syn that moves the entry of a direction right behind or right after a segment of it
      foreach (flows[i])
        signatures.push_back(model.flow_signature(flows[i].source_address, flows[i].destination_address,
                                                  flows[i].source_port, flows[i].destination_port));
      for (int trial = 0; trial < 60; trial++) begin
        // a rst frees one entry of the full table
        attempts = 0;
        do begin
          index = random.range(0, admitted_index.size() - 1);
          source = model.find_flow(signatures[admitted_index[index]]);
          attempts++;
        end while ((source < 0 || model.flows[source].blocked) && attempts < 1000);
        if (source < 0 || model.flows[source].blocked)
          break;
        send(tcp_frame(flows[admitted_index[index]], sequences[admitted_index[index]], RST | ACK, no_payload, plain()),
             trial % 8, "rst freeing an entry");
        admitted_index.delete(index);
        drain();
        attempts = 0;
        moved = -1;
        while (moved < 0 && attempts < 2000) begin
          candidate = random_flow();
          source = model.relocation_source(model.flow_signature(candidate.source_address, candidate.destination_address,
                                                                candidate.source_port, candidate.destination_port));
          attempts++;
          if (source >= 0)
            foreach (admitted_index[i])
              if (signatures[admitted_index[i]] == model.flows[source].signature && !model.flows[source].blocked)
                moved = admitted_index[i];
        end
        if (moved < 0)
          continue;
        payload = message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0138, 16'h1, TYPE_NOTIFICATION, 0);
        if (trial % 2 == 0) begin
          send(tcp_frame(candidate, random.next(), SYN, no_payload, plain()), trial % 8, "syn moving an entry");
          send(tcp_frame(flows[moved], sequences[moved], PSH | ACK, payload, plain()), trial % 8, "segment of the moved entry");
          sequences[moved] += 16;
        end
        else begin
          payload = message(SERVICE_DENY, METHOD_DENY, 16'h0138, 16'h1, TYPE_NOTIFICATION, 0);
          send(tcp_frame(flows[moved], sequences[moved], PSH | ACK, payload, plain()), trial % 8, "denied segment of an entry");
          send(tcp_frame(candidate, random.next(), SYN, no_payload, plain()), trial % 8, "syn moving the entry");
          gap(24);
          send(tcp_frame(flows[moved], sequences[moved] + 16, PSH | ACK, payload, plain()), trial % 8, "segment after the move");
          tags.push_back(last_tag);
          sequences[moved] += 32;
        end
        drain();
      end
      if (tags.size() < 256 + 10)
        fail("too few relocations of blocked entries");
      for (int i = 256; i < tags.size(); i++)
        expect_reason(tags[i], REASON_TCP_BLOCKED, "segment of a blocked entry after its move");
    endtask

    function flow_t random_flow();
      flow_t flow;
      bit [31:0] ports;
      flow.source_address = random.next();
      flow.destination_address = random.next();
      ports = random.next();
      flow.source_port = ports[15:0];
      flow.destination_port = 16'(30490 + ports[31:16] % 20);
      return flow;
    endfunction

    // connection cases of the flow-context model

    function bit [55:0] signature_of(flow_t flow);
      return model.flow_signature(flow.source_address, flow.destination_address, flow.source_port, flow.destination_port);
    endfunction

    function bit [7:0] candidate(flow_t flow, int k);
      bit [55:0] signature;
      signature = signature_of(flow);
      return signature[8 * k +: 8];
    endfunction

    function flow_t search_flow();
      flow_t flow;
      bit [31:0] ports;
      flow.source_address = collisions.next();
      flow.destination_address = collisions.next();
      ports = collisions.next();
      flow.source_port = ports[15:0];
      flow.destination_port = 16'(30490 + ports[31:16] % 20);
      return flow;
    endfunction

    // Indices 107 and 75 are kept for tcp_relocation_targets, which needs them free.
    function bit reserved_index(int index);
      return index == 107 || index == 75;
    endfunction

    // four distinct candidates, none of them in use or reserved unless it is the one allowed
    function bit free_candidates(flow_t flow, int allowed = -1);
      bit [55:0] signature;
      signature = signature_of(flow);
      for (int k = 0; k < 4; k++) begin
        if (model.flows[signature[8 * k +: 8]].valid)
          return 1'b0;
        if (reserved_index(signature[8 * k +: 8]) && signature[8 * k +: 8] != allowed)
          return 1'b0;
        for (int j = 0; j < k; j++)
          if (signature[8 * k +: 8] == signature[8 * j +: 8])
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function flow_t free_flow();
      flow_t flow;
      do
        flow = search_flow();
      while (!free_candidates(flow));
      return flow;
    endfunction

    // a direction whose entry is written at the given index
    function flow_t flow_at(int index);
      flow_t flow;
      do
        flow = search_flow();
      while (candidate(flow, 0) != index || !free_candidates(flow, index));
      return flow;
    endfunction

    function bit shares_candidate(flow_t first, flow_t second);
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 4; j++)
          if (candidate(first, k) == candidate(second, j))
            return 1'b1;
      return 1'b0;
    endfunction

    function bytes_t syn_frame(direction_t d, int pad_to);
      options_t options;
      options = plain();
      options.pad_to = pad_to;
      return tcp_frame(d.flow, d.sequence_number, SYN, no_payload, options);
    endfunction

    function bytes_t slice(bytes_t data, int first, int count);
      bytes_t part;
      for (int i = first; i < first + count; i++)
        part.push_back(data[i]);
      return part;
    endfunction

    task segment_case(inout direction_t d, input bytes_t payload, input int reason, inout int tags[$], inout int reasons[$],
                      input string label);
      frame_case(tcp_frame(d.flow, d.sequence_number, PSH | ACK, payload, plain()), d.port, reason, tags, reasons, label);
      d.sequence_number += payload.size();
    endtask

    task syn_case(inout direction_t d, input int pad_to, input int reason, inout int tags[$], inout int reasons[$],
                  input string label);
      frame_case(syn_frame(d, pad_to), d.port, reason, tags, reasons, label);
      d.sequence_number += 1;
    endtask

    // A syn followed back to back by a segment of its direction, whose entry is at candidate 0. The
    // segment reads its candidates before the syn has written its entry. Once the entry is live, a syn
    // with another isn leaves it unchanged, and the segments right behind at the syn's numbers are ahead.
    task tcp_backtoback_candidate0();
      int tags[$];
      int reasons[$];
      direction_t h;
      bytes_t header;
      bytes_t payload;
      h = direction(free_flow(), 6, 32'h2000_0000);
      header = message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0139, 16'h0001, TYPE_NOTIFICATION, 0);

      // a new direction, behind a 60-byte syn, then a 54-byte syn of the live entry
      syn_case(h, 60, REASON_SCREENED, tags, reasons, "tcp_backtoback_candidate0: syn");
      segment_case(h, notification(), REASON_SCREENED, tags, reasons, "tcp_backtoback_candidate0: minimum segment");
      check_all(tags, reasons, "tcp_backtoback_candidate0, new direction");
      if (model.find_flow(signature_of(h.flow)) != candidate(h.flow, 0))
        fail("test setup: tcp_backtoback_candidate0 entry not at candidate 0");
      h.sequence_number = 32'h2100_0000;
      syn_case(h, 0, REASON_TCP_SYN_LIVE, tags, reasons, "tcp_backtoback_candidate0: short syn of the live entry");
      segment_case(h, slice(header, 0, 10), REASON_TCP_AHEAD, tags, reasons, "tcp_backtoback_candidate0: 8-beat segment");
      segment_case(h, slice(header, 10, 6), REASON_TCP_AHEAD, tags, reasons, "tcp_backtoback_candidate0: rest of the header");
      check_all(tags, reasons, "tcp_backtoback_candidate0, short syn");

      // a denied message and 5 bytes of a header, ahead as well, and a 60-byte syn
      payload = message(SERVICE_DENY, METHOD_DENY, 16'h0139, 16'h0001, TYPE_NOTIFICATION, 0);
      append(payload, slice(header, 0, 5));
      segment_case(h, payload, REASON_TCP_AHEAD, tags, reasons, "tcp_backtoback_candidate0: denied message, ahead");
      check_all(tags, reasons, "tcp_backtoback_candidate0, segment ahead");
      h.sequence_number = 32'h2200_0000;
      syn_case(h, 60, REASON_TCP_SYN_LIVE, tags, reasons, "tcp_backtoback_candidate0: syn of the live entry");
      segment_case(h, notification(), REASON_TCP_AHEAD, tags, reasons, "tcp_backtoback_candidate0: segment after the syn");
      segment_case(h, slice(header, 0, 10), REASON_TCP_AHEAD, tags, reasons, "tcp_backtoback_candidate0: 8-beat segment");
      segment_case(h, slice(header, 10, 6), REASON_TCP_AHEAD, tags, reasons, "tcp_backtoback_candidate0: rest of the header");
      check_all(tags, reasons, "tcp_backtoback_candidate0, 60-byte syn");
      if (model.find_flow(signature_of(h.flow)) != candidate(h.flow, 0))
        fail("test setup: tcp_backtoback_candidate0 entry not at candidate 0");
    endtask

    // A denied segment followed back to back by a syn of its direction, which is inside the block when
    // the blocked bit is written, then segments right behind the syn and later. All of them are dropped.
    task tcp_denied_then_syn_backtoback();
      int tags[$];
      int reasons[$];
      direction_t j;
      bytes_t denied;
      denied = message(SERVICE_DENY, METHOD_DENY, 16'h013A, 16'h0001, TYPE_NOTIFICATION, 0);
      for (int trial = 0; trial < 3; trial++) begin
        j = direction(free_flow(), 7, 32'h3000_0000);
        open(j);
        drain();
        segment_case(j, denied, REASON_RULE_DENY, tags, reasons, "tcp_denied_then_syn_backtoback: denied");
        gap(trial == 2 ? 1 : 0);
        j.sequence_number = 32'h3100_0000 * (trial + 2);
        syn_case(j, trial == 1 ? 0 : 60, REASON_TCP_BLOCKED, tags, reasons, "tcp_denied_then_syn_backtoback: syn");
        segment_case(j, notification(), REASON_TCP_BLOCKED, tags, reasons, "tcp_denied_then_syn_backtoback: right behind the syn");
        gap(24);
        segment_case(j, notification(), REASON_TCP_BLOCKED, tags, reasons, "tcp_denied_then_syn_backtoback: later segment");
        check_all(tags, reasons, $sformatf("tcp_denied_then_syn_backtoback, trial %0d", trial));
      end
    endtask

    // A denied segment of A, then back to back a syn of B whose candidates are all in use, the first
    // by A, so that A moves to another of its candidates and B takes its index. A stays blocked at its
    // new index, its own syn included.
    task tcp_syn_relocates_denied_connection();
      int tags[$];
      int reasons[$];
      direction_t a;
      direction_t b;
      direction_t filler;
      flow_t flow;
      bytes_t denied;
      denied = message(SERVICE_DENY, METHOD_DENY, 16'h013B, 16'h0001, TYPE_NOTIFICATION, 0);
      for (int trial = 0; trial < 3; trial++) begin
        a = direction(free_flow(), trial, 32'h4000_0000 + 32'h0100_0000 * trial);
        do
          flow = search_flow();
        while (candidate(flow, 0) != candidate(a.flow, 0) || !free_candidates_but_first(flow, a.flow));
        b = direction(flow, trial + 3, 32'h5000_0000 + 32'h0100_0000 * trial);
        open(a);
        for (int k = 1; k < 4; k++) begin
          do
            flow = search_flow();
          while (candidate(flow, 0) != candidate(b.flow, k) || shares_candidate(flow, a.flow));
          filler = direction(flow, 5, 32'h6000_0000);
          open(filler);
        end
        drain();
        if (model.relocation_source(signature_of(b.flow)) != candidate(a.flow, 0))
          fail("test setup: tcp_syn_relocates_denied_connection syn moves no entry");

        segment_case(a, denied, REASON_RULE_DENY, tags, reasons, "tcp_syn_relocates_denied_connection: denied segment of A");
        syn_case(b, trial == 2 ? 0 : 60, REASON_SCREENED, tags, reasons, "tcp_syn_relocates_denied_connection: syn of B moving A");
        if (trial == 1)
          segment_case(a, notification(), REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_relocates_denied_connection: A behind the syn");
        gap(24);
        segment_case(b, notification(), REASON_SCREENED, tags, reasons, "tcp_syn_relocates_denied_connection: segment of B");
        segment_case(a, notification(), REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_relocates_denied_connection: A after its move");
        check_all(tags, reasons, $sformatf("tcp_syn_relocates_denied_connection, trial %0d", trial));
        if (model.find_flow(signature_of(a.flow)) < 0 || model.find_flow(signature_of(a.flow)) == candidate(a.flow, 0))
          fail("test setup: tcp_syn_relocates_denied_connection did not move A");
        a.sequence_number = 32'h4800_0000;
        syn_case(a, 60, REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_relocates_denied_connection: syn of A at its new index");
        segment_case(a, notification(), REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_relocates_denied_connection: segment of A");
        check_all(tags, reasons, $sformatf("tcp_syn_relocates_denied_connection, trial %0d syn of A", trial));

        // the index A moved to is in use for a syn whose first candidate it is
        do
          flow = search_flow();
        while (candidate(flow, 0) != model.find_flow(signature_of(a.flow)) || !free_candidates_but_first(flow, b.flow));
        filler = direction(flow, 5, 32'h6800_0000);
        syn_case(filler, 0, REASON_SCREENED, tags, reasons, "tcp_syn_relocates_denied_connection: syn onto the new index");
        gap(24);
        segment_case(a, notification(), REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_relocates_denied_connection: A kept");
        segment_case(filler, notification(), REASON_SCREENED, tags, reasons, "tcp_syn_relocates_denied_connection: its segment");
        check_all(tags, reasons, $sformatf("tcp_syn_relocates_denied_connection, trial %0d index in use", trial));
      end
    endtask

    // Opens A at its first candidate and moves it to its second, the target index, with a syn of B
    // whose candidates are all in use, the first by A. A segment of A at its new index is optional,
    // since its write marks the index occupied again.
    task relocate_to(int target, int port, bit segment_after, inout direction_t a);
      int tags[$];
      int reasons[$];
      direction_t b;
      direction_t filler;
      flow_t flow;
      if (model.flows[target].valid) begin
        fail($sformatf("test setup: tcp_relocation_targets index %0d in use", target));
        return;
      end
      do
        flow = search_flow();
      while (candidate(flow, 1) != target || !free_candidates(flow, target));
      a = direction(flow, port, 32'h7000_0000 + 32'h0100_0000 * port);
      do
        flow = search_flow();
      while (candidate(flow, 0) != candidate(a.flow, 0) || !free_candidates_but_first(flow, a.flow));
      b = direction(flow, port, 32'h7800_0000);
      open(a);
      for (int k = 1; k < 4; k++) begin
        do
          flow = search_flow();
        while (candidate(flow, 0) != candidate(b.flow, k) || shares_candidate(flow, a.flow));
        filler = direction(flow, 5, 32'h7C00_0000);
        open(filler);
      end
      drain();
      if (model.relocation_source(signature_of(b.flow)) != candidate(a.flow, 0))
        fail($sformatf("test setup: tcp_relocation_targets syn moves no entry to %0d", target));
      syn_case(b, 0, REASON_SCREENED, tags, reasons, $sformatf("tcp_relocation_targets: syn moving A to %0d", target));
      gap(24);
      if (segment_after)
        segment_case(a, notification(), REASON_SCREENED, tags, reasons, $sformatf("tcp_relocation_targets: A at %0d", target));
      check_all(tags, reasons, $sformatf("tcp_relocation_targets, move to %0d", target));
      if (model.find_flow(signature_of(a.flow)) != target)
        fail($sformatf("test setup: tcp_relocation_targets did not move A to %0d", target));
    endtask

    // Entries moved to indices 107 and 75 must be live and count as occupied. A second move, of D,
    // has index 75 among its candidates ahead of a free one, and must take the free one.
    task tcp_relocation_targets();
      int tags[$];
      int reasons[$];
      direction_t a;
      direction_t c;
      direction_t d;
      direction_t filler;
      flow_t flow;
      relocate_to(107, 1, 1'b1, a);
      relocate_to(75, 2, 1'b0, a);

      do
        flow = search_flow();
      while (candidate(flow, 1) != 75 || model.flows[candidate(flow, 0)].valid || model.flows[candidate(flow, 2)].valid
             || candidate(flow, 0) == candidate(flow, 2) || candidate(flow, 0) == 75 || candidate(flow, 2) == 75);
      d = direction(flow, 3, 32'h7A00_0000);
      do
        flow = search_flow();
      while (candidate(flow, 0) != candidate(d.flow, 0) || !free_candidates_but_first(flow, d.flow));
      c = direction(flow, 4, 32'h7B00_0000);
      open(d);
      for (int k = 1; k < 4; k++) begin
        do
          flow = search_flow();
        while (candidate(flow, 0) != candidate(c.flow, k) || shares_candidate(flow, d.flow));
        filler = direction(flow, 5, 32'h7D00_0000);
        open(filler);
      end
      drain();
      if (model.relocation_source(signature_of(c.flow)) != candidate(d.flow, 0))
        fail("test setup: tcp_relocation_targets second syn moves no entry");
      syn_case(c, 0, REASON_SCREENED, tags, reasons, "tcp_relocation_targets: syn moving D past index 75");
      gap(24);
      segment_case(a, notification(), REASON_SCREENED, tags, reasons, "tcp_relocation_targets: A kept at 75");
      segment_case(d, notification(), REASON_SCREENED, tags, reasons, "tcp_relocation_targets: D at its third candidate");
      segment_case(c, notification(), REASON_SCREENED, tags, reasons, "tcp_relocation_targets: segment of C");
      check_all(tags, reasons, "tcp_relocation_targets, second move");
      if (model.find_flow(signature_of(d.flow)) != candidate(d.flow, 2))
        fail("test setup: tcp_relocation_targets did not move D to its third candidate");
    endtask

    // Review case S3. With expected at 1,000, a syn with isn 5,000,000 is dropped and leaves the entry
    // as it was, so a denied message at 1,000 is parsed and denied rather than passed as old bytes. The
    // first trial leaves 24 cycles between the frames, the second sends them back to back.
    task tcp_syn_live_out_of_window();
      int tags[$];
      int reasons[$];
      direction_t s;
      direction_t late;
      bytes_t denied;
      int spacing;
      for (int trial = 0; trial < 2; trial++) begin
        spacing = (trial == 0) ? 24 : 0;
        s = direction(free_flow(), 2 + trial, 32'd999);
        late = s;
        late.sequence_number = 32'd5_000_000;
        denied = message(SERVICE_DENY, METHOD_DENY, 16'h013C, 16'(trial + 1), TYPE_REQUEST, 0);
        syn_case(s, 0, REASON_SCREENED, tags, reasons, "tcp_syn_live_out_of_window: syn at 999");
        gap(spacing);
        syn_case(late, (trial == 0) ? 0 : 60, REASON_TCP_SYN_LIVE, tags, reasons, "tcp_syn_live_out_of_window: syn at 5,000,000");
        gap(spacing);
        segment_case(s, denied, REASON_RULE_DENY, tags, reasons, "tcp_syn_live_out_of_window: denied message at 1,000");
        check_all(tags, reasons, $sformatf("tcp_syn_live_out_of_window, trial %0d", trial));
        s.sequence_number = 32'd1000;
        segment_case(s, denied, REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_live_out_of_window: retransmission at 1,000");
        check_all(tags, reasons, $sformatf("tcp_syn_live_out_of_window, trial %0d retransmission", trial));
      end
    endtask

    // A syn repeated before any data (seq + 1 = expected) is kept unparsed and changes nothing. Once
    // data has arrived, the same syn is dropped. Each trial ends with a segment that must pass. Trial 0
    // leaves 24 cycles between frames and trial 1 none. Trial 2 sends a 54-byte syn of a new entry at
    // candidate 0 with an 8-beat segment right behind, and the dropped syn lands between the two parts
    // of a split header.
    task tcp_syn_repeated();
      int tags[$];
      int reasons[$];
      direction_t r;
      direction_t first;
      bytes_t header;
      int spacing;
      header = message(SERVICE_ALLOW, METHOD_ALLOW, 16'h013D, 16'h0001, TYPE_NOTIFICATION, 0);
      for (int trial = 0; trial < 3; trial++) begin
        spacing = (trial == 0) ? 24 : 0;
        r = direction(free_flow(), 4 + trial, 32'h9000_0000 + 32'h0100_0000 * trial);
        first = r;
        syn_case(r, 0, REASON_SCREENED, tags, reasons, "tcp_syn_repeated: syn");
        gap(spacing);
        if (trial < 2) begin
          syn_case(first, 60, REASON_NO_NEW_BYTES, tags, reasons, "tcp_syn_repeated: repeated syn, no data yet");
          gap(spacing);
          segment_case(r, notification(), REASON_SCREENED, tags, reasons, "tcp_syn_repeated: first segment");
          gap(spacing);
          first.sequence_number -= 1;
          syn_case(first, 60, REASON_TCP_SYN_LIVE, tags, reasons, "tcp_syn_repeated: repeated syn after data");
          gap(spacing);
        end
        else begin
          segment_case(r, slice(header, 0, 10), REASON_SCREENED, tags, reasons, "tcp_syn_repeated: 8-beat segment behind the syn");
          syn_case(first, 0, REASON_TCP_SYN_LIVE, tags, reasons, "tcp_syn_repeated: repeated syn, header held");
          segment_case(r, slice(header, 10, 6), REASON_SCREENED, tags, reasons, "tcp_syn_repeated: rest of the header");
        end
        segment_case(r, notification(), REASON_SCREENED, tags, reasons, "tcp_syn_repeated: segment after the syns");
        check_all(tags, reasons, $sformatf("tcp_syn_repeated, trial %0d", trial));
        if (model.find_flow(signature_of(r.flow)) != candidate(r.flow, 0))
          fail("test setup: tcp_syn_repeated entry not at candidate 0");
      end
    endtask

    // A denied segment D blocks its entry at its verdict V. A later segment R of its direction is sent
    // after a gap of 0 to 20 idle cycles, so that R's lookup, last beat and verdict fall on either side
    // of V. R is dropped with TCP_BLOCKED whatever its lookup gave, or with CHECKSUM when its tcp
    // checksum fails and its lookup came before V.
    localparam int INSIDE_AHEAD = 0;
    localparam int INSIDE_SYN_LIVE = 1;
    localparam int INSIDE_KEPT = 2;
    localparam int INSIDE_PARSED = 3;
    localparam int INSIDE_RST = 4;
    localparam int INSIDE_REACH = 7;
    localparam int INSIDE_WINDOW_REACH = 2;
    localparam int HOLD_NONE = 0;
    localparam int HOLD_PORTS = 1;
    localparam int HOLD_FLAGS = 2;
    localparam int HOLD_WINDOW = 3;

    typedef struct {
      int        kind;
      bit        long_segment;
      bit        bad_checksum;
      int        vlans;
      int        ip_option_words;
      int        tcp_option_words;
    } inside_case_t;

    int inside_points = 0;
    bit point_inside;

    function string inside_name(inside_case_t c);
      string name;
      case (c.kind)
        INSIDE_AHEAD: name = "ahead";
        INSIDE_SYN_LIVE: name = "syn_live";
        INSIDE_KEPT: name = "kept";
        INSIDE_PARSED: name = "parsed";
        default: name = "rst";
      endcase
      name = {name, c.long_segment ? " long" : " short"};
      if (c.bad_checksum)
        name = {name, " bad checksum"};
      if (c.vlans != 0)
        name = {name, $sformatf(" %0d vlan", c.vlans)};
      if (c.ip_option_words != 0)
        name = {name, $sformatf(" %0d bytes of ipv4 options", 4 * c.ip_option_words)};
      if (c.tcp_option_words != 0)
        name = {name, $sformatf(" %0d option words", c.tcp_option_words)};
      return name;
    endfunction

    function string signed_text(longint value);
      return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
    endfunction

    // beat of R that holds the byte at this offset from the start of its tcp header
    function int tcp_beat(inside_case_t c, int offset);
      return (34 + 4 * c.vlans + 4 * c.ip_option_words + offset) / 8;
    endfunction

    function int held_beat(inside_case_t c, int hold);
      case (hold)
        HOLD_PORTS: return tcp_beat(c, 3);
        HOLD_FLAGS: return tcp_beat(c, 13);
        HOLD_WINDOW: return tcp_beat(c, 15);
        default: return -1;
      endcase
    endfunction

    function string group_name(inside_case_t c, int hold, int hold_cycles);
      string name;
      name = inside_name(c);
      case (hold)
        HOLD_PORTS: name = {name, $sformatf(", %0d idle before the ports beat", hold_cycles)};
        HOLD_FLAGS: name = {name, $sformatf(", %0d idle before the flags beat", hold_cycles)};
        HOLD_WINDOW: name = {name, $sformatf(", %0d idle before the window beat", hold_cycles)};
        default: ;
      endcase
      return name;
    endfunction

    // Smallest distance at which R's lookup sees the block. Beat k of R is accepted k + 1 cycles
    // after the gap that follows D's last beat, later by the idle cycles held before it, and V comes
    // VERDICT_LATENCY cycles after D's last beat.
    function int seen_distance(inside_case_t c, int hold, int hold_cycles);
      int ports_beat;
      int window_beat;
      ports_beat = tcp_beat(c, 3);
      window_beat = tcp_beat(c, 15);
      if (hold != HOLD_NONE && ports_beat >= held_beat(c, hold))
        ports_beat += hold_cycles;
      if (hold != HOLD_NONE && window_beat >= held_beat(c, hold))
        window_beat += hold_cycles;
      return VERDICT_LATENCY - 1
           - ((ports_beat + INSIDE_REACH > window_beat + INSIDE_WINDOW_REACH) ? ports_beat + INSIDE_REACH
                                                                               : window_beat + INSIDE_WINDOW_REACH);
    endfunction

    task tcp_blocked_point(inside_case_t c, int distance, int hold = HOLD_NONE, int hold_cycles = 0);
      string name;
      direction_t x;
      bytes_t earlier;
      bytes_t payload;
      bytes_t later;
      bit [31:0] earlier_sequence;
      bit [31:0] sequence_number;
      bit [7:0] flags;
      options_t options;
      int denied_tag;
      int later_tag;
      int follow_tag;
      int header_beat;
      int ports_beat;
      int flags_beat;
      int window_beat;
      int hold_beat;
      int beats;
      longint verdict_cycle;
      longint header_cycle;
      longint ports_cycle;
      longint flags_cycle;
      longint window_cycle;
      longint last_cycle;
      int expected;
      bit before_block;
      bit [15:0] client;

      record_beats = 1'b1;
      name = group_name(c, hold, hold_cycles);
      ports_beat = tcp_beat(c, 3);
      flags_beat = tcp_beat(c, 13);
      window_beat = tcp_beat(c, 15);
      header_beat = tcp_beat(c, 19 + 4 * c.tcp_option_words);
      hold_beat = held_beat(c, hold);

      // a fresh connection for every point, with 128 bytes screened before D
      x = direction(free_flow(), 6, 32'hB000_0000 + 32'h0001_0000 * inside_points);
      client = 16'(16'h0200 + inside_points);
      open(x);
      earlier_sequence = x.sequence_number;
      earlier = notification(112);
      segment(x, earlier);
      drain();
      segment(x, message(SERVICE_DENY, METHOD_DENY, 16'h013E, 16'h0001, TYPE_NOTIFICATION, 0), PSH | ACK, 0, "inside: denied");
      denied_tag = last_tag;
      gap(distance);

      // the later segment
      options = plain();
      options.vlans = c.vlans;
      options.ip_option_words = c.ip_option_words;
      options.tcp_option_words = c.tcp_option_words;
      options.tcp_checksum_error = c.bad_checksum ? 16'h0F0F : 16'h0;
      flags = PSH | ACK;
      payload.delete();
      case (c.kind)
        INSIDE_AHEAD: begin
          sequence_number = x.sequence_number + 32'd1000;
          payload = c.long_segment ? notification(104) : slice(notification(), 0, 2);
        end
        INSIDE_SYN_LIVE: begin
          sequence_number = x.sequence_number + 32'd5000;
          flags = SYN;
          options.pad_to = c.long_segment ? 168 : 0;
        end
        INSIDE_KEPT: begin
          sequence_number = c.long_segment ? earlier_sequence : earlier_sequence + 32'd120;
          payload = c.long_segment ? earlier : slice(earlier, 120, 8);
        end
        INSIDE_PARSED: begin
          sequence_number = x.sequence_number;
          if (c.long_segment) begin
            payload = message(SERVICE_ALLOW, METHOD_ALLOW, client, 16'h0001, TYPE_REQUEST, 84);
            append(payload, message(SERVICE_DENY, METHOD_DENY, 16'h013E, 16'h0003, TYPE_NOTIFICATION, 0));
          end
          else
            payload = slice(notification(), 0, 10);
        end
        default: begin
          sequence_number = x.sequence_number;
          flags = RST | ACK;
          options.pad_to = c.long_segment ? 168 : 0;
        end
      endcase
      later = tcp_frame(x.flow, sequence_number, flags, payload, options);
      send(later, x.port, $sformatf("inside: %s, distance %0d", name, distance), hold_beat, hold_cycles);
      later_tag = last_tag;
      beats = (later.size() + 7) / 8;

      // an rst inside the block leaves the entry in place
      if (c.kind == INSIDE_RST) begin
        gap(24);
        segment(x, notification(), PSH | ACK, 0, "inside: after the rst");
        follow_tag = last_tag;
      end
      drain();

      // the lookup waits for the beat that ends the tcp ports and for the beat that ends the window
      verdict_cycle = frame_end[denied_tag] + VERDICT_LATENCY;
      ports_cycle = beat_cycle[longint'(later_tag) * 4096 + ports_beat];
      flags_cycle = beat_cycle[longint'(later_tag) * 4096 + flags_beat];
      window_cycle = beat_cycle[longint'(later_tag) * 4096 + window_beat];
      header_cycle = beat_cycle[longint'(later_tag) * 4096 + header_beat];
      last_cycle = frame_end[later_tag];
      if (header_cycle != frame_end[denied_tag] + distance + header_beat + 1 + hold_cycles)
        fail($sformatf("test setup: inside, %s, distance %0d sent with a stall", name, distance));
      before_block = verdict_cycle > ports_cycle + INSIDE_REACH && verdict_cycle > window_cycle + INSIDE_WINDOW_REACH;
      point_inside = before_block;
      expected = (c.bad_checksum && before_block) ? REASON_CHECKSUM : REASON_TCP_BLOCKED;
      $display("- inside %s: distance %0d, %0d beats, ports V%s, flags V%s, window V%s, header V%s, last V%s, verdict V%s, seen %s, expected %s",
               name, distance, beats, signed_text(ports_cycle - verdict_cycle), signed_text(flags_cycle - verdict_cycle),
               signed_text(window_cycle - verdict_cycle), signed_text(header_cycle - verdict_cycle),
               signed_text(last_cycle - verdict_cycle),
               signed_text(last_cycle + VERDICT_LATENCY - verdict_cycle),
               seen_reason.exists(later_tag) ? reason_name(seen_reason[later_tag]) : "none", reason_name(expected));
      expect_reason(denied_tag, REASON_RULE_DENY, $sformatf("inside, %s, distance %0d: denied segment", name, distance));
      expect_reason(later_tag, expected, $sformatf("inside, %s, distance %0d", name, distance));
      if (c.kind == INSIDE_RST)
        expect_reason(follow_tag, REASON_TCP_BLOCKED, $sformatf("inside, %s, distance %0d: segment after the rst", name, distance));

      // a request in a segment looked up before the block enters the pending table
      if (c.kind == INSIDE_PARSED && c.long_segment) begin
        datagram(client_flow(1, 16'd50100), 1, message(SERVICE_ALLOW, METHOD_ALLOW, client, 16'h0001, TYPE_RESPONSE, 0), 0,
                 "inside: response");
        drain();
        expect_reason(last_tag, before_block ? REASON_SCREENED : REASON_UNMATCHED_RESPONSE,
                      $sformatf("inside, %s, distance %0d: response to its request", name, distance));
      end
      inside_points++;
    endtask

    task tcp_blocked_inside();
      inside_case_t cases[$];
      int distances[$];
      distances = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 14, 20};
      for (int kind = INSIDE_AHEAD; kind <= INSIDE_RST; kind++)
        for (int long_segment = 0; long_segment < 2; long_segment++)
          for (int bad_checksum = 0; bad_checksum < ((kind == INSIDE_RST) ? 1 : 2); bad_checksum++)
            cases.push_back('{kind: kind, long_segment: long_segment, bad_checksum: bad_checksum, vlans: 0, ip_option_words: 0,
                              tcp_option_words: 0});
      for (int shape = 0; shape < 2; shape++) begin
        cases.push_back('{kind: INSIDE_AHEAD, long_segment: 0, bad_checksum: 0, vlans: 1 - shape, ip_option_words: 0,
                          tcp_option_words: 5 * shape});
        cases.push_back('{kind: INSIDE_KEPT, long_segment: 0, bad_checksum: 1, vlans: 1 - shape, ip_option_words: 0,
                          tcp_option_words: 5 * shape});
      end
      foreach (cases[i])
        foreach (distances[j]) begin
          inside_room();
          tcp_blocked_point(cases[i], distances[j]);
        end
      tcp_lookup_holds();
      tcp_lookup_window();
      record_beats = 1'b0;
      beat_cycle.delete();
      read_counters();
      drain();
    endtask

    // a fresh table after every 64 connections
    task inside_room();
      if (inside_points % 64 != 63)
        return;
      read_counters();
      drain();
      pulse_fw_reset(4);
      wait_ready();
      start_up();
      load_base_rules();
      drain();
    endtask

    // Idle cycles in front of the ports beat or the flags beat of R move its lookup. The tcp run keeps
    // the boundary and a cycle either side of it for 2 idle cycles before the ports beat and for 5
    // before the flags beat, which hold back the window beat behind it, so that the window's bound
    // decides. +lookup_sweep runs the whole grid.
    task tcp_lookup_holds();
      inside_case_t ahead;
      int holds[$];
      ahead = '{kind: INSIDE_AHEAD, long_segment: 0, bad_checksum: 1, vlans: 0, ip_option_words: 0, tcp_option_words: 0};
      if (!$test$plusargs("lookup_sweep")) begin
        tcp_hold_points(ahead, HOLD_PORTS, 2, 2);
        tcp_hold_points(ahead, HOLD_FLAGS, 5, 2);
        return;
      end

      // the whole grid
      holds = '{0, 1, 2, 4, 5, 6, 7, 8};
      for (int bad_checksum = 1; bad_checksum >= 0; bad_checksum--) begin
        ahead.bad_checksum = 1'(bad_checksum);
        foreach (holds[i]) begin
          tcp_hold_points(ahead, HOLD_PORTS, holds[i], 8);
          tcp_hold_points(ahead, HOLD_FLAGS, holds[i], 8);
          tcp_hold_points(ahead, HOLD_WINDOW, holds[i], 8);
        end
      end
    endtask

    task tcp_hold_points(inside_case_t c, int hold, int hold_cycles, int last_distance);
      for (int distance = 0; distance <= last_distance; distance++) begin
        inside_room();
        tcp_blocked_point(c, distance, hold, hold_cycles);
      end
    endtask

    int window_groups = 0;
    int window_points = 0;
    int window_inside = 0;

    // An AHEAD segment R, short and long, with a good and a failed tcp checksum, behind 0 to 2 vlan
    // tags and 0 or 1 ipv4 option words, with none or 1 to 8 idle cycles before its ports, flags or
    // window beat. Flags that share the window's beat are not held apart. A group is sent only where
    // some distance still puts R inside the block, at two distances on each side of the bound, or at
    // one inside it where the gap cannot be shorter.
    task tcp_lookup_window();
      inside_case_t c;
      for (int vlans = 0; vlans <= 2; vlans++)
        for (int ip_option_words = 0; ip_option_words <= 1; ip_option_words++)
          for (int long_segment = 0; long_segment < 2; long_segment++)
            for (int bad_checksum = 0; bad_checksum < 2; bad_checksum++) begin
              c = '{kind: INSIDE_AHEAD, long_segment: long_segment, bad_checksum: bad_checksum, vlans: vlans,
                    ip_option_words: ip_option_words, tcp_option_words: 0};
              tcp_window_group(c, HOLD_NONE, 0);
              for (int hold_cycles = 1; hold_cycles <= 8; hold_cycles++) begin
                tcp_window_group(c, HOLD_PORTS, hold_cycles);
                if (tcp_beat(c, 13) != tcp_beat(c, 15))
                  tcp_window_group(c, HOLD_FLAGS, hold_cycles);
                tcp_window_group(c, HOLD_WINDOW, hold_cycles);
              end
            end
      $display("- tcp_lookup_window: %0d groups, %0d points, %0d inside the block", window_groups, window_points,
               window_inside);
    endtask

    task tcp_window_group(inside_case_t c, int hold, int hold_cycles);
      int first;
      first = seen_distance(c, hold, hold_cycles);
      if (first < 1)
        return;
      for (int distance = (first < 2) ? 0 : first - 2; distance <= first + 1; distance++) begin
        inside_room();
        tcp_blocked_point(c, distance, hold, hold_cycles);
        if (point_inside != (distance < first))
          fail($sformatf("test setup: tcp_lookup_window, %s, distance %0d on the wrong side of the bound",
                         group_name(c, hold, hold_cycles), distance));
        window_points++;
        window_inside += int'(point_inside);
      end
      window_groups++;
    endtask

    // The segment is built with count zero bytes at its end, which are then cut off. Its tcp checksum
    // stays right over its total length, so only the missing bytes can drop it.
    function bytes_t short_segment(direction_t d, bit [31:0] sequence_number, bit [7:0] flags, bytes_t payload,
                                   int count);
      bytes_t frame;
      for (int i = 0; i < count; i++)
        payload.push_back(8'h00);
      frame = tcp_frame(d.flow, sequence_number, flags, payload, plain());
      for (int i = 0; i < count; i++)
        void'(frame.pop_back());
      return frame;
    endfunction

    // A segment shorter than its total length is dropped with BAD_HEADER whatever its lookup gave. A
    // parsed one still enters its request in the pending table and leaves its entry as it was.
    task tcp_short_segments();
      int tags[$];
      int reasons[$];
      direction_t s;
      direction_t blocked;
      direction_t unknown;
      bytes_t request;

      // ahead, retransmission, syn of the live entry
      s = direction(free_flow(), 3, 32'h6100_0000);
      syn_case(s, 0, REASON_SCREENED, tags, reasons, "short: syn");
      segment_case(s, notification(), REASON_SCREENED, tags, reasons, "short: first segment");
      frame_case(short_segment(s, s.sequence_number + 32'd1000, PSH | ACK, notification(), 8), s.port, REASON_BAD_HEADER,
                 tags, reasons, "short: segment ahead");
      frame_case(short_segment(s, s.sequence_number - 32'd16, PSH | ACK, slice(notification(), 0, 8), 8), s.port,
                 REASON_BAD_HEADER, tags, reasons, "short: retransmission");
      frame_case(short_segment(s, s.sequence_number + 32'd5000, SYN, no_payload, 8), s.port, REASON_BAD_HEADER,
                 tags, reasons, "short: syn of the live entry");
      check_all(tags, reasons, "tcp_short_segments, lookup drops");

      // parsed, then rst at the expected number
      request = message(SERVICE_ALLOW, METHOD_ALLOW, 16'h013F, 16'h0001, TYPE_REQUEST, 0);
      frame_case(short_segment(s, s.sequence_number, PSH | ACK, request, 8), s.port, REASON_BAD_HEADER, tags, reasons,
                 "short: parsed segment with a request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h013F, 16'h0001, TYPE_RESPONSE, REASON_SCREENED, tags, reasons,
                  "short: response to the request");
      frame_case(short_segment(s, s.sequence_number, RST | ACK, no_payload, 8), s.port, REASON_BAD_HEADER, tags, reasons,
                 "short: rst at the expected number");
      segment_case(s, notification(), REASON_SCREENED, tags, reasons, "short: segment at the unchanged expected number");
      check_all(tags, reasons, "tcp_short_segments, parsed");

      // blocked at the lookup, and no entry
      blocked = direction(free_flow(), 4, 32'h6200_0000);
      syn_case(blocked, 0, REASON_SCREENED, tags, reasons, "short: syn");
      segment_case(blocked, message(SERVICE_DENY, METHOD_DENY, 16'h013F, 16'h0002, TYPE_NOTIFICATION, 0), REASON_RULE_DENY,
                   tags, reasons, "short: denied segment");
      gap(24);
      frame_case(short_segment(blocked, blocked.sequence_number, PSH | ACK, notification(), 8), blocked.port,
                 REASON_BAD_HEADER, tags, reasons, "short: segment of the blocked entry");
      segment_case(blocked, notification(), REASON_TCP_BLOCKED, tags, reasons, "short: segment after it");
      unknown = direction(free_flow(), 5, 32'h6300_0000);
      frame_case(short_segment(unknown, unknown.sequence_number, PSH | ACK, notification(), 8), unknown.port,
                 REASON_BAD_HEADER, tags, reasons, "short: segment with no entry");
      check_all(tags, reasons, "tcp_short_segments, blocked and unknown");
    endtask

    // A length near 2^32 leaves nearly 2^32 body bytes to skip. A segment that starts before the
    // expected number adds its old bytes to that count, which must not wrap at 2^32.
    task tcp_long_body();
      int tags[$];
      int reasons[$];
      direction_t d;
      bytes_t stream;
      bytes_t payload;
      bit [31:0] start;
      bit [31:0] lengths[$];
      bit [31:0] to_skip;
      int boundary;
      int position;

      // 0xFFFFFFF3 body bytes, 4 of them, then 18 old bytes and 12 new ones
      d = direction(free_flow(), 3, 32'h4400_0000);
      syn_case(d, 0, REASON_SCREENED, tags, reasons, "long body: syn");
      start = d.sequence_number;
      stream = raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'hFFFF_FFFB, 16'h01A0, 16'h0001, 8'd1, TYPE_NOTIFICATION, 64);
      segment_case(d, slice(stream, 0, 16), REASON_SCREENED, tags, reasons, "long body: header");
      segment_case(d, slice(stream, 16, 4), REASON_SCREENED, tags, reasons, "long body: 4 body bytes");
      d.sequence_number = start + 2;
      segment_case(d, slice(stream, 2, 30), REASON_SCREENED, tags, reasons, "long body: 18 old and 12 new bytes");
      check_all(tags, reasons, "tcp_long_body, overlap");
      model_remaining(d, 32'hFFFF_FFE3, "after the overlap");

      // more body bytes, which would read as a bad header
      segment_case(d, slice(stream, 32, 16), REASON_SCREENED, tags, reasons, "long body: 16 body bytes at expected");
      d.sequence_number = start + 40;
      segment_case(d, slice(stream, 40, 24), REASON_SCREENED, tags, reasons, "long body: 8 old and 16 new bytes");
      check_all(tags, reasons, "tcp_long_body, body goes on");
      model_remaining(d, 32'hFFFF_FFC3, "after the body went on");

      // overlaps one short of, at and one past 2^32 less the body bytes to skip
      lengths = '{32'hFFFF_FFF3, 32'hFFFF_FFF7, 32'hFFFF_FFFB, 32'hFFFF_FFFF};
      foreach (lengths[i]) begin
        to_skip = lengths[i] - 32'd8;
        boundary = int'(32'h0 - to_skip);
        for (int overlap = boundary - 1; overlap <= boundary + 1; overlap++) begin
          d = direction(free_flow(), 3, 32'h4500_0000 + 32'h0100_0000 * (4 * i + overlap - boundary + 1));
          syn_case(d, 0, REASON_SCREENED, tags, reasons, "long body sweep: syn");
          start = d.sequence_number;
          stream = raw_message(SERVICE_ALLOW, METHOD_ALLOW, lengths[i], 16'h01A1, 16'h0001, 8'd1, TYPE_NOTIFICATION, 16);
          segment_case(d, slice(stream, 0, 16), REASON_SCREENED, tags, reasons,
                       $sformatf("long body sweep: header of length %h", lengths[i]));
          payload.delete();
          for (int k = 0; k < overlap + 8; k++) begin
            position = 16 - overlap + k;
            payload.push_back((position < 0) ? 8'h00 : stream[position]);
          end
          d.sequence_number = start + 16 - overlap;
          segment_case(d, payload, REASON_SCREENED, tags, reasons,
                       $sformatf("long body sweep: length %h, %0d old and 8 new bytes", lengths[i], overlap));
          segment_case(d, slice(stream, 24, 8), REASON_SCREENED, tags, reasons,
                       $sformatf("long body sweep: length %h, overlap %0d, 8 body bytes at expected", lengths[i], overlap));
        end
        check_all(tags, reasons, "tcp_long_body, sweep");
      end
    endtask

    function void model_remaining(direction_t d, bit [31:0] remaining, string where);
      int index;
      index = model.find_flow(signature_of(d.flow));
      if (index < 0)
        fail($sformatf("model: no entry for the long body %s", where));
      else if (model.flows[index].remaining != remaining || model.flows[index].held_count != 0)
        fail($sformatf("model: %h body bytes to skip and %0d held %s, expected %h and none", model.flows[index].remaining,
                       model.flows[index].held_count, where, remaining));
    endfunction

    // candidates 1 to 3 distinct, unused, not reserved and apart from those of other
    function bit free_candidates_but_first(flow_t flow, flow_t other);
      for (int k = 1; k < 4; k++) begin
        if (model.flows[candidate(flow, k)].valid || reserved_index(candidate(flow, k)))
          return 1'b0;
        for (int j = 0; j < k; j++)
          if (candidate(flow, k) == candidate(flow, j))
            return 1'b0;
        for (int j = 0; j < 4; j++)
          if (candidate(flow, k) == candidate(other, j))
            return 1'b0;
      end
      return 1'b1;
    endfunction

    // session, pending, policy actions and expiry

    task udp_message(bit [15:0] service, bit [15:0] method, bit [15:0] client, bit [15:0] session,
                               bit [7:0] message_type, int reason, inout int tags[$], inout int reasons[$], input string label);
      datagram(client_flow(1, 16'd50100), 1, message(service, method, client, session, message_type, 0), 0, label);
      tags.push_back(last_tag);
      reasons.push_back(reason);
    endtask

    task check_all(inout int tags[$], inout int reasons[$], input string what);
      drain();
      foreach (tags[i])
        expect_reason(tags[i], reasons[i], $sformatf("%s, frame %0d", what, i));
      tags.delete();
      reasons.delete();
    endtask

    task test_session();
      bit [63:0] commands[$];
      int tags[$];
      int reasons[$];
      direction_t f;
      direction_t h;
      direction_t g;
      direction_t k;
      direction_t e;
      direction_t m;
      longint tick_written;
      longint step;
      start_up();

      // tick 1024 cycles, pending 2, session 3, connection 4 ticks
      configure('{command(OP_WRITE, REG_TICK, 32'd1024), command(OP_WRITE, REG_TIMEOUT, 32'h0004_0302)});
      drain();
      tick_written = frame_end[last_tag];
      load_base_rules();
      commands.delete();
      policy_commands(commands, 0, 16'h6666, 16'h0106, rule(16'h6666, 8'h02, 2'd1, 16'h0000, 16'hFFFF));
      policy_commands(commands, 1, 16'h6666, 16'h0106, rule(16'h6666, 8'h01, 2'd1, 16'h0000, 16'hFFFF) & 64'h7FFF_FFFF_FFFF_FFFF);
      policy_commands(commands, 2, 16'h6666, 16'h0106, rule(16'h6666, 8'h01, 2'd3, 16'h0000, 16'hFFFF));
      policy_commands(commands, 3, 16'h6666, 16'h0106, rule(16'h6666, 8'h01, 2'd1, 16'h0000, 16'hFFFF));
      policy_commands(commands, 0, 16'h4848, 16'h8048, rule(16'h4848, 8'h80, 2'd1, 16'h7F80, 16'h807F));
      manage(commands, 8, 0, "way order rules");
      drain();
      wait_cycles(2200);

      // policy actions and client range edges
      udp_message(SERVICE_DENY, METHOD_DENY, 16'h0100, 16'h0001, TYPE_REQUEST, REASON_RULE_DENY, tags, reasons, "deny");
      udp_message(16'h6666, 16'h0106, 16'h0100, 16'h0001, TYPE_NOTIFICATION, REASON_RULE_DENY, tags, reasons, "lowest matching way, action 3");
      udp_message(16'h6666, 16'h0206, 16'h0100, 16'h0001, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons, "other method_high in way 0");
      udp_message(16'h6666, 16'h0306, 16'h0100, 16'h0001, TYPE_NOTIFICATION, REASON_NO_RULE, tags, reasons, "no way matches");
      udp_message(16'h6667, 16'h0107, 16'h0100, 16'h0001, TYPE_NOTIFICATION, REASON_NO_RULE, tags, reasons, "same set, other service");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0101, 16'h0001, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "untracked request");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0101, 16'h0001, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "untracked repeat");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0101, 16'h0077, TYPE_RESPONSE, REASON_SCREENED, tags, reasons, "untracked response");
      udp_message(SERVICE_RANGE, METHOD_RANGE, 16'h00FF, 16'h0001, TYPE_NOTIFICATION, REASON_CLIENT_RANGE, tags, reasons, "client below range");
      udp_message(SERVICE_RANGE, METHOD_RANGE, 16'h0100, 16'h0001, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons, "client_low");
      udp_message(SERVICE_RANGE, METHOD_RANGE, 16'h01FF, 16'h0001, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons, "client_high");
      udp_message(SERVICE_RANGE, METHOD_RANGE, 16'h0200, 16'h0001, TYPE_NOTIFICATION, REASON_CLIENT_RANGE, tags, reasons, "client above range");
      udp_message(SERVICE_RANGE, METHOD_RANGE, 16'h0200, 16'h0001, TYPE_RESPONSE, REASON_CLIENT_RANGE, tags, reasons, "range before pending");
      udp_message(SERVICE_RANGE, METHOD_RANGE, 16'h8150, 16'h0001, TYPE_NOTIFICATION, REASON_CLIENT_RANGE, tags, reasons, "client bit 15 above range");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h81D0, 16'h0001, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "client bit 15");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01D0, 16'h0001, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons, "client bit 15 clear");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h81D0, 16'h0001, TYPE_RESPONSE, REASON_SCREENED, tags, reasons, "client bit 15 response");

      // a range across bit 15 of the client, each client outside it with an inside twin in bit 15
      udp_message(16'h4848, 16'h8048, 16'h7F80, 16'h0001, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons, "range across bit 15, client_low");
      udp_message(16'h4848, 16'h8048, 16'h807F, 16'h0001, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons, "range across bit 15, client_high");
      udp_message(16'h4848, 16'h8048, 16'h7F7F, 16'h0001, TYPE_NOTIFICATION, REASON_CLIENT_RANGE, tags, reasons, "range across bit 15, below");
      udp_message(16'h4848, 16'h8048, 16'h8080, 16'h0001, TYPE_NOTIFICATION, REASON_CLIENT_RANGE, tags, reasons, "range across bit 15, above");
      udp_message(16'h4848, 16'h8048, 16'h8050, 16'h0001, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons, "range across bit 15, inside with bit 15");
      udp_message(16'h4848, 16'h8048, 16'h7F90, 16'h0001, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons, "range across bit 15, inside without bit 15");
      udp_message(16'h4848, 16'h8048, 16'h0050, 16'h0001, TYPE_NOTIFICATION, REASON_CLIENT_RANGE, tags, reasons, "range across bit 15, 0x8050 less bit 15");
      udp_message(16'h4848, 16'h8048, 16'hFF90, 16'h0001, TYPE_NOTIFICATION, REASON_CLIENT_RANGE, tags, reasons, "range across bit 15, 0x7F90 with bit 15");
      check_all(tags, reasons, "policy actions");

      // default action
      for (int action = 0; action < 4; action++) begin
        configure('{command(OP_WRITE, REG_CONTROL, action)});
        udp_message(SERVICE_NONE, METHOD_NONE, 16'h0102, 16'h0001, TYPE_REQUEST,
                    (action == 0 || action == 3) ? REASON_NO_RULE : REASON_SCREENED, tags, reasons, "default action");
        udp_message(SERVICE_NONE, METHOD_NONE, 16'h0102, 16'h0001, TYPE_RESPONSE,
                    (action == 0 || action == 3) ? REASON_NO_RULE : REASON_SCREENED, tags, reasons, "default action, response");
      end
      configure('{command(OP_WRITE, REG_CONTROL, 32'h0)});
      check_all(tags, reasons, "default action");

      // session order
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "first request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h0002, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "advance by one");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h0002, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons, "same session");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons, "older session");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h8002, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons, "advance by 32768");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h8001, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "advance by 32767");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'hFFFF, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "to 0xFFFF");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "wrap to 0x0001");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h0001, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons, "notification not ordered");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0340, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons, "other client, live slot");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0140, 16'h0002, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "slot kept by its client");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0141, 16'h0005, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0141, 16'h0005, TYPE_RESPONSE, REASON_SCREENED, tags, reasons, "response with the same session");
      check_all(tags, reasons, "session order");

      // pending
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0150, 16'h0010, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0150, 16'h0010, TYPE_RESPONSE, REASON_SCREENED, tags, reasons, "matching response");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0150, 16'h0010, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons, "second response");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0150, 16'h0011, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "request");
      udp_message(SERVICE_ALLOW, 16'h0101, 16'h0150, 16'h0011, TYPE_RESPONSE, REASON_NO_RULE, tags, reasons, "response of another method");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0150, 16'h0011, TYPE_ERROR, REASON_SCREENED, tags, reasons, "matching error");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0151, 16'h0010, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons, "response of another client");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0152, 16'h0010, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "request without return");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0152, 16'h0010, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons, "response to no return");
      // three keys of set 0x42
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0160, 16'h0022, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "first way");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0161, 16'h0023, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "second way");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0162, 16'h0020, TYPE_REQUEST, REASON_PENDING_FULL, tags, reasons, "both ways live");
      check_all(tags, reasons, "pending");

      // a refresh of a live key takes no second way (set 0x75); the key comes again once its session entry
      // has expired, with the session timeout at 2 ticks and the pending timeout at 6
      configure('{command(OP_WRITE, REG_TIMEOUT, 32'h0004_0206)});
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0170, 16'h0005, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0370, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons, "other client, live slot");
      check_all(tags, reasons, "refresh");
      wait_cycles(3500);
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0170, 16'h0005, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "refresh");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0171, 16'h0004, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "second way after a refresh");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0172, 16'h0007, TYPE_REQUEST, REASON_PENDING_FULL, tags, reasons, "full after a refresh");
      configure('{command(OP_WRITE, REG_TIMEOUT, 32'h0004_0302)});
      check_all(tags, reasons, "refresh");

      // session ID 0x0000
      session_zero();

      // cases of the message-level model
      session_alias_replay();
      pending_session_wrap_refresh();
      tcp_syn_blocked_until_expiry();

      // entries for the expiry checks
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0180, 16'h0100, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "session to expire");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0180, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons, "restart while live");
      f = direction(client_flow(6, 16'd49600), 6, 32'h0000_0400);
      open(f);
      segment(f, notification());
      tags.push_back(last_tag);
      reasons.push_back(REASON_SCREENED);
      check_all(tags, reasons, "before expiry");

      // five ticks on, every entry above has expired
      wait_cycles(5400);
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0162, 16'h0020, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "expired way reused");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0160, 16'h0022, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons, "response after expiry");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0180, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "restart after expiry");
      segment(f, notification());
      tags.push_back(last_tag);
      reasons.push_back(REASON_TCP_UNKNOWN);
      f.sequence_number = 32'h0000_5000;
      open(f);
      tags.push_back(last_tag);
      reasons.push_back(REASON_SCREENED);
      segment(f, notification());
      tags.push_back(last_tag);
      reasons.push_back(REASON_SCREENED);
      check_all(tags, reasons, "after expiry");

      // a timeout of 0 acts as one tick, one above 64 as 64 ticks
      configure('{command(OP_WRITE, REG_TIMEOUT, 32'h0004_0300)});
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0190, 16'h0001, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "request, one-tick timeout");
      check_all(tags, reasons, "one-tick timeout");
      wait_cycles(2200);
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0190, 16'h0001, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons, "response two ticks on");
      configure('{command(OP_WRITE, REG_TIMEOUT, 32'h007F_7F7F)});
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0191, 16'h0001, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "request, 127-tick timeout");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0192, 16'h0100, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "session, 127-tick timeout");
      // the entry of f is still live, so this syn changes nothing and the segment at its number is ahead
      f.sequence_number = 32'h0000_6000;
      open(f);
      tags.push_back(last_tag);
      reasons.push_back(REASON_TCP_SYN_LIVE);
      check_all(tags, reasons, "long timeout");
      wait_cycles(5400);
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0191, 16'h0001, TYPE_RESPONSE, REASON_SCREENED, tags, reasons, "response five ticks on");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0192, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons, "session five ticks on");
      segment(f, notification());
      tags.push_back(last_tag);
      reasons.push_back(REASON_TCP_AHEAD);
      check_all(tags, reasons, "long timeout");

      // connection timeout of 64 ticks
      // The bench cannot see the tick count, so three idle spans of 50 ticks are used. Together they
      // contain at least one multiple of 64 ticks, where the coarse age of the entry steps.
      configure('{command(OP_WRITE, REG_TIMEOUT, 32'h0040_0302)});
      // A second direction is written after each segment of the first, so that the first is read
      // back from the table and not from a write still held in the block. The third has its entry at
      // index 107, since each index keeps its own coarse age.
      h = direction(client_flow(7, 16'd49700), 7, 32'h0000_8000);
      g = direction(client_flow(7, 16'd49702), 7, 32'h0000_9000);
      k = direction(flow_at(107), 7, 32'h0000_A000);
      open(h);
      tags.push_back(last_tag);
      reasons.push_back(REASON_SCREENED);
      open(g);
      tags.push_back(last_tag);
      reasons.push_back(REASON_SCREENED);
      open(k);
      tags.push_back(last_tag);
      reasons.push_back(REASON_SCREENED);
      check_all(tags, reasons, "64-tick timeout, syn");

      // The flow context ends its running tick 9 cycles after the last beat of the TICK write and
      // every 1024 cycles from then on, and its coarse ages step in the last cycle of every 64th
      // tick. The entry of e is written in such a cycle, 8 cycles after its syn, and its segment
      // comes half a tick before 128 ticks have passed, when its stamp matches again and only the
      // coarse age shows it expired. These delays are the RTL's, and no port shows whether the
      // write met the step.
      step = tick_written + 9 + 63 * 1024;
      while (step < cycle + 1024)
        step += 64 * 1024;
      e = direction(flow_at(245), 7, 32'h0000_B000);
      aim(syn_frame(e, 0), e.port, step - 8, "syn written at a step of the coarse age");
      e.sequence_number += 1;
      aim(tcp_frame(e.flow, e.sequence_number, PSH | ACK, notification(), plain()), e.port, step + 128 * 1024 - 512,
          "segment half a tick before 128 ticks");

      for (int round = 0; round < 3; round++) begin
        idle(50 * 1024);
        segment(h, notification());
        tags.push_back(last_tag);
        reasons.push_back(REASON_SCREENED);
        segment(g, notification());
        tags.push_back(last_tag);
        reasons.push_back(REASON_SCREENED);
        segment(k, notification());
        tags.push_back(last_tag);
        reasons.push_back(REASON_SCREENED);
        check_all(tags, reasons, $sformatf("64-tick timeout, 50 ticks idle, round %0d", round));
      end
      idle(70 * 1024);
      segment(h, notification());
      tags.push_back(last_tag);
      reasons.push_back(REASON_TCP_UNKNOWN);
      check_all(tags, reasons, "64-tick timeout, 70 ticks idle");
      if (aimed.size() != 0 || aimed_tags.size() != 2)
        fail("test setup: the frames of e were not sent");
      else begin
        if (frame_end[aimed_tags[0]] != step - 8)
          fail("test setup: the syn of e missed the step of the coarse age");
        expect_reason(aimed_tags[0], REASON_SCREENED, "syn written at a step of the coarse age");
        expect_reason(aimed_tags[1], REASON_TCP_UNKNOWN, "segment half a tick before 128 ticks");
      end

      // entries stay expired past the wrap of their 7-bit stamp at 128 ticks
      configure('{command(OP_WRITE, REG_TIMEOUT, 32'h0004_0302)});
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01A0, 16'h0001, TYPE_REQUEST, REASON_SCREENED, tags, reasons, "request to wrap");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01A1, 16'h0100, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "session to wrap");
      f.sequence_number = 32'h0000_7000;
      open(f);
      m = direction(flow_at(13), 6, 32'h0000_C000);
      open(m);
      check_all(tags, reasons, "before the wrap");
      wait_cycles(128 * 1024 + 300);
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01A0, 16'h0001, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons, "response 128 ticks on");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01A1, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons, "restart 128 ticks on");
      segment(f, notification());
      tags.push_back(last_tag);
      reasons.push_back(REASON_TCP_UNKNOWN);
      segment(m, notification());
      tags.push_back(last_tag);
      reasons.push_back(REASON_TCP_UNKNOWN);
      check_all(tags, reasons, "128 ticks on");
    endtask

    // Session ID 0x0000 comes from a client without session handling. An allow rule refuses such a
    // request on an empty, expired or live slot and writes neither table, so each refusal is followed
    // by a message that would be judged otherwise had it been written. Clients 0x01E0 to 0x01ED and
    // their pending sets are used by no other case of the run.
    task session_zero();
      int tags[$];
      int reasons[$];
      bytes_t payload;

      // entries to expire
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E2, 16'h1000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, expired slot: request to expire");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E3, 16'h1000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, expired slot: session to expire");
      check_all(tags, reasons, "session 0x0000, before expiry");

      // empty slot
      // 0x9000 does not advance on 0x0000, so it passes only while the slot is still empty.
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E0, 16'h0000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, empty slot: untracked request");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E0, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, empty slot: untracked request without return");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E0, 16'h0000, TYPE_RESPONSE, REASON_SCREENED, tags, reasons,
                  "session 0x0000, empty slot: untracked response");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E0, 16'h0000, TYPE_REQUEST, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, empty slot: request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E0, 16'h0000, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons,
                  "session 0x0000, empty slot: response finds no pending entry");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E0, 16'h9000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, empty slot: request at 0x9000, slot not written");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E1, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, empty slot: request without return");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E1, 16'h9000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, empty slot: request without return at 0x9000, slot not written");
      check_all(tags, reasons, "session 0x0000, empty slot");

      // live entry of the same client at 40000, which 0x0000 advances by 25,536
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E4, 16'd40000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: request at 40000");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E4, 16'h0000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: untracked request");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E4, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: untracked request without return");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E4, 16'h0000, TYPE_RESPONSE, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: untracked response");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E4, 16'h0000, TYPE_REQUEST, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, live entry: request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E4, 16'h0000, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons,
                  "session 0x0000, live entry: response finds no pending entry");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E4, 16'h0000, TYPE_ERROR, REASON_UNMATCHED_RESPONSE, tags, reasons,
                  "session 0x0000, live entry: error finds no pending entry");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E4, 16'h0000, TYPE_NOTIFICATION, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: notification");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E4, 16'd20000, TYPE_REQUEST, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, live entry: replay at 20000 still refused");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E4, 16'd60000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: advance to 60000");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E4, 16'd40000, TYPE_RESPONSE, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: response at 40000");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E5, 16'd40000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: request without return at 40000");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E5, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, live entry: request without return");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E5, 16'd20000, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, live entry: replay without return at 20000 still refused");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E5, 16'd60000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: advance without return to 60000");
      check_all(tags, reasons, "session 0x0000, live entry");

      // 0x0000 two cycles behind the write of 40000, in one datagram
      payload = message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01ED, 16'd40000, TYPE_REQUEST_NO_RETURN, 0);
      append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01ED, 16'h0000, TYPE_REQUEST_NO_RETURN, 0));
      frame_case(udp_frame(client_flow(1, 16'd50100), payload, plain()), 1, REASON_SESSION_ORDER, tags, reasons,
                 "session 0x0000, live entry: right behind the write");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01ED, 16'd20000, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, live entry: replay at 20000 after the bypass");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01ED, 16'd60000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, live entry: advance to 60000 after the bypass");
      check_all(tags, reasons, "session 0x0000, bypass");

      // live entry of another client in the slot
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E6, 16'h0010, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, other client: first client");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E7, 16'h0010, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, other client: first client of the next slot");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h03E6, 16'h0000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, other client: untracked request");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h03E6, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, other client: untracked request without return");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h03E6, 16'h0000, TYPE_RESPONSE, REASON_SCREENED, tags, reasons,
                  "session 0x0000, other client: untracked response");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h03E6, 16'h0000, TYPE_REQUEST, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, other client: request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h03E6, 16'h0000, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons,
                  "session 0x0000, other client: response finds no pending entry");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h03E7, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, other client: request without return");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E6, 16'h0011, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, other client: slot kept by the first client");
      check_all(tags, reasons, "session 0x0000, other client");

      // precedence
      // Two keys fill pending set 0xE8, where the request of client 0x01E8 with 0x0000 also falls.
      frame_case(udp_frame(client_flow(1, 16'd50100), raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'd8, 16'h01E8, 16'h0000, 8'd2,
                                                                 TYPE_REQUEST, 0), plain()),
                 1, REASON_BAD_MESSAGE, tags, reasons, "session 0x0000, precedence: bad message");
      udp_message(SERVICE_NONE, METHOD_NONE, 16'h01E8, 16'h0000, TYPE_REQUEST, REASON_NO_RULE, tags, reasons,
                  "session 0x0000, precedence: no rule");
      udp_message(SERVICE_DENY, METHOD_DENY, 16'h01E8, 16'h0000, TYPE_REQUEST, REASON_RULE_DENY, tags, reasons,
                  "session 0x0000, precedence: deny rule");
      udp_message(SERVICE_RANGE, METHOD_RANGE, 16'h0200, 16'h0000, TYPE_REQUEST, REASON_CLIENT_RANGE, tags, reasons,
                  "session 0x0000, precedence: client range");
      udp_message(SERVICE_RANGE, METHOD_RANGE, 16'h01EC, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, precedence: in range");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E9, 16'h0001, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, precedence: first way");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01EA, 16'h0002, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, precedence: second way");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E8, 16'h0000, TYPE_REQUEST, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, precedence: ahead of a full pending set");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01EB, 16'h0003, TYPE_REQUEST, REASON_PENDING_FULL, tags, reasons,
                  "session 0x0000, precedence: set still full");
      check_all(tags, reasons, "session 0x0000, precedence");

      // default allow
      configure('{command(OP_WRITE, REG_CONTROL, 32'h1)});
      udp_message(SERVICE_NONE, METHOD_NONE, 16'h01E8, 16'h0000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, default allow: request");
      udp_message(SERVICE_NONE, METHOD_NONE, 16'h01E8, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, default allow: request without return");
      configure('{command(OP_WRITE, REG_CONTROL, 32'h0)});
      check_all(tags, reasons, "session 0x0000, default allow");

      // four ticks on, the first two entries have expired
      wait_cycles(4 * 1024 + 200);
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E2, 16'h0000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, expired slot: untracked request");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E2, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, expired slot: untracked request without return");
      udp_message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h01E2, 16'h0000, TYPE_RESPONSE, REASON_SCREENED, tags, reasons,
                  "session 0x0000, expired slot: untracked response");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E2, 16'h0000, TYPE_REQUEST, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, expired slot: request");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E2, 16'h0000, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons,
                  "session 0x0000, expired slot: response finds no pending entry");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E2, 16'h9000, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "session 0x0000, expired slot: request at 0x9000, slot not written");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E3, 16'h0000, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session 0x0000, expired slot: request without return");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01E3, 16'h9000, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session 0x0000, expired slot: request without return at 0x9000, slot not written");
      check_all(tags, reasons, "session 0x0000, expired slot");
    endtask

    // Clients 0x01B5 and 0x03B5 share session slot 0x1B5 with different tags. The second is refused
    // while the first one's entry is live, and takes the slot once it has expired.
    task session_alias_replay();
      int tags[$];
      int reasons[$];
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01B5, 16'h0010, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session_alias_replay: first client");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h03B5, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session_alias_replay: second client, slot live");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01B5, 16'h0010, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session_alias_replay: replay of the first client");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01B5, 16'h0011, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session_alias_replay: first client goes on");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h03B5, 16'h0012, TYPE_REQUEST, REASON_SESSION_ORDER, tags, reasons,
                  "session_alias_replay: second client, request");
      check_all(tags, reasons, "session_alias_replay, slot live");

      // four ticks on, the slot has expired
      wait_cycles(4 * 1024 + 200);
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h03B5, 16'h0001, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session_alias_replay: second client after expiry");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01B5, 16'h0005, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session_alias_replay: old session of the first client");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01B5, 16'h0012, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                  "session_alias_replay: first client, slot taken");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h03B5, 16'h0002, TYPE_REQUEST_NO_RETURN, REASON_SCREENED, tags, reasons,
                  "session_alias_replay: second client goes on");
      check_all(tags, reasons, "session_alias_replay, slot taken");
    endtask

    // A request whose session ID comes round again in three steps while its pending way is live
    // refreshes that way and takes no second one (set 0xC5).
    task pending_session_wrap_refresh();
      int tags[$];
      int reasons[$];
      bytes_t payload;
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01C0, 16'h0005, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "pending_session_wrap_refresh: request");
      payload = message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01C0, 16'h5000, TYPE_REQUEST_NO_RETURN, 0);
      append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01C0, 16'hA000, TYPE_REQUEST_NO_RETURN, 0));
      append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01C0, 16'h0005, TYPE_REQUEST, 0));
      datagram(client_flow(1, 16'd50100), 1, payload, 0, "pending_session_wrap_refresh: session wraps to the same key");
      tags.push_back(last_tag);
      reasons.push_back(REASON_SCREENED);
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01C1, 16'h0004, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                  "pending_session_wrap_refresh: second way");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01C2, 16'h0007, TYPE_REQUEST, REASON_PENDING_FULL, tags, reasons,
                  "pending_session_wrap_refresh: set full");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01C0, 16'h0005, TYPE_RESPONSE, REASON_SCREENED, tags, reasons,
                  "pending_session_wrap_refresh: response");
      udp_message(SERVICE_ALLOW, METHOD_ALLOW, 16'h01C0, 16'h0005, TYPE_RESPONSE, REASON_UNMATCHED_RESPONSE, tags, reasons,
                  "pending_session_wrap_refresh: second response");
      check_all(tags, reasons, "pending_session_wrap_refresh");
    endtask

    // Every syn of a blocked entry is dropped, one with seq + 1 = expected too, until the entry has
    // expired (connection timeout 4 ticks). A syn then opens a new entry.
    task tcp_syn_blocked_until_expiry();
      int tags[$];
      int reasons[$];
      direction_t j;
      direction_t repeated;
      direction_t later;
      j = direction(free_flow(), 6, 32'h0000_D000);
      later = j;
      later.sequence_number = 32'h0000_E000;
      syn_case(j, 0, REASON_SCREENED, tags, reasons, "tcp_syn_blocked_until_expiry: syn");
      segment_case(j, message(SERVICE_DENY, METHOD_DENY, 16'h01B8, 16'h0001, TYPE_NOTIFICATION, 0), REASON_RULE_DENY, tags, reasons,
                   "tcp_syn_blocked_until_expiry: denied segment");
      gap(24);
      repeated = j;
      repeated.sequence_number -= 1;
      syn_case(repeated, 0, REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_blocked_until_expiry: syn at expected - 1");
      syn_case(later, 60, REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_blocked_until_expiry: syn with a new isn");
      segment_case(later, notification(), REASON_TCP_BLOCKED, tags, reasons, "tcp_syn_blocked_until_expiry: segment after it");
      check_all(tags, reasons, "tcp_syn_blocked_until_expiry, blocked");

      wait_cycles(4 * 1024 + 300);
      later.sequence_number = 32'h0000_F000;
      syn_case(later, 0, REASON_SCREENED, tags, reasons, "tcp_syn_blocked_until_expiry: syn after expiry");
      segment_case(later, notification(), REASON_SCREENED, tags, reasons, "tcp_syn_blocked_until_expiry: segment of the new entry");
      check_all(tags, reasons, "tcp_syn_blocked_until_expiry, expired");
    endtask

    // starved sweep

    // Back-to-back datagrams of 16-byte notifications take every even slot, and the sweep advances only
    // by a few slots between datagrams. The eight clients and their pending sets are spread over the
    // tables so that it can reach no more than one or two of them.
    // The bench has twelve runs at most, so the udp run goes on with this case.
    task test_sweep(bit after_udp);
      int tags[$];
      int reasons[$];
      bit [15:0] client[8];
      bit [15:0] session[8];
      bit [7:0] set;
      bytes_t requests;
      bytes_t filler;
      flow_t flow;
      if (!after_udp)
        start_up();
      flow = client_flow(4, 16'd50900);

      // tick 1,024 cycles, pending and session timeouts 6 ticks
      configure('{command(OP_WRITE, REG_TICK, 32'd1024), command(OP_WRITE, REG_TIMEOUT, 32'h0004_0606)});
      load_base_rules();
      drain();

      // entries left by the udp cases expire under the new timeouts
      if (after_udp)
        wait_cycles(8 * 1024);

      // session slots 64 apart, pending sets 32 apart
      for (int i = 0; i < 8; i++) begin
        client[i] = 16'(16'h0408 + 64 * i);
        set = 8'(8'h10 + 32 * i);
        session[i] = {8'h01, set ^ client[i][7:0]};
        append(requests, message(SERVICE_ALLOW, METHOD_ALLOW, client[i], session[i], TYPE_REQUEST, 0));
      end
      for (int i = 0; i < 3912; i++)
        append(filler, message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0300, 16'h0001, TYPE_NOTIFICATION, 0));

      // 17 datagrams of 7,830 beats, 130 ticks with a record in every even slot
      frame_case(udp_frame(flow, requests, plain()), 4, REASON_SCREENED, tags, reasons, "sweep: requests");
      for (int i = 0; i < 17; i++)
        frame_case(udp_frame(flow, filler, plain()), 4, REASON_SCREENED, tags, reasons, "sweep: packed notifications");
      for (int i = 0; i < 8; i++)
        frame_case(udp_frame(flow, message(SERVICE_ALLOW, METHOD_ALLOW, client[i], session[i], TYPE_RESPONSE, 0), plain()), 4,
                   REASON_UNMATCHED_RESPONSE, tags, reasons, $sformatf("sweep: response of client %h after 130 ticks", client[i]));
      for (int i = 0; i < 8; i++)
        frame_case(udp_frame(flow, message(SERVICE_ALLOW, METHOD_ALLOW, client[i], session[i] - 1, TYPE_REQUEST_NO_RETURN, 0), plain()), 4,
                   REASON_SCREENED, tags, reasons, $sformatf("sweep: lower session of client %h after 130 ticks", client[i]));
      check_all(tags, reasons, "sweep, starved");

      // a new client after three idle ticks
      wait_cycles(3 * 1024);
      frame_case(udp_frame(flow, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0420, 16'h0001, TYPE_REQUEST, 0), plain()), 4,
                 REASON_SCREENED, tags, reasons, "sweep: request after the sweep has caught up");
      frame_case(udp_frame(flow, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0420, 16'h0001, TYPE_RESPONSE, 0), plain()), 4,
                 REASON_SCREENED, tags, reasons, "sweep: its response");
      frame_case(udp_frame(flow, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0420, 16'h0001, TYPE_REQUEST_NO_RETURN, 0), plain()), 4,
                 REASON_SESSION_ORDER, tags, reasons, "sweep: repeated session");
      check_all(tags, reasons, "sweep, caught up");
    endtask

    // Entries written a few ticks before the tick count passes a multiple of 128 and read a few
    // ticks after it. The bench cannot see the tick count, so a new client writes both tables every
    // 3 ticks for 138 ticks and is looked up again 9 ticks later, with timeouts of 12 ticks. A step
    // must end within a tick. Every change of the tick count then comes at least a tick after the
    // request and no later than the lookup of two or three successive clients, and these alternate
    // between the two halves of the session table (client[8]) because each half has its own test.
    task expiry_across_stamp_wrap();
      int tags[$];
      int reasons[$];
      bit [15:0] client[46];
      longint step_start;
      configure('{command(OP_WRITE, REG_TICK, 32'd1024), command(OP_WRITE, REG_TIMEOUT, 32'h0004_0C0C)});
      drain();

      foreach (client[i])
        client[i] = 16'((i % 2 == 0 ? 16'h0680 : 16'h0780) + i);

      for (int step = 0; step < 49; step++) begin
        step_start = cycle;
        if (step < 46)
          udp_message(SERVICE_ALLOW, METHOD_ALLOW, client[step], 16'h2345, TYPE_REQUEST, REASON_SCREENED, tags, reasons,
                      $sformatf("stamp wrap: request of client %h", client[step]));
        if (step >= 3) begin
          udp_message(SERVICE_ALLOW, METHOD_ALLOW, client[step - 3], 16'h2345, TYPE_REQUEST_NO_RETURN, REASON_SESSION_ORDER, tags, reasons,
                      $sformatf("stamp wrap: session of client %h repeated 9 ticks on", client[step - 3]));
          udp_message(SERVICE_ALLOW, METHOD_ALLOW, client[step - 3], 16'h2345, TYPE_RESPONSE, REASON_SCREENED, tags, reasons,
                      $sformatf("stamp wrap: response of client %h 9 ticks on", client[step - 3]));
        end
        check_all(tags, reasons, "stamp wrap");
        if (cycle - step_start >= 1024)
          fail($sformatf("stamp wrap: step %0d took %0d cycles, a tick or more", step, cycle - step_start));
        wait_cycles(int'(step_start + 3 * 1024 - cycle));
      end
    endtask

    // udp, headers and malformed messages

    task frame_case(bytes_t frame, int port, int reason, inout int tags[$], inout int reasons[$], input string label);
      send(frame, port, label);
      tags.push_back(last_tag);
      reasons.push_back(reason);
    endtask

    task test_udp();
      int tags[$];
      int reasons[$];
      flow_t flow;
      flow_t other;
      direction_t t;
      bytes_t payload;
      bytes_t frame;
      options_t options;
      start_up();
      load_base_rules();
      flow = client_flow(1, 16'd50200);
      t = direction(client_flow(1, 16'd50201), 1, 32'h0000_1000);
      open(t);

      // messages
      payload.delete();
      append(payload, notification(3));
      append(payload, message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'h0150, 16'h0001, TYPE_REQUEST, 12));
      append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0150, 16'h0001, TYPE_REQUEST, 0));
      frame_case(udp_frame(flow, payload, plain()), 1, REASON_SCREENED, tags, reasons, "three messages");
      frame_case(udp_frame(flow, no_payload, plain()), 1, REASON_SCREENED, tags, reasons, "empty datagram");
      options = plain();
      options.pad_to = 60;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_SCREENED, tags, reasons, "minimum datagram padded to 60 bytes");
      frame_case(tcp_frame(t.flow, t.sequence_number, ACK, no_payload, options), 1, REASON_NO_NEW_BYTES, tags, reasons, "pure ack padded to 60 bytes");
      frame_case(tcp_frame(t.flow, t.sequence_number, PSH | ACK, notification(), plain()), 1, REASON_SCREENED, tags, reasons, "segment after the padded ack");
      t.sequence_number += 16;
      check_all(tags, reasons, "messages");

      // fragments and header checksum
      options = plain();
      options.more_fragments = 1'b1;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_IP_FRAGMENT, tags, reasons, "more fragments");
      frame_case(tcp_frame(t.flow, t.sequence_number, PSH | ACK, notification(), options), 1, REASON_IP_FRAGMENT, tags, reasons, "tcp more fragments");
      options = plain();
      options.fragment_offset = 13'd100;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_IP_FRAGMENT, tags, reasons, "fragment offset");
      options = plain();
      options.ip_checksum_error = 16'h0101;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_CHECKSUM, tags, reasons, "bad header checksum");
      frame_case(tcp_frame(t.flow, t.sequence_number, PSH | ACK, notification(), options), 1, REASON_CHECKSUM, tags, reasons, "tcp bad header checksum");
      options.more_fragments = 1'b1;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_CHECKSUM, tags, reasons, "checksum before fragment");
      options = plain();
      options.length_adjust = 8;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_BAD_HEADER, tags, reasons, "total length past the frame");
      options.length_adjust = -18;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_BAD_HEADER, tags, reasons, "total length below the headers");
      options.length_adjust = -34;
      frame_case(tcp_frame(t.flow, t.sequence_number, PSH | ACK, notification(), options), 1, REASON_BAD_HEADER, tags, reasons, "tcp total length below the headers");
      options.length_adjust = -4;
      options.pad_to = 60;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_BAD_MESSAGE, tags, reasons, "total length cuts the message");
      check_all(tags, reasons, "fragments and checksums");

      // header checksums over random headers, half of them corrupted
      for (int i = 0; i < 160; i++) begin
        other.source_address = random.next();
        other.destination_address = random.next();
        other.source_port = 16'(random.next());
        other.destination_port = SERVICE_PORT;
        options = plain();
        options.identification = 16'(random.next());
        options.time_to_live = 8'(random.next());
        options.ip_checksum_error = (i % 2 == 0) ? 16'h0 : 16'(random.range(1, 16'hFFFE));
        payload = notification(random.range(0, 40));
        frame_case(udp_frame(other, payload, options), 1, (i % 2 == 0) ? REASON_SCREENED : REASON_CHECKSUM, tags, reasons,
                   "random header");
      end
      check_all(tags, reasons, "random headers");

      // malformed messages
      frame_case(udp_frame(flow, raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'd7, 16'h0150, 16'h0001, 8'd1, TYPE_NOTIFICATION, 0), plain()),
                 1, REASON_BAD_MESSAGE, tags, reasons, "length 7");
      frame_case(udp_frame(flow, raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'd8, 16'h0150, 16'h0001, 8'd2, TYPE_NOTIFICATION, 0), plain()),
                 1, REASON_BAD_MESSAGE, tags, reasons, "protocol version 2");
      frame_case(udp_frame(flow, raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'd8, 16'h0150, 16'h0001, 8'd1, 8'h20, 0), plain()),
                 1, REASON_BAD_MESSAGE, tags, reasons, "message type 0x20");
      frame_case(udp_frame(flow, raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'd108, 16'h0150, 16'h0001, 8'd1, TYPE_NOTIFICATION, 4), plain()),
                 1, REASON_BAD_MESSAGE, tags, reasons, "body past the datagram");
      payload = notification();
      for (int i = 0; i < 10; i++)
        payload.push_back(8'h00);
      frame_case(udp_frame(flow, payload, plain()), 1, REASON_BAD_MESSAGE, tags, reasons, "header past the datagram");
      payload = message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0);
      append(payload, raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'd8, 16'h0150, 16'h0001, 8'd2, TYPE_NOTIFICATION, 0));
      frame_case(udp_frame(flow, payload, plain()), 1, REASON_NO_RULE, tags, reasons, "denied message before a bad one");
      payload = raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'd8, 16'h0150, 16'h0001, 8'd1, 8'h7F, 0);
      append(payload, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0));
      frame_case(udp_frame(flow, payload, plain()), 1, REASON_BAD_MESSAGE, tags, reasons, "bad message before a denied one");
      frame_case(tcp_frame(t.flow, t.sequence_number, PSH | ACK,
                           raw_message(SERVICE_ALLOW, METHOD_ALLOW, 32'd8, 16'h0150, 16'h0001, 8'd1, 8'h03, 0), plain()),
                 1, REASON_BAD_MESSAGE, tags, reasons, "bad message in a segment");
      t.sequence_number += 16;
      gap(24);
      frame_case(tcp_frame(t.flow, t.sequence_number, PSH | ACK, notification(), plain()), 1, REASON_TCP_BLOCKED, tags, reasons, "segment after a bad message");
      check_all(tags, reasons, "malformed messages");

      // tags, options, ports and other protocols
      options = plain();
      options.vlans = 1;
      frame_case(udp_frame(flow, notification(), options), 1, REASON_SCREENED, tags, reasons, "one vlan tag");
      options.vlans = 2;
      options.service_tag = 1'b1;
      frame_case(udp_frame(flow, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), options),
                 1, REASON_NO_RULE, tags, reasons, "two vlan tags");
      options.vlans = 3;
      frame_case(udp_frame(flow, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), options),
                 1, REASON_NOT_SCREENED, tags, reasons, "three vlan tags");
      options = plain();
      options.ip_option_words = 1;
      frame_case(udp_frame(flow, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), options),
                 1, REASON_NO_RULE, tags, reasons, "ipv4 options, ihl 6");
      options.ip_option_words = 10;
      frame_case(udp_frame(flow, notification(5), options), 1, REASON_SCREENED, tags, reasons, "ipv4 options, ihl 15");
      options = plain();
      options.tcp_option_words = 3;
      options.vlans = 1;
      frame_case(tcp_frame(t.flow, 32'h0000_2000, SYN, no_payload, options), 1, REASON_TCP_BLOCKED, tags, reasons,
                 "syn with tcp options, connection blocked");
      frame_case(tcp_frame(t.flow, 32'h0000_2001, PSH | ACK, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), options),
                 1, REASON_TCP_BLOCKED, tags, reasons, "tcp options, connection blocked");
      t.sequence_number = 32'h0000_2001;
      t.flow = client_flow(1, 16'd50202);
      open(t);
      options.tcp_option_words = 10;
      options.ip_option_words = 2;
      frame_case(tcp_frame(t.flow, t.sequence_number, PSH | ACK, notification(7), options), 1, REASON_SCREENED, tags, reasons, "ip and tcp options");
      t.sequence_number += 23;
      other = flow;
      other.source_port = 16'd5000;
      other.destination_port = 16'd6000;
      frame_case(udp_frame(other, notification(), plain()), 1, REASON_NOT_SCREENED, tags, reasons, "other ports");
      other.source_port = 16'd30509;
      frame_case(udp_frame(other, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), plain()),
                 1, REASON_NO_RULE, tags, reasons, "source port at the top of the range");
      other.source_port = 16'd30510;
      frame_case(udp_frame(other, notification(), plain()), 1, REASON_NOT_SCREENED, tags, reasons, "source port above the range");
      other.source_port = 16'd5000;
      other.destination_port = 16'd30490;
      frame_case(udp_frame(other, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), plain()),
                 1, REASON_NO_RULE, tags, reasons, "destination port at the bottom of the range");
      other.destination_port = 16'd30489;
      frame_case(udp_frame(other, notification(), plain()), 1, REASON_NOT_SCREENED, tags, reasons, "destination port below the range");
      frame_case(tcp_frame(other, 32'h1, PSH | ACK, notification(), plain()), 1, REASON_NOT_SCREENED, tags, reasons, "tcp outside the range");
      frame_case(other_frame(16'h86DD, 90), 1, REASON_NOT_SCREENED, tags, reasons, "ipv6");
      frame_case(other_frame(16'h0806, 60), 1, REASON_NOT_SCREENED, tags, reasons, "arp");
      frame_case(other_frame(16'h0806, 131200), 1, REASON_NOT_SCREENED, tags, reasons, "arp longer than 16,383 beats");
      frame = ethernet(16'h0800, 0, 1'b0);
      append(frame, ipv4(flow, 8'd1, notification(12), plain()));
      frame_case(frame, 1, REASON_NOT_SCREENED, tags, reasons, "icmp");
      frame = management_frame('{command(OP_WRITE, REG_CONTROL, 32'h1)}, 1);
      frame_case(frame, 8, REASON_NOT_SCREENED, tags, reasons, "tagged management frame");
      gap(REGISTER_GAP);
      frame_case(udp_frame(flow, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), plain()),
                 12, REASON_NO_RULE, tags, reasons, "port 12, default action kept");
      frame_case(udp_frame(flow, notification(), plain()), 8, REASON_SCREENED, tags, reasons, "port 8 traffic");
      check_all(tags, reasons, "classification");
    endtask

    // management

    task test_mgmt();
      bit [63:0] commands[$];
      bit [63:0] words[$];
      int step_reasons[$];
      int tags[$];
      int reasons[$];
      flow_t flow;
      bytes_t payload;
      bytes_t frame;
      start_up();
      flow = client_flow(3, 16'd50300);

      // reads of every register
      manage('{command(OP_READ, REG_ID, 32'h0), command(OP_READ, REG_CONTROL, 32'h0), command(OP_READ, REG_PORT_RANGE, 32'h0),
               command(OP_READ, REG_TICK, 32'h0), command(OP_READ, REG_TIMEOUT, 32'h0), command(OP_READ, REG_TABLE_DATA_LOW, 32'h0),
               command(OP_READ, REG_TABLE_DATA_HIGH, 32'h0), command(OP_READ, REG_STATS_PER_PORT, 32'h0)});
      drain();
      if (management_replies.size() != 8 || management_replies[0] != {32'h0001_5746, 32'h0000_0082})
        fail("ID read reply missing");

      // writes, read back
      configure('{command(OP_WRITE, REG_TABLE_DATA_LOW, 32'h1234_5678), command(OP_WRITE, REG_TABLE_DATA_HIGH, 32'h9ABC_DEF0),
                  command(OP_WRITE, REG_CONTROL, 32'h2), command(OP_WRITE, REG_TICK, 32'h00AB_CDEF),
                  command(OP_WRITE, REG_TIMEOUT, 32'h0010_2030), command(OP_WRITE, REG_PORT_RANGE, 32'h0FA0_0F00),
                  command(OP_READ, REG_TABLE_DATA_LOW, 32'h0), command(OP_READ, REG_TABLE_DATA_HIGH, 32'h0),
                  command(OP_READ, REG_CONTROL, 32'h0), command(OP_READ, REG_TICK, 32'h0),
                  command(OP_READ, REG_TIMEOUT, 32'h0), command(OP_READ, REG_PORT_RANGE, 32'h0)});

      // new port range 3840 to 4000, default allow
      other_port_checks(tags, reasons);
      configure('{command(OP_WRITE, REG_PORT_RANGE, 32'h772D_771A), command(OP_WRITE, REG_CONTROL, 32'h0),
                  command(OP_WRITE, REG_TICK, 32'h0010_0000), command(OP_WRITE, REG_TIMEOUT, 32'h0040_4040)});

      // refused commands
      manage('{command(OP_READ, 16'h0008, 32'h5555_5555), command(OP_READ, 16'h00FF, 32'h1), command(OP_READ, 16'h0106, 32'h1),
               command(OP_READ, 16'h0107, 32'h1), command(OP_READ, 16'h0140, 32'h1), command(OP_READ, 16'hFFFF, 32'h1),
               command(OP_READ, 16'(16'h0100 + model.stats_per_port), 32'h1),
               command(OP_WRITE, REG_ID, 32'h1), command(OP_WRITE, REG_STATS_PER_PORT, 32'h1), command(OP_WRITE, 16'h0100, 32'h1),
               command(OP_WRITE, 16'h0009, 32'h1), command(8'h04, REG_CONTROL, 32'h3), command(8'h7F, REG_CONTROL, 32'h3),
               command(8'h82, REG_CONTROL, 32'h3), command(OP_READ, REG_CONTROL, 32'h0)});
      drain();
      for (int i = 0; i < 14; i++)
        if (management_replies.size() != 15 || management_replies[i][7:0] != OP_REFUSED)
          fail($sformatf("refused command %0d not answered with 0xFF", i));

      // end command, a partial beat, and a management frame from port 3
      manage('{command(OP_WRITE, REG_TABLE_DATA_LOW, 32'h1111_1111), command(OP_END, 16'h0, 32'h0),
               command(OP_WRITE, REG_TABLE_DATA_LOW, 32'h2222_2222), command(OP_READ, REG_TABLE_DATA_LOW, 32'h0)});
      frame = management_frame('{command(OP_WRITE, REG_TABLE_DATA_HIGH, 32'h3333_3333), command(OP_WRITE, REG_TABLE_DATA_LOW, 32'h4444_4444)}, 0);
      for (int i = 0; i < 2; i++)
        void'(frame.pop_back());
      send(frame, 8, "partial last beat");
      frame_case(management_frame('{command(OP_WRITE, REG_TABLE_DATA_LOW, 32'h5555_5555)}, 0), 3, REASON_MANAGEMENT_PORT,
                 tags, reasons, "management frame from port 3");
      manage('{command(OP_READ, REG_TABLE_DATA_LOW, 32'h0), command(OP_READ, REG_TABLE_DATA_HIGH, 32'h0)});
      drain();
      if (management_replies.size() != 2 || management_replies[0][63:32] != 32'h1111_1111 || management_replies[1][63:32] != 32'h3333_3333)
        fail("TABLE_DATA changed by a command that should not run");
      check_all(tags, reasons, "management port");

      // policy writes in stream order
      payload = message(SERVICE_SPARE, METHOD_SPARE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0);
      words = '{rule(SERVICE_SPARE, METHOD_SPARE[15:8], 2'd2, 16'h0, 16'hFFFF), rule(SERVICE_SPARE, METHOD_SPARE[15:8], 2'd0, 16'h0, 16'hFFFF),
                64'h0, rule(SERVICE_SPARE, METHOD_SPARE[15:8], 2'd2, 16'h0, 16'hFFFF)};
      step_reasons = '{REASON_NO_RULE, REASON_SCREENED, REASON_RULE_DENY, REASON_NO_RULE, REASON_SCREENED};
      for (int step = 0; step < 5; step++) begin
        frame_case(udp_frame(flow, payload, plain()), 3, step_reasons[step], tags, reasons, "around policy writes");
        if (step < 4) begin
          commands.delete();
          policy_commands(commands, (step == 3) ? 2 : 0, SERVICE_SPARE, METHOD_SPARE, words[step]);
          manage(commands);
        end
      end
      // a long frame of messages right before the write, one message right after it
      payload.delete();
      for (int i = 0; i < 40; i++)
        append(payload, message(SERVICE_SPARE, METHOD_SPARE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0));
      frame_case(udp_frame(flow, payload, plain()), 4, REASON_SCREENED, tags, reasons, "long frame before the write");
      commands.delete();
      policy_commands(commands, 2, SERVICE_SPARE, METHOD_SPARE, 64'h0);
      manage(commands);
      frame_case(udp_frame(flow, message(SERVICE_SPARE, METHOD_SPARE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), plain()), 4,
                 REASON_NO_RULE, tags, reasons, "right after the write");
      check_all(tags, reasons, "policy order");
      lookup_policy_write_between_records();

      // one counter after one, two and three frames, each read exactly after idling
      for (int count = 0; count < 3; count++) begin
        datagram(client_flow(2, 16'd50302), 2, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), 0,
                 "single dropped frame");
        drain();
        wait_cycles(32);
        manage('{command(OP_READ, 16'h0111, 32'h0), command(OP_READ, 16'h0110, 32'h0)}, 8, 0, "counter read after single frames");
        drain();
      end

      // counters after idling, then under traffic, the first counts from one-beat frames of each
      // port whose verdicts come in consecutive cycles
      load_base_rules();
      for (int port = 0; port < 8; port++)
        for (int i = 0; i < 3; i++)
          send(slice(other_frame(16'h0806, 14), 0, 8), port, "one-beat frame");
      counter_traffic();
      drain();
      wait_cycles(32);
      read_counters();
      drain();
      for (int round = 0; round < 3; round++) begin
        counter_traffic();
        read_counters();
      end
      counter_traffic();
      drain();
      read_counters();
      drain();
    endtask

    // Two equal REQUEST_NO_RETURN messages of a new client in one datagram, whose session decisions
    // two cycles apart lie on either side of the cycle in which the lookup's tick count reaches 128.
    // The second reads the first's entry from the write request held for the bypass, with the high
    // part of its stamp one below that of the count.
    task bypass_across_stamp_wrap();
      bytes_t payload;
      int tick_tag;
      longint boundary;
      longint last_cycle;
      pulse_fw_reset(4);
      start_up();
      configure('{command(OP_WRITE, REG_TICK, 32'd1024)});
      tick_tag = last_tag;
      load_base_rules();
      drain();

      // The reset clears the tick count and sets TICK to 2^20 cycles, and the write comes after the
      // fill, so it ends the running tick at once. The TICK command reaches the management block 7
      // cycles after its beat and the lookup's tick limit 3 cycles later, and the count steps at the
      // end of that cycle and every 1,024 cycles after it. A message whose record ends in the frame's
      // last beat decides 12 or 13 cycles after it, in the next odd slot, and the message before it
      // two cycles earlier. These delays are the RTL's, and no port shows whether the frame met them.
      boundary = frame_end[tick_tag] + 11 + 127 * 1024;
      last_cycle = boundary - 12;
      append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0A33, 16'h0042, TYPE_REQUEST_NO_RETURN, 0));
      append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, 16'h0A33, 16'h0042, TYPE_REQUEST_NO_RETURN, 0));
      aim(udp_frame(client_flow(2, 16'd50310), payload, plain()), 2, last_cycle,
          "bypass_across_stamp_wrap: repeated session at 128 ticks");
      idle(int'(boundary + 64 - cycle));
      drain();
      if (aimed.size() != 0 || aimed_tags.size() != 1)
        fail("test setup: bypass_across_stamp_wrap frame was not sent");
      else begin
        if (frame_end[aimed_tags[0]] != last_cycle)
          fail($sformatf("test setup: bypass_across_stamp_wrap frame ended in cycle %0d, aimed at %0d",
                         frame_end[aimed_tags[0]], last_cycle));
        expect_reason(aimed_tags[0], REASON_SESSION_ORDER, "bypass_across_stamp_wrap");
      end
    endtask

    // A policy write between two back-to-back frames whose messages use the rule. The gap after the
    // management frame and the commands behind the write vary.
    task lookup_policy_write_between_records();
      bit [63:0] commands[$];
      int tags[$];
      int reasons[$];
      flow_t flow;
      bytes_t earlier;
      bytes_t later;
      bytes_t written;
      bit [1:0] action;
      int old_reason;
      int new_reason;
      flow = client_flow(3, 16'd50301);
      written = message(16'h6868, 16'h0008, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0);
      old_reason = REASON_NO_RULE;
      for (int trial = 0; trial < 8; trial++) begin
        earlier.delete();
        for (int i = 0; i < 5; i++)
          append(earlier, written);
        later = written;
        append(later, written);
        action = (trial % 2 == 0) ? 2'd2 : 2'd0;
        new_reason = (action == 2'd2) ? REASON_SCREENED : REASON_RULE_DENY;
        commands.delete();
        policy_commands(commands, 1, 16'h6868, 16'h0008, rule(16'h6868, 8'h00, action, 16'h0000, 16'hFFFF));
        if (trial % 3 == 2)
          commands.push_back(command(OP_READ, REG_ID, 32'h0));
        frame_case(udp_frame(flow, earlier, plain()), 3, old_reason, tags, reasons, "lookup_policy_write_between_records: frame before");
        manage(commands, 8, 0, "lookup_policy_write_between_records: policy write");
        gap(trial / 2);
        frame_case(udp_frame(flow, later, plain()), 3, new_reason, tags, reasons, "lookup_policy_write_between_records: frame after");
        old_reason = new_reason;
      end
      check_all(tags, reasons, "lookup_policy_write_between_records");
    endtask

    task other_port_checks(inout int tags[$], inout int reasons[$]);
      flow_t flow;
      flow = client_flow(3, 16'd3900);
      flow.destination_port = 16'd80;
      frame_case(udp_frame(flow, message(SERVICE_NONE, METHOD_NONE, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), plain()), 3,
                 REASON_SCREENED, tags, reasons, "inside the new port range, default allow");
      flow.source_port = SERVICE_PORT;
      frame_case(udp_frame(flow, notification(), plain()), 3, REASON_NOT_SCREENED, tags, reasons, "old port range");
      check_all(tags, reasons, "port range write");
    endtask

    task counter_traffic();
      flow_t flow;
      bytes_t payload;
      for (int port = 0; port < 10; port++) begin
        flow = client_flow(port, 16'(50400 + port));
        payload = notification();
        append(payload, message(SERVICE_ALLOW, METHOD_ALLOW, 16'(16'h0180 + port), 16'h0001, TYPE_RESPONSE, 0));
        datagram(flow, port, payload, 0, "counted");
        datagram(flow, port, message(SERVICE_DENY, METHOD_DENY, 16'h0150, 16'h0001, TYPE_NOTIFICATION, 0), 0, "counted");
        if (port % 3 == 0)
          send(other_frame(16'h86DD, 80), port, "counted");
        if (port % 4 == 1)
          send(tcp_frame(flow, 32'h1, PSH | ACK, notification(), plain()), port, "counted");
      end
    endtask

    task read_counters();
      bit [63:0] commands[$];
      for (int port = 0; port < 8; port++)
        for (int k = 0; k < model.stats_per_port; k++)
          commands.push_back(command(OP_READ, 16'(16'h0100 + 8 * port + k), 32'h0));
      manage(commands, 8, 0, "counter reads");
    endtask

    // memory bist

    task traffic_sample(inout int tags[$], inout int reasons[$], input direction_t d, input int reason_udp, input int reason_tcp);
      frame_case(udp_frame(client_flow(1, 16'd50500), notification(), plain()), 1, reason_udp, tags, reasons, "udp sample");
      frame_case(tcp_frame(d.flow, d.sequence_number, PSH | ACK, notification(), plain()), 1, reason_tcp, tags, reasons, "tcp sample");
    endtask

    task test_mbist();
      int tags[$];
      int reasons[$];
      direction_t d;
      bit [31:0] value;
      bit [15:0] status;
      longint count_before;
      start_up();

      // idcode after reset and by instruction, bypass also for an undefined code
      check_idcode("after trst_n");
      tap_ir(IR_IDCODE);
      check_idcode("by instruction");
      tap_paused_scans();
      for (int code = 0; code < 2; code++) begin
        tap_ir(code == 0 ? IR_BYPASS : 4'h5);
        tap_dr(9, 32'h0000_01A5, value);
        if (value[8:0] !== {8'hA5, 1'b0})
          fail($sformatf("bypass with instruction %0d returned %h", code == 0 ? IR_BYPASS : 4'h5, value[8:0]));
      end
      mbist_status(status);
      if (status !== 16'h0)
        fail($sformatf("MBIST_STATUS %h before any run", status));

      load_base_rules();
      d = direction(client_flow(1, 16'd50600), 1, 32'h0000_7000);
      open(d);
      traffic_sample(tags, reasons, d, REASON_SCREENED, REASON_SCREENED);
      check_all(tags, reasons, "before bist");

      // request under traffic; the fence waits for a frame boundary
      count_before = verdicts_checked;
      for (int i = 0; i < 40; i++)
        datagram(client_flow(2, 16'd50601), 2, notification(120), 0, "under bist request");
      wait_cycles(100);
      mbist_request();
      tap_idle(8);
      mbist_status(status);
      if (!status[15] || status[14])
        fail($sformatf("MBIST_STATUS %h right after the request, expected busy", status));
      mbist_wait();
      $display("memory bist run of %0d clk_fw cycles", bist_clocks);
      if (bist_runs != 1)
        fail("memory bist did not run once");
      if (bist_clocks < 50000 || bist_clocks > 90000)
        fail($sformatf("memory bist run of %0d cycles, expected about 66,000", bist_clocks));
      drain();
      if (verdicts_checked - count_before < 5)
        fail("too few frames passed before the bist fence");

      // tables are empty, registers kept
      traffic_sample(tags, reasons, d, REASON_NO_RULE, REASON_TCP_UNKNOWN);
      manage('{command(OP_READ, REG_CONTROL, 32'h0), command(OP_READ, REG_TABLE_DATA_LOW, 32'h0)});
      check_all(tags, reasons, "after bist");
      load_base_rules();
      open(d);
      traffic_sample(tags, reasons, d, REASON_SCREENED, REASON_SCREENED);
      check_all(tags, reasons, "after reload");
      mbist_status(status);
      if (status !== 16'h4000)
        fail($sformatf("MBIST_STATUS %h after the run, expected done", status));

      mbist_idle_ingress();
    endtask

    // memory bist with no beat offered

    // Update-DR acts on the falling tck edge in that state. Its cycle is the count of clk_fw falling
    // edges up to it, as for a release of rst_fw_n.
    task idle_request(output realtime update_ns, output longint update_cycle);
      pulse_tap_reset();
      tap_idle(1);
      mbist_request();
      update_ns = tap_fall_ns;
      update_cycle = longint'($floor(update_ns / period_ns + 1.0e-6));
    endtask

    task idle_run(string what, realtime update_ns, longint update_cycle, bit from_fill, longint release_cycle = 0);
      int runs;
      int count;
      longint fall_clocks;
      realtime fall_ns;
      bit [15:0] status;
      runs = bist_runs;
      if (from_fill) begin
        if (phase != PHASE_FILL)
          fail($sformatf("test setup: %s: Update-DR after the fill", what));
        wait_ready();
        if (ready_rise_cycle - release_cycle != FILL_EXACT)
          fail($sformatf("%s: s_axis_tready rose %0d cycles after the release of rst_fw_n, expected %0d", what,
                         ready_rise_cycle - release_cycle, FILL_EXACT));
      end

      count = 0;
      while (phase == PHASE_RUN && count < 1000) begin
        @(negedge pins.clk_fw);
        count++;
      end
      if (stimulus.size() != 0 || presented.valid)
        fail($sformatf("test setup: %s: a beat was offered", what));
      if (phase == PHASE_RUN) begin
        mbist_status(status);
        fail($sformatf("%s: s_axis_tready still high %0d cycles after Update-DR, MBIST_STATUS %h", what,
                       cycle - update_cycle, status));
        send(other_frame(16'h0800, 60), 0, "frame letting a held run go");
        count = 0;
        while (bist_runs == runs && count < 100000) begin
          @(negedge pins.clk_fw);
          count++;
        end
        return;
      end
      else if (from_fill) begin
        fall_clocks = bist_start - ready_rise_cycle;
        if (fall_clocks > FENCE_AFTER_FILL)
          fail($sformatf("%s: s_axis_tready fell %0d cycles after it rose at the end of the fill, expected at most %0d",
                         what, fall_clocks, FENCE_AFTER_FILL));
      end
      else begin
        fall_ns = real'(bist_start) * period_ns - period_ns / 2.0 - update_ns;
        if (fall_ns > 40.0 + 6.0 * period_ns)
          fail($sformatf("%s: s_axis_tready fell %0.2f ns after Update-DR, expected within one tck period and 6 clk_fw cycles",
                         what, fall_ns));
      end

      count = 0;
      while (bist_runs == runs && count < 100000) begin
        @(negedge pins.clk_fw);
        count++;
      end
      if (bist_runs == runs) begin
        fail($sformatf("%s: the run did not end", what));
        return;
      end
      if (from_fill) begin
        $display("%s: run of %0d clk_fw cycles from the fall of s_axis_tready", what, bist_clocks);
        if (bist_clocks < RUN_FROM_UPDATE_MIN - FENCE_FROM_UPDATE || bist_clocks > RUN_FROM_UPDATE_MAX)
          fail($sformatf("%s: s_axis_tready low for %0d cycles, expected %0d to %0d", what, bist_clocks,
                         RUN_FROM_UPDATE_MIN - FENCE_FROM_UPDATE, RUN_FROM_UPDATE_MAX));
      end
      else begin
        $display("%s: run of %0d clk_fw cycles from Update-DR", what, ready_rise_cycle - update_cycle);
        if (ready_rise_cycle - update_cycle < RUN_FROM_UPDATE_MIN || ready_rise_cycle - update_cycle > RUN_FROM_UPDATE_MAX)
          fail($sformatf("%s: s_axis_tready rose %0d cycles after Update-DR, expected %0d to %0d", what,
                         ready_rise_cycle - update_cycle, RUN_FROM_UPDATE_MIN, RUN_FROM_UPDATE_MAX));
      end
      mbist_status(status);
      if (status !== 16'h4000)
        fail($sformatf("%s: MBIST_STATUS %h after the run, expected 4000", what, status));
    endtask

    // A request must start its run while the ingress discards after a fill or a run and no frame
    // comes. A run held at the fence is let go by one frame, so that the cases after it still run.
    task mbist_idle_ingress();
      realtime update_ns;
      longint update_cycle;
      longint release_cycle;
      drain();

      pulse_fw_reset(5);
      release_cycle = cycle;
      wait_ready();
      if (ready_rise_cycle - release_cycle != FILL_EXACT)
        fail($sformatf("s_axis_tready rose %0d cycles after the release of rst_fw_n, expected %0d",
                       ready_rise_cycle - release_cycle, FILL_EXACT));
      wait_cycles(1500);
      idle_request(update_ns, update_cycle);
      idle_run("bist request with the ingress idle after the fill", update_ns, update_cycle, 1'b0);

      wait_cycles(200);
      idle_request(update_ns, update_cycle);
      idle_run("second bist request with no frame after the first run", update_ns, update_cycle, 1'b0);

      pulse_fw_reset(7);
      release_cycle = cycle;
      wait_cycles(400);
      idle_request(update_ns, update_cycle);
      idle_run("bist request during the fill with no frame after it", update_ns, update_cycle, 1'b1, release_cycle);
    endtask

    // resets

    task stream_traffic(int frames);
      for (int i = 0; i < frames; i++)
        datagram(client_flow(i % 8, 16'(50700 + i % 8)), i % 8, notification(8 * (i % 13)), i % 3, "stream");
    endtask

    task check_reset_state(string where);
      int tags[$];
      int reasons[$];
      direction_t d;
      d = direction(client_flow(1, 16'd50800), 1, 32'h0000_9000);
      frame_case(udp_frame(client_flow(1, 16'd50500), notification(), plain()), 1, REASON_NO_RULE, tags, reasons, {where, ", tables empty"});
      frame_case(tcp_frame(d.flow, d.sequence_number, PSH | ACK, notification(), plain()), 1, REASON_TCP_UNKNOWN, tags, reasons, {where, ", tables empty"});
      manage('{command(OP_READ, REG_CONTROL, 32'h0), command(OP_READ, REG_PORT_RANGE, 32'h0), command(OP_READ, 16'h0101, 32'h0)});
      check_all(tags, reasons, where);
    endtask

    task setup_traffic_state();
      direction_t d;
      load_base_rules();
      configure('{command(OP_WRITE, REG_CONTROL, 32'h3)});
      d = direction(client_flow(1, 16'd50800), 1, 32'h0000_8FFF);
      open(d);
      drain();
    endtask

    // waits until the stream is inside a frame
    task wait_mid_frame(int cycles);
      wait_cycles(cycles);
      while (!stream_mid_frame || !presented.valid)
        @(posedge pins.clk_fw);
    endtask

    task test_reset_fw();
      longint count_before;
      start_up();
      setup_traffic_state();
      for (int round = 0; round < 3; round++) begin
        stream_traffic(80);
        wait_mid_frame(100 + 37 * round);
        count_before = fills;
        // a reset during the fill restarts it
        if (round == 2) begin
          pulse_fw_reset(4);
          wait_cycles(1000);
        end
        fork
          pulse_fw_reset(4);
          begin
            tap_idle(30);
            check_idcode("during the fill");
          end
        join
        wait_ready();
        drain();
        if (fills != count_before + 1)
          fail("no single fill after rst_fw_n");
        if (!offered_at_rise)
          fail("no beat offered in the first cycle of s_axis_tready");
        if (discarded_frames == 0)
          fail("no frame discarded after the fill");
        check_reset_state("after rst_fw_n");
        setup_traffic_state();
      end
      if (bus_words_checked < 1000)
        fail("bus pass-through not checked during the firewall resets");
    endtask

    task test_reset_bus();
      longint count_before;
      start_up();
      setup_traffic_state();
      for (int round = 0; round < 3; round++) begin
        count_before = verdicts_checked;
        stream_traffic(40);
        wait_cycles(150 + 11 * round);
        pulse_bus_reset(4);
        wait_cycles(100);
        drain();
        if (verdicts_checked - count_before != 40)
          fail("verdicts lost during rst_bus_n");
      end
      check_idcode("after bus resets");
    endtask

    task test_reset_tap();
      bit [31:0] value;
      longint count_before;
      bit unused;
      start_up();
      setup_traffic_state();
      count_before = verdicts_checked;
      stream_traffic(60);
      for (int round = 0; round < 3; round++) begin
        if (round == 1) begin
          // inside shift-ir
          tap_step(1'b1, 1'b0, unused);
          tap_step(1'b1, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
        end
        else begin
          // inside shift-dr
          tap_ir(round == 0 ? IR_BYPASS : IR_MBIST_STATUS);
          tap_step(1'b1, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
        end
        pulse_tap_reset();
        tap_idle(1);
        check_idcode("right after trst_n");
        tap_ir(IR_MBIST_STATUS);
        tap_dr(16, 32'h0, value);
        if (value[15:0] !== 16'h0)
          fail("MBIST_STATUS changed by trst_n");
        tap_reset_by_tms();
      end
      drain();
      if (verdicts_checked - count_before != 60)
        fail("verdicts lost during trst_n");
      if (bist_runs != 0)
        fail("a memory bist run started from trst_n");
    endtask

    // trst_n or rst_fw_n near the update-dr of a bist request
    task handshake_trial(bit tap_side, real offset_ns);
      bit [31:0] value;
      bit [15:0] status;
      int runs;
      int expect_run;
      bit started;
      runs = bist_runs;
      tap_ir(IR_MBIST_CTRL);
      // 0 no run, 1 a run, 2 either. A request within three tck cycles of the rst_fw_n release may be
      // dropped, since the TAP side sees that reset through a synchronizer.
      if (tap_side)
        expect_run = (offset_ns < -20.0) ? 0 : (offset_ns >= 100.0) ? 1 : 2;
      else
        expect_run = (offset_ns >= 0.0) ? 0 : (offset_ns <= -158.5) ? 1 : 2;
      // a run may start and then be stopped by a late firewall reset
      bist_allowed = expect_run != 0 || !tap_side;
      tap_trial = 1'b1;
      fork
        tap_dr(1, 32'h1, value);
        begin
          @(negedge pins.tck);
          #(200.0 + offset_ns + (tap_side ? 0.0 : 1.0));
          if (tap_side) begin
            tap_hold = 1'b1;
            pins.tms = 1'b1;
            pins.trst_n = 1'b0;
            #40;
            pins.trst_n = 1'b1;
            #5;
            tap_hold = 1'b0;
          end
          else begin
            pins.rst_fw_n = 1'b0;
            repeat (4) @(posedge pins.clk_fw);
            #1;
            pins.rst_fw_n = 1'b1;
            bist_allowed = expect_run != 0;
          end
        end
      join
      tap_trial = 1'b0;
      tap_reset_by_tms();

      // The run of a request that outlived a firewall reset can start before or after the frame that
      // is discarded after the fill, so that frame is not waited for.
      if (!tap_side) begin
        wait_ready();
        send(other_frame(16'h0800, 60), 0, "discarded after the fill");
      end
      wait_cycles(300);
      started = phase == PHASE_BIST || bist_runs != runs;
      if (trace)
        $display("%0d trial %s %0.1f ns: expected %0d, started %0d", cycle, tap_side ? "trst_n" : "rst_fw_n", offset_ns, expect_run, started);
      if (expect_run == 0 && started)
        fail($sformatf("memory bist started although %s was reset %0.1f ns from update-dr", tap_side ? "the TAP" : "the firewall", offset_ns));
      if (expect_run == 1 && !started)
        fail($sformatf("memory bist request not taken, %s reset %0.1f ns from update-dr", tap_side ? "TAP" : "firewall", offset_ns));
      if (started) begin
        mbist_status(status);
        if (!status[15])
          fail($sformatf("MBIST_STATUS %h during a run", status));
        pulse_fw_reset(4);
        start_up();
      end
      bist_allowed = 1'b0;
      mbist_status(status);
      if (status !== 16'h0)
        fail($sformatf("MBIST_STATUS %h after the trial, expected idle", status));
    endtask

    task test_reset_all();
      real offsets[$];
      int tags[$];
      int reasons[$];
      bit [15:0] status;
      start_up();
      setup_traffic_state();

      // all three together, mid-frame, at their minimum lengths
      for (int round = 0; round < 2; round++) begin
        stream_traffic(60);
        wait_mid_frame(120 + 53 * round);
        if (round == 1)
          wait_cycles(random.range(1, 40));
        fork
          pulse_fw_reset(4);
          pulse_bus_reset(4);
          pulse_tap_reset();
        join
        tap_idle(1);
        check_idcode("after all resets");
        wait_ready();
        drain();
        check_reset_state("after all resets");
        setup_traffic_state();
      end

      // requests racing resets
      offsets = '{-62.0, -27.0, -12.0, -2.0, 3.0, 8.0, 18.0, 38.0, 98.0, 158.0};
      foreach (offsets[i])
        handshake_trial(1'b1, offsets[i]);
      offsets = '{-195.0, -165.0, -90.0, -45.0, -30.0, -22.5, -15.0, -7.5, 0.0, 7.5, 15.0, 22.5, 37.5, 75.0};
      foreach (offsets[i])
        handshake_trial(1'b0, offsets[i]);

      // a request in the middle of the fill is taken when the fill ends
      pulse_fw_reset(4);
      wait_cycles(1000);
      mbist_request();
      wait_ready();
      send(other_frame(16'h0800, 60), 0, "discarded after the fill");
      wait_cycles(300);
      if (phase != PHASE_BIST)
        fail("memory bist request made during the fill not taken when the fill ended");
      else begin
        pulse_fw_reset(4);
        start_up();
      end

      // a request after both resets starts a run
      fork
        pulse_fw_reset(4);
        pulse_tap_reset();
      join
      tap_reset_by_tms();
      wait_ready();
      start_up();
      mbist_request();
      wait_cycles(400);
      if (phase != PHASE_BIST)
        fail("request after both resets started no run");
      mbist_status(status);
      if (status[15:14] !== 2'b10)
        fail($sformatf("MBIST_STATUS %h during the run", status));
      pulse_fw_reset(4);
      wait_ready();
      start_up();
      setup_traffic_state();
      frame_case(udp_frame(client_flow(1, 16'd50500), notification(), plain()), 1, REASON_SCREENED, tags, reasons, "after the trials");
      check_all(tags, reasons, "after the trials");
    endtask

    // random mix

    bytes_t random_stream[DIRECTIONS];
    bytes_t random_last[DIRECTIONS];
    bit [15:0] random_session[16];
    bit [15:0] random_outstanding[16][$];

    function bytes_t random_message();
      int pick;
      int client;
      bit [15:0] session;
      bit [7:0] message_type;
      int body;
      pick = random.range(0, 99);
      client = random.range(0, 15);
      body = random.chance(70) ? 0 : random.range(1, 40);
      if (random.chance(2))
        return raw_message(SERVICE_ALLOW, METHOD_ALLOW, random.chance(50) ? 32'd5 : 32'd8, 16'(16'h0100 + client), 16'h1,
                           random.chance(50) ? 8'd1 : 8'd3, random.chance(50) ? 8'h40 : TYPE_REQUEST, 0);
      if (pick < 45) begin
        if (random_outstanding[client].size() != 0 && random.chance(50)) begin
          session = random_outstanding[client].pop_front();
          message_type = random.chance(80) ? TYPE_RESPONSE : TYPE_ERROR;
        end
        else begin
          random_session[client] = next_session(random_session[client]);
          session = random_session[client];
          message_type = random.chance(80) ? TYPE_REQUEST : TYPE_REQUEST_NO_RETURN;
          if (message_type == TYPE_REQUEST)
            random_outstanding[client].push_back(session);
        end
        return message(SERVICE_ALLOW, METHOD_ALLOW, 16'(16'h0100 + client), session, message_type, body);
      end
      if (pick < 70)
        return message(SERVICE_UNTRACKED, METHOD_UNTRACKED, 16'(16'h0100 + client), 16'(random.next()),
                       random.chance(50) ? TYPE_REQUEST : TYPE_NOTIFICATION, body);
      if (pick < 80)
        return message(SERVICE_ALLOW, METHOD_ALLOW, 16'(16'h0100 + client), 16'h1, TYPE_NOTIFICATION, body);
      if (pick < 88)
        return message(SERVICE_SPARE, METHOD_SPARE, 16'(16'h0100 + client), 16'h1, TYPE_NOTIFICATION, body);
      if (pick < 92)
        return message(SERVICE_RANGE, METHOD_RANGE, 16'(16'h00F8 + client), 16'(random.next()), TYPE_NOTIFICATION, body);
      if (pick < 96)
        return message(SERVICE_NONE, METHOD_NONE, 16'(16'h0100 + client), 16'h1, TYPE_NOTIFICATION, body);
      return message(SERVICE_DENY, METHOD_DENY, 16'(16'h0100 + client), 16'h1, TYPE_NOTIFICATION, body);
    endfunction

    // queues a frame and keeps the shadow model in step
    task random_send(bytes_t frame, int port, string label, output verdict_t verdict);
      longint no_cycles[$];
      gap(random.chance(60) ? 0 : random.range(1, 4));
      send(frame, port, label);
      verdict = shadow.process_frame(frame, port, 0, no_cycles);
    endtask

    task random_management();
      bit [63:0] commands[$];
      bit [1:0] action;
      verdict_t unused;
      reply_t reply;
      action = 2'(random.range(0, 3));
      if (random.chance(50))
        policy_commands(commands, random.range(0, 3), SERVICE_SPARE, METHOD_SPARE,
                        random.chance(25) ? 64'h0 : rule(SERVICE_SPARE, METHOD_SPARE[15:8], action, 16'h0100, 16'h010B));
      for (int i = random.range(0, 4); i > 0; i--)
        commands.push_back(command(OP_READ, random.chance(50) ? 16'(random.range(0, 9)) : 16'(16'h0100 + random.range(0, 70)), 32'h0));
      if (commands.size() == 0)
        commands.push_back(command(OP_READ, REG_ID, 32'h0));
      gap(random.chance(60) ? 0 : random.range(1, 4));
      send(management_frame(commands, 0), 8, "random management");
      foreach (commands[i])
        reply = shadow.command(commands[i]);
    endtask

    task test_random();
      random_direction_t directions[DIRECTIONS];
      random_direction_t current;
      verdict_t verdict;
      bytes_t payload;
      options_t options;
      int index;
      int pick;
      int size;
      int seed;
      bit [63:0] commands[$];
      reply_t reply;
      if ($value$plusargs("seed=%d", seed))
        random = new(32'(seed) * 32'h9E37_79B9 + 32'h1);
      start_up();
      shadow.stats_per_port = model.stats_per_port;
      load_base_rules();
      commands.delete();
      policy_commands(commands, 0, SERVICE_ALLOW, METHOD_ALLOW, rule(SERVICE_ALLOW, METHOD_ALLOW[15:8], 2'd1, 16'h0000, 16'hFFFF));
      policy_commands(commands, 1, SERVICE_UNTRACKED, METHOD_UNTRACKED, rule(SERVICE_UNTRACKED, METHOD_UNTRACKED[15:8], 2'd2, 16'h0000, 16'hFFFF));
      policy_commands(commands, 2, SERVICE_DENY, METHOD_DENY, rule(SERVICE_DENY, METHOD_DENY[15:8], 2'd0, 16'h0000, 16'hFFFF));
      policy_commands(commands, 3, SERVICE_RANGE, METHOD_RANGE, rule(SERVICE_RANGE, METHOD_RANGE[15:8], 2'd1, 16'h0100, 16'h01FF));
      foreach (commands[i])
        reply = shadow.command(commands[i]);
      for (int i = 0; i < 16; i++)
        random_session[i] = 16'h0001;
      for (int i = 0; i < DIRECTIONS; i++) begin
        directions[i].d = direction(client_flow(i / 2, 16'(51000 + i / 2)), i % 8, random.next());
        if (i % 2 == 1)
          directions[i].d.flow = reverse(directions[i - 1].d.flow);
        directions[i].open = 1'b0;
        directions[i].last_size = 0;
      end
      drain();
      stall_percent = 10;

      for (int step = 0; step < 1300; step++) begin
        pick = random.range(0, 99);
        if (pick < 40) begin
          index = random.range(0, DIRECTIONS - 1);
          current = directions[index];
          options = plain();
          if (!current.open) begin
            current.d.sequence_number = random.next();
            random_stream[index].delete();
            random_send(tcp_frame(current.d.flow, current.d.sequence_number, SYN, no_payload, plain()), current.d.port, "random syn", verdict);
            current.d.sequence_number += 1;
            current.open = verdict.reason == REASON_SCREENED;

            // a live or blocked entry stays, so the client tries again from another port
            if (verdict.reason == REASON_TCP_BLOCKED || verdict.reason == REASON_TCP_SYN_LIVE) begin
              if (current.d.flow.source_port == SERVICE_PORT)
                current.d.flow.destination_port += 16;
              else
                current.d.flow.source_port += 16;
            end
          end
          else begin
            pick = random.range(0, 99);
            if (pick < 5 && current.last_size != 0)
              random_send(tcp_frame(current.d.flow, current.last_sequence, PSH | ACK, random_last[index], plain()), current.d.port,
                          "random retransmission", verdict);
            else if (pick < 8)
              random_send(tcp_frame(current.d.flow, current.d.sequence_number - 1, ACK, random.chance(50) ? one_byte() : no_payload, plain()),
                          current.d.port, "random keepalive", verdict);
            else if (pick < 10)
              random_send(tcp_frame(current.d.flow, current.d.sequence_number + 32'd1000, PSH | ACK, notification(), plain()), current.d.port,
                          "random segment ahead", verdict);
            else if (pick < 12) begin
              random_send(tcp_frame(current.d.flow, current.d.sequence_number, RST | ACK, no_payload, plain()), current.d.port, "random rst", verdict);
              current.open = 1'b0;
            end
            else begin
              while (random_stream[index].size() < 400)
                append(random_stream[index], random_message());
              size = random.chance(20) ? random.range(1, 20) : random.range(16, 300);
              payload.delete();
              for (int i = 0; i < size; i++)
                payload.push_back(random_stream[index][i]);
              options.tcp_checksum_error = random.chance(4) ? 16'(random.range(1, 16'hFFFE)) : 16'h0;
              random_send(tcp_frame(current.d.flow, current.d.sequence_number, PSH | ACK, payload, options), current.d.port, "random segment", verdict);
              if (options.tcp_checksum_error == 16'h0) begin
                for (int i = 0; i < size; i++)
                  void'(random_stream[index].pop_front());
                current.last_sequence = current.d.sequence_number;
                current.last_size = size;
                random_last[index] = payload;
                current.d.sequence_number += size;
              end
            end
            // a blocked direction keeps a gap to its next segment, then opens again
            if (verdict.reason >= REASON_RULE_DENY && verdict.reason <= REASON_BAD_MESSAGE) begin
              gap(24);
              if (random.chance(60))
                current.open = 1'b0;
            end
            if (verdict.reason == REASON_TCP_BLOCKED || verdict.reason == REASON_TCP_UNKNOWN)
              current.open = 1'b0;
          end
          directions[index] = current;
        end
        else if (pick < 75) begin
          payload.delete();
          for (int i = random.range(0, 5); i > 0; i--)
            append(payload, random_message());
          options = plain();
          options.vlans = random.chance(10) ? random.range(1, 2) : 0;
          options.pad_to = random.chance(20) ? 60 : 0;
          random_send(udp_frame(client_flow(random.range(0, 7), 16'd51100), payload, options), random.range(0, 11), "random datagram", verdict);
        end
        else if (pick < 87) begin
          options = plain();
          case (random.range(0, 5))
            0: random_send(other_frame(16'h86DD, random.range(60, 200)), random.range(0, 9), "random ipv6", verdict);
            1: random_send(other_frame(16'h0806, 60), random.range(0, 9), "random arp", verdict);
            2: begin
              options.more_fragments = 1'b1;
              random_send(udp_frame(client_flow(1, 16'd51101), notification(), options), random.range(0, 9), "random fragment", verdict);
            end
            3: begin
              options.ip_checksum_error = 16'h0101;
              random_send(udp_frame(client_flow(1, 16'd51102), notification(), options), random.range(0, 9), "random bad checksum", verdict);
            end
            4: begin
              payload = notification();
              random_send(tcp_frame(client_flow(7, 16'd51103), random.next(), PSH | ACK, payload, options), random.range(0, 9),
                          "random unknown connection", verdict);
            end
            default: random_send(management_frame('{command(OP_WRITE, REG_TABLE_DATA_LOW, 32'h1)}, 0), random.range(0, 7),
                                 "random management from another port", verdict);
          endcase
        end
        else if (pick < 97)
          random_management();
        else begin
          commands = '{command(OP_WRITE, REG_CONTROL, 32'(random.range(0, 3)))};
          configure(commands);
          reply = shadow.command(commands[0]);
        end
        while (stimulus.size() > 64)
          @(negedge pins.clk_fw);
      end
      stall_percent = 0;
      drain();
      wait_cycles(32);
      read_counters();
      drain();
    endtask

    // run

    task run();
      void'($value$plusargs("test=%s", test_name));

      // all resets, each released on its own clock
      #1;
      pins.rst_fw_n = 1'b0;
      pins.rst_bus_n = 1'b0;
      pins.trst_n = 1'b0;
      pins.tms = 1'b1;
      fork
        begin
          repeat (8) @(posedge pins.clk_fw);
          #1;
          pins.rst_fw_n = 1'b1;
        end
        begin
          repeat (8) @(posedge pins.clk_bus);
          #1;
          pins.rst_bus_n = 1'b1;
        end
        begin
          repeat (2) @(posedge pins.tck);
          #2;
          pins.trst_n = 1'b1;
        end
      join
      tap_idle(1);

      case (test_name)
        "peak": test_peak();
        "msgrate": test_msgrate();
        "mbist": test_mbist();
        "reset_fw": test_reset_fw();
        "reset_bus": test_reset_bus();
        "reset_tap": test_reset_tap();
        "reset_all": test_reset_all();
        "tcp": test_tcp();
        "session": test_session();
        "udp": begin
          test_udp();
          test_sweep(1'b1);
          expiry_across_stamp_wrap();
        end
        "mgmt": begin
          test_mgmt();
          bypass_across_stamp_wrap();
        end
        "random": test_random();
        "sweep": test_sweep(1'b0);
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      drain();
      if (verdicts_checked == 0)
        fail("no verdict was checked");
      $display("frames %0d, verdicts %0d, egress beats %0d, discarded frames %0d, bus words %0d",
               frames_processed, verdicts_checked, beats_checked, discarded_frames, bus_words_checked);
      $display("FIGURE verdict_clocks %0d", max_verdict_clocks);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", errors);
      $finish;
    endtask

  endclass

endpackage
