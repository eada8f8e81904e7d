module fw_pending
  import fw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        odd,

  input  logic        read,
  input  logic [7:0]  read_set,

  input  logic        decide,
  input  logic        sweep,
  input  logic [15:0] service,
  input  logic [15:0] method,
  input  logic [7:0]  client_high,
  input  logic [15:0] session,
  input  logic [7:0]  set,
  input  logic [7:0]  now,
  input  logic [6:0]  timeout,
  input  logic        stale,
  input  logic        insert,
  input  logic        clear,
  output logic        full,
  output logic        matched,

  input  bist_bus_t   bist,
  input  logic [1:0]  bist_select,
  output logic [1:0]  bist_fail
);

  // pending entry
  //   bits   field
  //   63:48  service id
  //   47:32  method id
  //   31:24  client[15:8]
  //   23:8   session id, 0x0000 in an empty entry
  //   7:0    stamp
  // No request with session ID 0x0000 enters the table, so that value marks an empty way.

  logic [63:0] way_data [2];
  logic [1:0]  way_write;
  logic [1:0]  way_enable;
  logic [7:0]  address;
  logic [1:0]  bypass;
  logic [1:0]  request_enable;
  logic [1:0]  request_fill;
  logic [7:0]  request_set;
  logic [63:0] request_entry;
  logic        request_valid;
  logic [55:0] key;
  logic [1:0]  valid;
  logic [1:0]  expired;
  logic [1:0]  live;
  logic [1:0]  hit;
  logic        request_expired;
  logic        request_live;
  logic        request_hit;
  logic [1:0]  way_expired;
  logic [1:0]  way_live;
  logic [1:0]  way_hit;
  logic [1:0]  target;
  logic [1:0]  release_way;
  logic [1:0]  write_enable;
  logic [1:0]  fill;
  logic [63:0] new_entry;

  // reads in odd cycles, writes in even cycles
  always_comb begin
    address = odd ? read_set : request_set;
    for (int way = 0; way < 2; way++) begin
      way_write[way] = request_enable[way] & ~odd;
      way_enable[way] = read | way_write[way];
    end
  end

  fw_sram u_way_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (way_enable[0]),
    .write       (way_write[0]),
    .address     (address),
    .write_data  (request_entry & {64{request_fill[0]}}),
    .write_mask  ({64{1'b1}}),
    .read_data   (way_data[0]),
    .bist        (bist),
    .bist_select (bist_select[0]),
    .bist_fail   (bist_fail[0])
  );

  fw_sram u_way_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (way_enable[1]),
    .write       (way_write[1]),
    .address     (address),
    .write_data  (request_entry & {64{request_fill[1]}}),
    .write_mask  ({64{1'b1}}),
    .read_data   (way_data[1]),
    .bist        (bist),
    .bist_select (bist_select[1]),
    .bist_fail   (bist_fail[1])
  );

  // bypass match, one cycle ahead of the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= '0;
    end else begin
      bypass[0] <= request_enable[0] & request_set == read_set;
      bypass[1] <= request_enable[1] & request_set == read_set;
    end
  end

  // match, insert, refuse
  // The request register and each way are tested on their own, and the bypass picks the results
  // in and-or form, which synthesis does not fold into one test of a multiplexed entry.
  // The stale flag marks a set with no entry younger than 65 ticks.
  function automatic logic aged_out(input logic [7:0] stamp);
    logic [7:0] age;
    age = now - stamp;
    return age[7] | age[6:0] >= timeout | stale;
  endfunction

  always_comb begin
    key = {service, method, client_high, session};
    request_valid = request_entry[23:8] != 16'd0;
    request_expired = aged_out(request_entry[7:0]);
    request_live = request_valid & ~request_expired;
    request_hit = request_live & request_entry[63:8] == key;
    for (int way = 0; way < 2; way++) begin
      way_expired[way] = aged_out(way_data[way][7:0]);
      way_live[way] = way_data[way][23:8] != 16'd0 & ~way_expired[way];
      way_hit[way] = way_live[way] & way_data[way][63:8] == key;
      valid[way] = (bypass[way] & request_fill[way] & request_valid)
                 | (~bypass[way] & way_data[way][23:8] != 16'd0);
      expired[way] = (bypass[way] & request_expired) | (~bypass[way] & way_expired[way]);
      live[way] = (bypass[way] & request_fill[way] & request_live) | (~bypass[way] & way_live[way]);
      hit[way] = (bypass[way] & request_fill[way] & request_hit) | (~bypass[way] & way_hit[way]);
    end
    matched = |hit;
    full = &live & ~matched;
  end

  // a request refreshes its own entry, else takes the first free way
  // Every decision that writes also clears the other way when it has expired, so that no set
  // keeps an expired entry past a visit.
  always_comb begin
    target[0] = hit[0] | (~hit[1] & ~live[0]);
    target[1] = ~target[0];
    release_way[0] = hit[0];
    release_way[1] = ~hit[0] & hit[1];

    for (int way = 0; way < 2; way++) begin
      fill[way] = insert & target[way];
      write_enable[way] = fill[way] | (clear & release_way[way])
                        | (((decide & sweep) | insert | clear) & valid[way] & expired[way]);
    end
    new_entry = {key, now};
  end

  // write request, held one more cycle for the bypass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= '0;
      request_fill <= '0;
      request_set <= '0;
      request_entry <= '0;
    end else if (odd) begin
      request_enable <= write_enable;
      request_fill <= fill;
      request_set <= set;
      request_entry <= new_entry;
    end
  end

endmodule
