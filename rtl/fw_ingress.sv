module fw_ingress
  import fw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [13:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         tables_ready,
  input  logic         hold,
  output logic         held,

  output beat_t        in_beat,
  output logic [13:0]  beat_index,
  output beat_t        staged_beat,
  output beat_t        payload_beat
);

  logic        in_frame;
  logic        discarding;
  logic        stop;
  logic        accept;
  logic [13:0] next_index;
  beat_t       delay [6];

  // stop at a frame boundary while hold is asserted
  // A frame that is being discarded holds no state inside the block, and its rest is discarded
  // again after the run, so the fence closes during a discard as well.
  assign stop = hold & (held | ~in_frame);
  assign s_axis_tready = tables_ready & ~stop;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= stop;
    end
  end

  // frame position and discard after tables_ready rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discarding <= 1'b1;
      next_index <= '0;
    end else if (!tables_ready) begin
      in_frame <= 1'b0;
      discarding <= 1'b1;
      next_index <= '0;
    end else if (accept) begin
      in_frame <= ~s_axis_tlast;
      if (s_axis_tlast) begin
        discarding <= 1'b0;
        next_index <= '0;
      end else if (next_index != '1) begin
        next_index <= next_index + 14'd1;
      end
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_beat <= '0;
      beat_index <= '0;
    end else begin
      in_beat.valid <= accept & ~discarding;
      in_beat.first <= ~in_frame;
      in_beat.last <= s_axis_tlast;
      in_beat.data <= s_axis_tdata;
      in_beat.keep <= s_axis_tkeep;
      in_beat.user <= s_axis_tuser;
      beat_index <= next_index;
    end
  end

  // payload delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        delay[i] <= '0;
      end
    end else begin
      delay[0] <= in_beat;
      for (int i = 1; i < 6; i++) begin
        delay[i] <= delay[i-1];
      end
    end
  end

  assign staged_beat = delay[4];
  assign payload_beat = delay[5];

endmodule
