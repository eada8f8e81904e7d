module fw_mbist
  import fw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  request,
  output logic                  acknowledge,
  output logic                  busy,
  output logic                  done,
  output logic [SRAM_COUNT-1:0] fail,

  output logic                  tables_ready,
  output logic                  hold,
  input  logic                  held,
  output logic                  clear_tables,
  output logic                  tables_busy,

  output bist_bus_t             bist,
  output logic [SRAM_COUNT-1:0] bist_select,
  input  logic [SRAM_COUNT-1:0] bist_fail
);

  // SETUP and ENTER keep every memory enable low for a cycle before and after the BIST enable
  // rises, EXIT and SETTLE before and after it falls, as the SRAM datasheet requires.
  typedef enum logic [3:0] {
    IDLE,
    FENCE,
    DRAIN,
    SETUP,
    ENTER,
    MARCH,
    FILL,
    EXIT,
    SETTLE
  } state_t;

  localparam int DRAIN_CYCLES = 64;

  state_t      state;
  state_t      next_state;
  logic        request_sync;
  logic        request_seen;
  logic        take;
  logic        startup;
  logic        track;

  logic [3:0]  sram;
  logic [7:0]  count;
  logic [2:0]  element;
  logic        background;
  logic        second;

  logic        two_operations;
  logic        operation_write;
  logic        operation_value;
  logic        descending;
  logic        step_done;
  logic        count_last;
  logic        element_last;
  logic        sram_last;
  logic        drain_last;
  logic        count_step;
  logic        element_step;
  logic        background_step;
  logic        sram_step;

  logic                  enable_next;
  logic [SRAM_COUNT-1:0] select_next;
  logic                  write_next;
  logic                  read_next;
  logic [7:0]            address_next;
  logic                  pattern_value;
  logic                  checkerboard;
  logic                  bist_enable;
  logic                  bist_write;
  logic                  bist_read;
  logic [7:0]            bist_address;
  logic [1:0]            bist_data;
  logic                  bist_clear;
  logic [1:0]            read_pattern;

  // start request
  // A request level that is already high when the reset ends is old, and a request during a
  // run is ignored. Both are only acknowledged. A new request during the fill after a reset
  // waits unacknowledged and is taken in IDLE.
  fw_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign startup = !busy && (state == SETUP || state == ENTER);
  assign track = busy || state == IDLE;
  assign take = request_sync && !request_seen && state == IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= startup || (request_sync && (request_seen || track));
    end
  end

  assign acknowledge = request_seen;

  // march element decode
  // Elements 0 to 5 are w0, (r0,w1) up, (r1,w0) up, (r0,w1) down, (r1,w0) down and r0.
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign operation_write = element == 3'd0 || (two_operations && second);
  assign operation_value = two_operations && (second ^ !element[0]);
  assign descending = element == 3'd3 || element == 3'd4;
  assign step_done = !two_operations || second;

  assign count_last = &count;
  assign element_last = element == 3'd5;
  assign sram_last = sram == 4'(SRAM_COUNT - 1);
  assign drain_last = count == 8'(DRAIN_CYCLES - 1);

  // sequence
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (take) begin
          next_state = FENCE;
        end
      end
      FENCE: begin
        if (held) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_last) begin
          next_state = SETUP;
        end
      end
      SETUP: next_state = ENTER;
      ENTER: begin
        if (busy) begin
          next_state = MARCH;
        end else begin
          next_state = FILL;
        end
      end
      MARCH: begin
        if (sram_step && sram_last) begin
          next_state = FILL;
        end
      end
      FILL: begin
        if (sram_step && sram_last) begin
          next_state = EXIT;
        end
      end
      EXIT: next_state = SETTLE;
      // settle, and the unused codes
      default: next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETUP;
    end else begin
      state <= next_state;
    end
  end

  // counters
  // Every phase leaves its counters at zero, so a phase starts from zero without a clear.
  assign count_step = state == DRAIN || state == FILL || (state == MARCH && step_done);
  assign element_step = state == MARCH && step_done && count_last;
  assign background_step = element_step && element_last;
  assign sram_step = (state == FILL && count_last) || (background_step && background);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (state == DRAIN && drain_last) begin
      count <= '0;
    end else if (count_step) begin
      count <= count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      element <= '0;
      background <= 1'b0;
      sram <= '0;
    end else begin
      if (state == MARCH) begin
        second <= two_operations && !second;
      end
      if (element_step) begin
        element <= element_last ? 3'd0 : element + 3'd1;
      end
      if (background_step) begin
        background <= !background;
      end
      if (sram_step) begin
        sram <= sram_last ? 4'd0 : sram + 4'd1;
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (state == SETTLE) begin
        busy <= 1'b0;
        done <= busy;
      end
    end
  end

  // The fail flags change only as done rises, a whole run after it fell, and no reset clears
  // them. The TAP's copy of done falls two tck edges after done, so it never sees them change.
  always_ff @(posedge clk) begin
    if (state == SETTLE && busy) begin
      fail <= bist_fail;
    end
  end

  // bist port command
  always_comb begin
    enable_next = state == ENTER || state == MARCH || state == FILL || state == EXIT;
    for (int index = 0; index < SRAM_COUNT; index++) begin
      select_next[index] = (state == MARCH || state == FILL) && sram == 4'(index);
    end
    write_next = state == FILL || (state == MARCH && operation_write);
    read_next = state == MARCH && !operation_write;
    address_next = count ^ {8{state == MARCH && descending}};
    pattern_value = state == MARCH && operation_value;
    checkerboard = state == MARCH && background;
  end

  // The data and expected words are a pair of bits, even and odd, repeated across the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_select <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data <= '0;
      bist_clear <= 1'b0;
    end else begin
      bist_enable <= enable_next;
      bist_select <= select_next;
      bist_write <= write_next;
      bist_read <= read_next;
      bist_address <= address_next;
      bist_data[0] <= pattern_value ^ (checkerboard && !address_next[0]);
      bist_data[1] <= pattern_value ^ (checkerboard && address_next[0]);
      bist_clear <= state == SETUP;
    end
  end

  // expected pair, a cycle behind the read
  // Each fw_sram registers it beside its macro, so no compare path crosses the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pattern <= '0;
    end else begin
      read_pattern <= bist_data;
    end
  end

  always_comb begin
    bist.enable = bist_enable;
    bist.write = bist_write;
    bist.read = bist_read;
    bist.address = bist_address;
    bist.data = {32{bist_data}};
    bist.expected = read_pattern;
    bist.clear = bist_clear;
  end

  // fence and fill signals to the pipelines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
      tables_busy <= 1'b1;
      hold <= 1'b0;
      clear_tables <= 1'b0;
    end else begin
      tables_ready <= state == IDLE || state == FENCE;
      tables_busy <= state != IDLE;
      hold <= busy;
      clear_tables <= state == FILL && count == '0 && sram == '0;
    end
  end

endmodule
