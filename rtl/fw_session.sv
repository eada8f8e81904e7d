module fw_session
  import fw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        odd,

  input  logic        read,
  input  logic [8:0]  read_index,

  input  logic        decide,
  input  logic        sweep,
  input  logic [15:0] client,
  input  logic [15:0] session,
  input  logic [15:0] now,
  input  logic [6:0]  timeout,
  input  logic        write,
  output logic        order_ok,

  input  bist_bus_t   bist,
  input  logic [1:0]  bist_select,
  output logic [1:0]  bist_fail
);

  // session entry
  //   bits   field
  //   39:31  stamp[15:7]
  //   30     valid
  //   29:23  client[15:9]
  //   22:7   session id
  //   6:0    stamp[6:0]

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] half_data_0;
  logic [63:0] half_data_1;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  half_enable;
  logic [1:0]  half_write;
  logic [7:0]  address;
  logic        bypass;
  logic        request_enable;
  logic [8:0]  request_index;
  logic [39:0] request_entry;
  logic [2:0]  pick;
  logic [2:0]  valid;
  logic [2:0]  expired;
  logic [2:0]  in_order;
  logic        write_enable;
  logic [39:0] new_entry;
  logic [8:0]  now_high_before;

  // reads in odd cycles, writes in even cycles
  always_comb begin
    address = odd ? read_index[7:0] : request_index[7:0];
    for (int half = 0; half < 2; half++) begin
      half_write[half] = request_enable & ~odd & request_index[8] == half[0];
      half_enable[half] = (read & read_index[8] == half[0]) | half_write[half];
    end
  end

  fw_sram u_half_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (half_enable[0]),
    .write       (half_write[0]),
    .address     (address),
    .write_data  ({24'd0, request_entry}),
    .write_mask  ({64{1'b1}}),
    .read_data   (half_data_0),
    .bist        (bist),
    .bist_select (bist_select[0]),
    .bist_fail   (bist_fail[0])
  );

  fw_sram u_half_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (half_enable[1]),
    .write       (half_write[1]),
    .address     (address),
    .write_data  ({24'd0, request_entry}),
    .write_mask  ({64{1'b1}}),
    .read_data   (half_data_1),
    .bist        (bist),
    .bist_select (bist_select[1]),
    .bist_fail   (bist_fail[1])
  );

  // bypass match, one cycle ahead of the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= request_enable & request_index == read_index;
    end
  end

  // session order
  // A live entry of another client is kept until it expires, so that the slot cannot be taken
  // over and the first client's old session IDs replayed.
  function automatic logic ordered(
    input logic [30:7] tested,
    input logic        tested_expired,
    input logic [6:0]  tested_client,
    input logic [15:0] tested_session
  );
    logic       live;
    // verilator lint_off UNUSEDSIGNAL
    logic [8:0] low;
    logic [7:0] high;
    logic [7:0] high_borrow;
    // verilator lint_on UNUSEDSIGNAL
    live = tested[30] & ~tested_expired;
    // the sign of the distance, from halves that do not ripple into each other
    low = {1'b0, tested_session[7:0]} - {1'b0, tested[14:7]};
    high = tested_session[15:8] - tested[22:15];
    high_borrow = tested_session[15:8] - tested[22:15] - 8'd1;
    return ~live | (tested[29:23] == tested_client & tested_session != tested[22:7]
                    & ~(low[8] ? high_borrow[7] : high[7]));
  endfunction

  // expiry
  // The low seven bits give the age below 128 ticks. The high bits only tell whether the entry
  // is that young, which takes two equality tests beside the subtraction.
  function automatic logic aged_out(input logic [39:0] tested);
    logic [7:0] low;
    logic       young;
    low = {1'b0, now[6:0]} - {1'b0, tested[6:0]};
    young = (tested[39:31] == now[15:7] & ~low[7]) | (tested[39:31] == now_high_before & low[7]);
    return low[6:0] >= timeout | ~young;
  endfunction

  // The request register and both halves are tested on their own, and the results are picked
  // in and-or form, which synthesis does not fold into one test of a multiplexed entry.
  always_comb begin
    now_high_before = now[15:7] - 9'd1;
    pick[0] = bypass;
    pick[1] = ~bypass & ~client[8];
    pick[2] = ~bypass & client[8];
    valid[0] = request_entry[30];
    valid[1] = half_data_0[30];
    valid[2] = half_data_1[30];
    expired[0] = aged_out(request_entry);
    expired[1] = aged_out(half_data_0[39:0]);
    expired[2] = aged_out(half_data_1[39:0]);
    in_order[0] = ordered(request_entry[30:7], expired[0], client[15:9], session);
    in_order[1] = ordered(half_data_0[30:7], expired[1], client[15:9], session);
    in_order[2] = ordered(half_data_1[30:7], expired[2], client[15:9], session);
    order_ok = |(pick & in_order);
  end

  always_comb begin
    new_entry = sweep ? 40'd0 : {now[15:7], 1'b1, client[15:9], session, now[6:0]};
    write_enable = decide & (sweep ? |(pick & valid & expired) : write);
  end

  // write request, held one more cycle for the bypass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_index <= '0;
      request_entry <= '0;
    end else if (odd) begin
      request_enable <= write_enable;
      request_index <= client[8:0];
      request_entry <= new_entry;
    end
  end

endmodule
