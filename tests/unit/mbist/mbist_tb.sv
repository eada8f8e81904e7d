`timescale 1ns / 1ps

module mbist_tb;
  import fw_pkg::*;

  localparam int WORDS = 256;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  tck = 1'b0;
  logic                  trst_n = 1'b0;
  logic                  tms = 1'b1;
  logic                  tdi = 1'b0;
  logic                  tdo;
  logic                  tdo_en;
  logic                  held = 1'b0;
  logic                  hold;
  logic                  tables_ready;
  logic                  tables_busy;
  logic                  clear_tables;
  bist_bus_t             bist;
  logic [SRAM_COUNT-1:0] bist_select;
  logic [SRAM_COUNT-1:0] bist_fail;
  logic                  request;
  logic                  acknowledge;
  logic                  busy;
  logic                  done;
  logic [SRAM_COUNT-1:0] fail;

  int errors = 0;
  longint release_cycle = 0;
  longint cycle = 0;
  int clear_pulses = 0;
  int reads [SRAM_COUNT];
  int writes [SRAM_COUNT];

  always #3.75 clk = !clk;
  always #20 tck = !tck;

  fw_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .acknowledge  (acknowledge),
    .busy         (busy),
    .done         (done),
    .fail         (fail),
    .tables_ready (tables_ready),
    .hold         (hold),
    .held         (held),
    .clear_tables (clear_tables),
    .tables_busy  (tables_busy),
    .bist         (bist),
    .bist_select  (bist_select),
    .bist_fail    (bist_fail)
  );

  fw_tap u_tap (
    .tck              (tck),
    .rst_n            (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .bist_request     (request),
    .bist_acknowledge (acknowledge),
    .bist_busy        (busy),
    .bist_done        (done),
    .bist_fail        (fail)
  );

  for (genvar index = 0; index < SRAM_COUNT; index++) begin : g_sram
    logic [63:0] read_data;

    fw_sram u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (1'b0),
      .write       (1'b0),
      .address     (8'd0),
      .write_data  (64'd0),
      .write_mask  (64'd0),
      .read_data   (read_data),
      .bist        (bist),
      .bist_select (bist_select[index]),
      .bist_fail   (bist_fail[index])
    );
  end

  // watchdog
  initial begin
    #20_000_000;
    $display("FAIL watchdog: the run did not finish");
    $finish;
  end

  // front end stand-in
  always_ff @(posedge clk) begin
    held <= hold;
  end

  // port rules
  logic       last_enable = 1'b0;
  logic       last_ready = 1'b0;
  logic [11:0] last_select = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && tables_ready != last_ready) begin
      $display("cycle %0d: tables_ready %b, %0d rising edges after the release", cycle, tables_ready, cycle - release_cycle);
    end
    if (rst_n) begin
      if (bist.enable != last_enable && (bist_select != 0 || last_select != 0)) begin
        $display("ERROR cycle %0d: bist enable changes with a memory enable high", cycle);
        errors++;
      end
      if ($countones(bist_select) > 1) begin
        $display("ERROR cycle %0d: more than one sram selected", cycle);
        errors++;
      end
      if (bist_select != 0 && !bist.enable) begin
        $display("ERROR cycle %0d: sram selected with bist disabled", cycle);
        errors++;
      end
      if (clear_tables) begin
        clear_pulses++;
      end
      for (int index = 0; index < SRAM_COUNT; index++) begin
        if (bist_select[index] && bist.write) begin
          writes[index]++;
        end
        if (bist_select[index] && bist.read) begin
          reads[index]++;
        end
      end
    end
    last_enable <= bist.enable;
    last_ready <= tables_ready;
    last_select <= bist_select;
  end

  // fail flags unchanged while the tap's copy of done is high
  logic                  done_copy_before = 1'b0;
  logic [SRAM_COUNT-1:0] fail_before = '0;

  always @(posedge tck) begin
    if (u_tap.u_done_sync.q && done_copy_before && fail !== fail_before) begin
      $display("ERROR at %0t: fail flags %h changed to %h while the tap's copy of done was high", $time, fail_before, fail);
      errors++;
    end
    done_copy_before = u_tap.u_done_sync.q;
    fail_before = fail;
  end

  // stuck-at-1 cell, set again after every write while armed
  localparam int STUCK_SRAM = 5;
  localparam logic [15:0] STUCK_STATUS = 16'h4000 | 16'(1 << STUCK_SRAM);
  logic stuck = 1'b0;

  always @(negedge clk) begin
    if (stuck) begin
      g_sram[STUCK_SRAM].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h5A][37] = 1'b1;
    end
  end

  // test access port
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (tdo_en !== (u_tap.state == 4'hA || u_tap.state == 4'h2)) begin
      $display("ERROR: tdo_en %b in state %h", tdo_en, u_tap.state);
      errors++;
    end
  endtask

  task automatic tap_move(input logic [7:0] path, input int length);
    logic unused;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(path[bit_index], 1'b0, unused);
    end
  endtask

  // from run-test/idle to run-test/idle
  task automatic tap_ir(input logic [3:0] value, output logic [3:0] captured);
    tap_move(8'b0011, 4);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, value[bit_index], captured[bit_index]);
    end
    tap_move(8'b01, 2);
  endtask

  task automatic tap_dr(input logic [31:0] value, input int length, output logic [31:0] captured);
    captured = '0;
    tap_move(8'b001, 3);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    tap_move(8'b01, 2);
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_move(8'b0, 1);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    tap_ir(4'h9, captured_ir);
    tap_dr(32'h0, 16, captured);
    status = captured[15:0];
  endtask

  task automatic start_bist();
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    tap_ir(4'h8, captured_ir);
    tap_dr(32'h1, 1, captured);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  task automatic wait_ready();
    while (!tables_ready) begin
      @(posedge clk);
    end
  endtask

  task automatic check_zero();
    `define CHECK_ZERO(n) \
      for (int word = 0; word < WORDS; word++) begin \
        if (g_sram[n].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] != 64'd0) begin \
          $display("ERROR: sram %0d word %0d not zero", n, word); \
          errors++; \
          break; \
        end \
      end
    `CHECK_ZERO(0)
    `CHECK_ZERO(1)
    `CHECK_ZERO(2)
    `CHECK_ZERO(3)
    `CHECK_ZERO(4)
    `CHECK_ZERO(5)
    `CHECK_ZERO(6)
    `CHECK_ZERO(7)
    `CHECK_ZERO(8)
    `CHECK_ZERO(9)
    `CHECK_ZERO(10)
    `CHECK_ZERO(11)
  endtask

  task automatic clear_counts();
    for (int index = 0; index < SRAM_COUNT; index++) begin
      reads[index] = 0;
      writes[index] = 0;
    end
    clear_pulses = 0;
  endtask

  task automatic reset_fw(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  logic [3:0]  captured_ir;
  logic [31:0] captured;
  logic [15:0] status;
  longint      take_cycle;
  real         lead;
  int          shown_done;

  initial begin
    // reset and fill
    clear_counts();
    reset_fw(4);
    tap_reset();
    wait_ready();
    $display("fill after reset: tables_ready high in cycle %0d after the release", cycle - release_cycle);
    check(clear_pulses == 1, "one clear_tables pulse per fill");
    for (int index = 0; index < SRAM_COUNT; index++) begin
      check(writes[index] == WORDS && reads[index] == 0, "each sram written once per word by the fill");
    end
    check_zero();
    check(!tables_busy && !hold, "tables_busy and hold low after the fill");

    // instruction capture and idcode
    tap_reset();
    tap_dr(32'h0, 32, captured);
    check(captured == 32'h1000_0001, "idcode selected after reset");
    tap_ir(4'h1, captured_ir);
    check(captured_ir == 4'b0001, "instruction register captures 0001");
    tap_ir(4'h5, captured_ir);
    tap_dr(32'h3, 2, captured);
    check(captured[1:0] == 2'b10, "undefined code selects bypass");
    read_status(status);
    check(status == 16'h0000, "status idle after reset");

    // pause in the middle of a scan, and reset through tms
    tap_move(8'b11111, 5);
    tap_move(8'b0, 1);
    tap_move(8'b001, 3);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      tap_step(bit_index == 15, 1'b0, captured[bit_index]);
    end
    tap_move(8'b0100, 4);
    for (int bit_index = 16; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, captured[bit_index]);
    end
    tap_move(8'b01, 2);
    check(captured == 32'h1000_0001, "idcode through pause-dr after a reset by tms");

    // memory bist run
    clear_counts();
    start_bist();
    while (!busy) begin
      @(posedge clk);
    end
    take_cycle = cycle;
    read_status(status);
    check(status[15:14] == 2'b10, "busy during the run");
    while (tables_ready) begin
      @(posedge clk);
    end
    wait_ready();
    $display("bist run: tables_ready high in cycle %0d after the request was taken", cycle - take_cycle);
    repeat (100) @(posedge tck);
    read_status(status);
    $display("status %h", status);
    check(status[15:14] == 2'b01, "done after the run");
    check(status[11:0] == 12'h000, "no fail bit");
    for (int index = 0; index < SRAM_COUNT; index++) begin
      check(writes[index] == 11 * WORDS && reads[index] == 10 * WORDS, "march and fill accesses per sram");
    end
    check(clear_pulses == 1, "one clear_tables pulse per run");
    check_zero();

    // request during a run is ignored
    start_bist();
    repeat (2000) @(posedge clk);
    start_bist();
    while (!done) begin
      @(posedge clk);
    end
    repeat (200) @(posedge tck);
    check(!busy && done, "request made during a run is ignored");

    // reset aborts a run
    start_bist();
    repeat (2000) @(posedge clk);
    check(busy, "run in progress");
    reset_fw(4);
    repeat (100) @(posedge tck);
    read_status(status);
    check(status == 16'h0000, "status cleared by the reset");
    wait_ready();
    repeat (200) @(posedge tck);
    check(!busy && !done, "no run after the reset");

    // request during the fill after a reset waits for the fill
    reset_fw(4);
    start_bist();
    check(!tables_ready, "request made during the fill");
    wait_ready();
    repeat (100) @(posedge clk);
    check(busy, "request from the fill taken after it");
    tap_reset();
    while (!done) begin
      @(posedge clk);
    end

    // request in flight at a reset is dropped
    start_bist();
    reset_fw(4);
    wait_ready();
    repeat (200) @(posedge tck);
    check(!busy && !done, "request cut by a reset starts no run");
    check(!request, "request cleared after a reset");

    // request pending at trst_n is dropped
    reset_fw(4);
    start_bist();
    tap_reset();
    wait_ready();
    repeat (200) @(posedge tck);
    check(!busy, "request cut by trst_n starts no run");

    // A failed run, then rst_fw_n 2 to 112 ns ahead of an MBIST_STATUS capture, which is then the
    // first, second or third tck edge after it. A capture that shows done must show the fail bit.
    shown_done = 0;
    for (int trial = 0; trial < 12; trial++) begin
      wait_ready();
      stuck = 1'b1;
      start_bist();
      while (!done) begin
        @(posedge clk);
      end
      stuck = 1'b0;
      read_status(status);
      check(status == STUCK_STATUS, $sformatf("status %h after a run with a stuck cell, expected %h", status, STUCK_STATUS));

      // the capture edge is the third tck rising edge from here
      lead = 2.0 + 10.0 * trial;
      fork
        begin
          #(120.0 - lead);
          rst_n = 1'b0;
          repeat (5) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          release_cycle = cycle;
        end
      join_none
      tap_dr(32'h0, 16, captured);
      $display("rst_fw_n %0.0f ns before the capture: MBIST_STATUS %h", lead, captured[15:0]);
      check(captured[15:0] == 16'h0000 || captured[15:0] == STUCK_STATUS,
            $sformatf("MBIST_STATUS %h with rst_fw_n %0.0f ns before the capture, expected 0000 or %h", captured[15:0], lead,
                      STUCK_STATUS));
      if (captured[14]) begin
        shown_done++;
      end
      wait fork;
    end
    check(shown_done > 0 && shown_done < 12, "captures on both sides of the end of done");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
