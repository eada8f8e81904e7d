module fw_frontend
  import fw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [13:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         tables_ready,
  input  logic         hold,
  output logic         held,
  input  logic         clear_tables,
  input  config_t      settings,

  output beat_t        payload_beat,
  output message_t     message,
  output frame_end_t   frame_end,
  input  block_t       block,

  input  bist_bus_t    bist,
  input  logic [3:0]   bist_select,
  output logic [3:0]   bist_fail
);

  beat_t        in_beat;
  logic [13:0]  beat_index;
  beat_t        staged_beat;

  logic         key_valid;
  logic [55:0]  key_signature;
  logic         descriptor_valid;
  logic         descriptor_tcp;
  logic         descriptor_clean;
  logic         descriptor_syn;
  logic         descriptor_fin;
  logic         descriptor_rst;
  logic [31:0]  descriptor_sequence;
  logic [15:0]  descriptor_length;
  logic [16:0]  payload_offset;
  logic [16:0]  payload_end;
  logic         summary_valid;
  logic         summary_drop;
  logic [4:0]   summary_reason;
  logic         summary_tcp;
  logic         summary_checksum_bad;

  logic         outcome_parse;
  logic         outcome_drop;
  logic [4:0]   outcome_reason;
  logic         outcome_markable;
  logic         outcome_blocked;
  logic         outcome_write;
  logic [7:0]   outcome_index;
  logic [32:0]  start_remaining;
  logic [3:0]   start_count;
  logic [119:0] start_held;

  logic         end_commit;
  logic [31:0]  context_remaining;
  logic [3:0]   context_count;
  logic [119:0] context_held;

  fw_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .tables_ready  (tables_ready),
    .hold          (hold),
    .held          (held),
    .in_beat       (in_beat),
    .beat_index    (beat_index),
    .staged_beat   (staged_beat),
    .payload_beat  (payload_beat)
  );

  fw_header u_header (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_beat              (in_beat),
    .beat_index           (beat_index),
    .settings             (settings),
    .key_valid            (key_valid),
    .key_signature        (key_signature),
    .descriptor_valid     (descriptor_valid),
    .descriptor_tcp       (descriptor_tcp),
    .descriptor_clean     (descriptor_clean),
    .descriptor_syn       (descriptor_syn),
    .descriptor_fin       (descriptor_fin),
    .descriptor_rst       (descriptor_rst),
    .descriptor_sequence  (descriptor_sequence),
    .descriptor_length    (descriptor_length),
    .payload_offset       (payload_offset),
    .payload_end          (payload_end),
    .summary_valid        (summary_valid),
    .summary_drop         (summary_drop),
    .summary_reason       (summary_reason),
    .summary_tcp          (summary_tcp),
    .summary_checksum_bad (summary_checksum_bad)
  );

  fw_flow_ctx u_flow_ctx (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_tables      (clear_tables),
    .settings          (settings),
    .key_valid         (key_valid),
    .key_signature     (key_signature),
    .segment_valid     (descriptor_valid),
    .segment_syn       (descriptor_syn),
    .segment_fin       (descriptor_fin),
    .segment_rst       (descriptor_rst),
    .segment_sequence  (descriptor_sequence),
    .segment_length    (descriptor_length),
    .block             (block),
    .end_commit        (end_commit),
    .context_remaining (context_remaining),
    .context_count     (context_count),
    .context_held      (context_held),
    .outcome_parse     (outcome_parse),
    .outcome_drop      (outcome_drop),
    .outcome_reason    (outcome_reason),
    .outcome_markable  (outcome_markable),
    .outcome_blocked   (outcome_blocked),
    .outcome_write     (outcome_write),
    .outcome_index     (outcome_index),
    .start_remaining   (start_remaining),
    .start_count       (start_count),
    .start_held        (start_held),
    .bist              (bist),
    .bist_select       (bist_select),
    .bist_fail         (bist_fail)
  );

  fw_parser u_parser (
    .clk                  (clk),
    .rst_n                (rst_n),
    .staged_beat          (staged_beat),
    .payload_beat         (payload_beat),
    .descriptor_valid     (descriptor_valid),
    .descriptor_tcp       (descriptor_tcp),
    .descriptor_clean     (descriptor_clean),
    .payload_offset       (payload_offset),
    .payload_end          (payload_end),
    .summary_valid        (summary_valid),
    .summary_drop         (summary_drop),
    .summary_reason       (summary_reason),
    .summary_tcp          (summary_tcp),
    .summary_checksum_bad (summary_checksum_bad),
    .outcome_parse        (outcome_parse),
    .outcome_drop         (outcome_drop),
    .outcome_reason       (outcome_reason),
    .outcome_markable     (outcome_markable),
    .outcome_blocked      (outcome_blocked),
    .outcome_write        (outcome_write),
    .outcome_index        (outcome_index),
    .start_remaining      (start_remaining),
    .start_count          (start_count),
    .start_held           (start_held),
    .message              (message),
    .frame_end            (frame_end),
    .end_commit           (end_commit),
    .context_remaining    (context_remaining),
    .context_count        (context_count),
    .context_held         (context_held)
  );

endmodule
