module fw_sram
  import fw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  bist_bus_t   bist,
  input  logic        bist_select,
  output logic        bist_fail
);

  logic [63:0] sram_out;
  logic        read_done;
  logic        bist_read_done;
  logic        bist_check;
  logic [1:0]  bist_expected;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_out),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.enable),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist.write),
    .A_BIST_REN  (bist.read),
    .A_BIST_ADDR (bist.address),
    .A_BIST_DIN  (bist.data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data register at A_DOUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      bist_read_done <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      read_done <= bist.enable ? (bist_select & bist.read & ~bist.write) : (enable & ~write);
      bist_read_done <= bist.enable & bist_select & bist.read & ~bist.write;
      bist_check <= bist_read_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_done) begin
      read_data <= sram_out;
    end
  end

  // A_MEN and A_BIST_MEN low for a cycle on each side of every A_BIST_EN change
  logic bist_enable_before;
  logic memory_enable_before;

  always_ff @(posedge clk) begin
    bist_enable_before <= bist.enable;
    memory_enable_before <= enable | bist_select;
    if (rst_n) begin
      assert (bist.enable == bist_enable_before || !(memory_enable_before || enable || bist_select));
    end
  end

  // expected pair, taken beside the macro with this sram's own read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_expected <= '0;
    end else if (bist_read_done) begin
      bist_expected <= bist.expected;
    end
  end

  // sticky compare for the bist controller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && read_data != {32{bist_expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
