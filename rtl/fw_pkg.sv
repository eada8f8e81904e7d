package fw_pkg;

  // sram numbering, also the bit order of the bist status
  localparam int SRAM_COUNT = 12;
  localparam int SRAM_FLOW = 0;
  localparam int SRAM_POLICY = 4;
  localparam int SRAM_SESSION = 8;
  localparam int SRAM_PENDING = 10;

  // verdict reasons, frame kept
  localparam logic [4:0] REASON_NOT_SCREENED = 5'd0;
  localparam logic [4:0] REASON_SCREENED = 5'd1;
  localparam logic [4:0] REASON_NO_NEW_BYTES = 5'd2;
  localparam logic [4:0] REASON_MANAGEMENT = 5'd3;

  // verdict reasons, message denied
  localparam logic [4:0] REASON_RULE_DENY = 5'd8;
  localparam logic [4:0] REASON_NO_RULE = 5'd9;
  localparam logic [4:0] REASON_CLIENT_RANGE = 5'd10;
  localparam logic [4:0] REASON_SESSION_ORDER = 5'd11;
  localparam logic [4:0] REASON_PENDING_FULL = 5'd12;
  localparam logic [4:0] REASON_UNMATCHED_RESPONSE = 5'd13;
  localparam logic [4:0] REASON_BAD_MESSAGE = 5'd14;

  // verdict reasons, frame dropped before lookup
  localparam logic [4:0] REASON_TCP_AHEAD = 5'd16;
  localparam logic [4:0] REASON_TCP_BLOCKED = 5'd17;
  localparam logic [4:0] REASON_TCP_UNKNOWN = 5'd18;
  localparam logic [4:0] REASON_TCP_TABLE_FULL = 5'd19;
  localparam logic [4:0] REASON_IP_FRAGMENT = 5'd20;
  localparam logic [4:0] REASON_CHECKSUM = 5'd21;
  localparam logic [4:0] REASON_MANAGEMENT_PORT = 5'd22;
  localparam logic [4:0] REASON_BAD_HEADER = 5'd23;
  localparam logic [4:0] REASON_TCP_SYN_LIVE = 5'd24;

  // some/ip message types
  localparam logic [7:0] TYPE_REQUEST = 8'h00;
  localparam logic [7:0] TYPE_REQUEST_NO_RETURN = 8'h01;
  localparam logic [7:0] TYPE_NOTIFICATION = 8'h02;
  localparam logic [7:0] TYPE_RESPONSE = 8'h80;
  localparam logic [7:0] TYPE_ERROR = 8'h81;

  // policy actions
  localparam logic [1:0] ACTION_DENY = 2'd0;
  localparam logic [1:0] ACTION_ALLOW = 2'd1;
  localparam logic [1:0] ACTION_ALLOW_UNTRACKED = 2'd2;

  // stream beat, at the ingress register and after the payload delay
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [63:0] data;
    logic [7:0]  keep;
    logic [13:0] user;
  } beat_t;

  // message record from the parser
  typedef struct packed {
    logic        valid;
    logic        bad;
    logic [15:0] service;
    logic [15:0] method;
    logic [15:0] client;
    logic [15:0] session;
    logic [7:0]  message_type;
  } message_t;

  // end of a frame, after its last message record
  typedef struct packed {
    logic        valid;
    logic [9:0]  tag;
    logic [3:0]  port;
    logic        drop;
    logic [4:0]  reason;
    logic        tracked;
    logic [7:0]  flow_index;
  } frame_end_t;

  // blocked-bit request from the verdict stage
  typedef struct packed {
    logic       valid;
    logic [7:0] flow_index;
  } block_t;

  // configuration registers used outside the management unit
  typedef struct packed {
    logic [1:0]  default_action;
    logic [15:0] port_low;
    logic [15:0] port_high;
    logic [23:0] tick_cycles;
    logic [6:0]  pending_timeout;
    logic [6:0]  session_timeout;
    logic [6:0]  flow_timeout;
  } config_t;

  // shared bist port bus, one memory enable per sram beside it
  typedef struct packed {
    logic        enable;
    logic        write;
    logic        read;
    logic [7:0]  address;
    logic [63:0] data;
    logic [1:0]  expected;
    logic        clear;
  } bist_bus_t;

endpackage
