module fw_backend
  import fw_pkg::*;
#(
  parameter int STATS_PER_PORT = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  beat_t        payload_beat,
  input  message_t     message,
  input  frame_end_t   frame_end,
  output block_t       block,
  output config_t      settings,

  input  logic         tables_busy,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [13:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         verdict_valid,
  output logic [15:0]  verdict_data,

  input  bist_bus_t    bist,
  input  logic [7:0]   bist_select,
  output logic [7:0]   bist_fail
);

  logic        management_write;
  logic [9:0]  management_address;
  logic [63:0] management_data;
  logic [2:0]  counter_port;
  logic [2:0]  counter_index;
  logic [31:0] counter_value;
  logic        reply_valid;
  logic [7:0]  reply_opcode;
  logic        reply_data_valid;
  logic [31:0] reply_data;

  logic        policy_read;
  logic [7:0]  policy_read_set;
  logic        policy_write;
  logic [9:0]  policy_write_address;
  logic [63:0] policy_write_data;
  logic [15:0] policy_service;
  logic [7:0]  policy_method_high;
  logic [15:0] policy_client;
  logic        policy_found;
  logic [1:0]  policy_action;
  logic        policy_in_range;

  logic        odd;
  logic        table_read;
  logic [8:0]  read_index;
  logic [7:0]  read_set;
  logic        decide;
  logic        sweep;
  logic [15:0] service;
  logic [15:0] method;
  logic [15:0] client;
  logic [15:0] session;
  logic [7:0]  decision_set;
  logic [15:0] now;
  logic [6:0]  session_timeout;
  logic [6:0]  pending_timeout;
  logic        pending_stale;
  logic        session_write;
  logic        pending_insert;
  logic        pending_clear;
  logic        order_ok;
  logic        pending_full;
  logic        pending_matched;

  logic        result_valid;
  logic        result_allowed;
  logic [4:0]  result_reason;
  logic [3:0]  verdict_port;
  logic [11:0] allowed_count;
  logic [11:0] denied_count;
  logic [11:0] table_denied_count;

  fw_mgmt #(
    .STATS_PER_PORT (STATS_PER_PORT)
  ) u_mgmt (
    .clk              (clk),
    .rst_n            (rst_n),
    .payload_beat     (payload_beat),
    .settings         (settings),
    .counter_port     (counter_port),
    .counter_index    (counter_index),
    .counter_value    (counter_value),
    .policy_write     (management_write),
    .policy_address   (management_address),
    .policy_data      (management_data),
    .reply_valid      (reply_valid),
    .reply_opcode     (reply_opcode),
    .reply_data_valid (reply_data_valid),
    .reply_data       (reply_data)
  );

  fw_lookup u_lookup (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tables_busy          (tables_busy),
    .default_action       (settings.default_action),
    .tick_cycles          (settings.tick_cycles),
    .session_limit        (settings.session_timeout),
    .pending_limit        (settings.pending_timeout),
    .message              (message),
    .management_write     (management_write),
    .management_address   (management_address),
    .management_data      (management_data),
    .policy_read          (policy_read),
    .policy_read_set      (policy_read_set),
    .policy_write         (policy_write),
    .policy_write_address (policy_write_address),
    .policy_write_data    (policy_write_data),
    .policy_service       (policy_service),
    .policy_method_high   (policy_method_high),
    .policy_client        (policy_client),
    .policy_found         (policy_found),
    .policy_action        (policy_action),
    .policy_in_range      (policy_in_range),
    .odd                  (odd),
    .table_read           (table_read),
    .read_index           (read_index),
    .read_set             (read_set),
    .decide               (decide),
    .sweep                (sweep),
    .service              (service),
    .method               (method),
    .client               (client),
    .session              (session),
    .decision_set         (decision_set),
    .now                  (now),
    .session_timeout      (session_timeout),
    .pending_timeout      (pending_timeout),
    .pending_stale        (pending_stale),
    .session_write        (session_write),
    .pending_insert       (pending_insert),
    .pending_clear        (pending_clear),
    .order_ok             (order_ok),
    .pending_full         (pending_full),
    .pending_matched      (pending_matched),
    .result_valid         (result_valid),
    .result_allowed       (result_allowed),
    .result_reason        (result_reason)
  );

  fw_policy u_policy (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (policy_read),
    .read_set      (policy_read_set),
    .write         (policy_write),
    .write_address (policy_write_address),
    .write_data    (policy_write_data),
    .service       (policy_service),
    .method_high   (policy_method_high),
    .client        (policy_client),
    .found         (policy_found),
    .action        (policy_action),
    .in_range      (policy_in_range),
    .bist          (bist),
    .bist_select   (bist_select[3:0]),
    .bist_fail     (bist_fail[3:0])
  );

  fw_session u_session (
    .clk         (clk),
    .rst_n       (rst_n),
    .odd         (odd),
    .read        (table_read),
    .read_index  (read_index),
    .decide      (decide),
    .sweep       (sweep),
    .client      (client),
    .session     (session),
    .now         (now),
    .timeout     (session_timeout),
    .write       (session_write),
    .order_ok    (order_ok),
    .bist        (bist),
    .bist_select (bist_select[5:4]),
    .bist_fail   (bist_fail[5:4])
  );

  fw_pending u_pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .odd         (odd),
    .read        (table_read),
    .read_set    (read_set),
    .decide      (decide),
    .sweep       (sweep),
    .service     (service),
    .method      (method),
    .client_high (client[15:8]),
    .session     (session),
    .set         (decision_set),
    .now         (now[7:0]),
    .timeout     (pending_timeout),
    .stale       (pending_stale),
    .insert      (pending_insert),
    .clear       (pending_clear),
    .full        (pending_full),
    .matched     (pending_matched),
    .bist        (bist),
    .bist_select (bist_select[7:6]),
    .bist_fail   (bist_fail[7:6])
  );

  fw_verdict u_verdict (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_end          (frame_end),
    .result_valid       (result_valid),
    .result_allowed     (result_allowed),
    .result_reason      (result_reason),
    .verdict_valid      (verdict_valid),
    .verdict_data       (verdict_data),
    .block              (block),
    .verdict_port       (verdict_port),
    .allowed_count      (allowed_count),
    .denied_count       (denied_count),
    .table_denied_count (table_denied_count)
  );

  fw_stats #(
    .STATS_PER_PORT (STATS_PER_PORT)
  ) u_stats (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .verdict_valid      (verdict_valid),
    .verdict_port       (verdict_port),
    .verdict_drop       (verdict_data[5]),
    .verdict_early      (verdict_data[5] & verdict_data[4]),
    .allowed_count      (allowed_count),
    .denied_count       (denied_count),
    .table_denied_count (table_denied_count),
    .read_port          (counter_port),
    .read_counter       (counter_index),
    .read_value         (counter_value)
  );

  fw_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (payload_beat.valid),
    .beat_data        (payload_beat.data),
    .beat_keep        (payload_beat.keep),
    .beat_last        (payload_beat.last),
    .beat_user        (payload_beat.user),
    .reply_valid      (reply_valid),
    .reply_opcode     (reply_opcode),
    .reply_data_valid (reply_data_valid),
    .reply_data       (reply_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid)
  );

endmodule
