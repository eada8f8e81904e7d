module fw_stats
  import fw_pkg::*;
#(
  parameter int STATS_PER_PORT = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        verdict_valid,
  input  logic [3:0]  verdict_port,
  input  logic        verdict_drop,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        verdict_early,
  input  logic [11:0] allowed_count,
  input  logic [11:0] denied_count,
  input  logic [11:0] table_denied_count,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [2:0]  read_port,
  input  logic [2:0]  read_counter,
  output logic [31:0] read_value
);

  logic [31:0] counter [8][STATS_PER_PORT];
  logic [7:0]  event_port;
  logic [7:0]  verdict_ports;
  logic        same_port;

  // verdict port, one cycle after the verdict
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      verdict_ports[port] = verdict_valid & verdict_port == port[3:0];
    end
    same_port = |(verdict_ports & event_port);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_port <= '0;
    end else begin
      event_port <= verdict_ports;
    end
  end

  for (genvar kind = 0; kind < STATS_PER_PORT; kind++) begin : g_kind
    logic [11:0] increment;
    logic [11:0] amount;
    logic [31:0] selected_next;
    logic [31:0] selected;
    logic [31:0] total;
    logic [16:0] low_total;
    logic [15:0] high_next;

    if (kind == 0) begin : g_kept
      always_comb increment = {11'd0, ~verdict_drop};
    end else if (kind == 1) begin : g_dropped
      always_comb increment = {11'd0, verdict_drop};
    end else if (kind == 2) begin : g_allowed
      always_comb increment = allowed_count;
    end else if (kind == 3) begin : g_denied
      always_comb increment = denied_count;
    end else if (kind == 4) begin : g_early
      always_comb increment = {11'd0, verdict_early};
    end else begin : g_table
      always_comb increment = table_denied_count;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        amount <= '0;
      end else begin
        amount <= increment;
      end
    end

    // One adder serves the eight ports. Its operand is read a cycle ahead, from the verdict's
    // port, and a count written in that cycle is taken from the adder instead. The upper half's
    // increment is formed beside the lower half's sum and chosen by its carry, which halves the
    // carry chain.
    assign low_total = {1'b0, selected[15:0]} + {5'd0, amount};
    assign high_next = selected[31:16] + 16'd1;
    assign total = {low_total[16] ? high_next : selected[31:16], low_total[15:0]};

    always_comb begin
      selected_next = '0;
      for (int port = 0; port < 8; port++) begin
        selected_next = selected_next | (verdict_ports[port] ? counter[port][kind] : 32'd0);
      end
      if (same_port && amount != 12'd0) begin
        selected_next = total;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        selected <= '0;
      end else begin
        selected <= selected_next;
      end
    end

    for (genvar port = 0; port < 8; port++) begin : g_port
      logic        enable;
      logic        gated_clk;
      logic [31:0] count;

      always_comb begin
        enable = event_port[port] & amount != 12'd0;
      end

      fw_icg u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= total;
        end
      end

      always_comb begin
        counter[port][kind] = count;
      end
    end
  end

  // management read
  always_comb begin
    read_value = '0;
    for (int kind = 0; kind < STATS_PER_PORT; kind++) begin
      if (read_counter == kind[2:0]) begin
        read_value = counter[read_port][kind];
      end
    end
  end

endmodule
