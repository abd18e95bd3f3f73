// Top-level smoke test

`timescale 1ns/1ps

module rcn_node_smoke_tb;

  import rcn_pkg::*;

  localparam int DIE_RX_CREDITS = 8;
  localparam int PARENT_CREDITS = 6;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic [DIES-1:0][HDR_W-1:0]     in_hdr;
  logic [DIES-1:0][DATA_W-1:0]    in_data;
  logic [DIES-1:0]                in_credit;
  logic [DIES-1:0][HDR_W-1:0]     out_hdr;
  logic [DIES-1:0][DATA_W-1:0]    out_data;
  logic [DIES-1:0]                out_credit;
  logic [HDR_W-1:0]               up_out_hdr;
  logic [DATA_W-1:0]              up_out_data;
  logic                           up_out_credit;
  logic [HDR_W-1:0]               up_in_hdr;
  logic [DATA_W-1:0]              up_in_data;
  logic                           up_in_credit;
  logic [19:0]                    scan_out;

  int                             cycle = 0;
  int                             passed = 0;
  int                             failed = 0;
  int                             node_credits [DIES];
  int                             up_credits;
  int                             die_owed [DIES];
  int                             parent_owed;
  logic [HDR_W+DATA_W-1:0]        die_rx [DIES][$];
  logic [HDR_W+DATA_W-1:0]        up_rx [$];
  int                             up_rx_cycle [$];
  int                             release_edge = -1;
  int                             first_credit_edge = -1;

  always #0.5 clk = ~clk;

  rcn_node dut (
    .clk(clk),
    .rst_n(rst_n),
    .d0_in_hdr(in_hdr[0]),
    .d0_in_data(in_data[0]),
    .d0_in_credit(in_credit[0]),
    .d0_out_hdr(out_hdr[0]),
    .d0_out_data(out_data[0]),
    .d0_out_credit(out_credit[0]),
    .d1_in_hdr(in_hdr[1]),
    .d1_in_data(in_data[1]),
    .d1_in_credit(in_credit[1]),
    .d1_out_hdr(out_hdr[1]),
    .d1_out_data(out_data[1]),
    .d1_out_credit(out_credit[1]),
    .d2_in_hdr(in_hdr[2]),
    .d2_in_data(in_data[2]),
    .d2_in_credit(in_credit[2]),
    .d2_out_hdr(out_hdr[2]),
    .d2_out_data(out_data[2]),
    .d2_out_credit(out_credit[2]),
    .d3_in_hdr(in_hdr[3]),
    .d3_in_data(in_data[3]),
    .d3_in_credit(in_credit[3]),
    .d3_out_hdr(out_hdr[3]),
    .d3_out_data(out_data[3]),
    .d3_out_credit(out_credit[3]),
    .up_out_hdr(up_out_hdr),
    .up_out_data(up_out_data),
    .up_out_credit(up_out_credit),
    .up_in_hdr(up_in_hdr),
    .up_in_data(up_in_data),
    .up_in_credit(up_in_credit),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  function automatic logic [HDR_W-1:0] header(logic [3:0] kind, logic [7:0] coll, logic [11:0] chunk);
    return {kind, coll, chunk};
  endfunction

  function automatic logic [DATA_W-1:0] splat(logic [15:0] value);
    return {ELEMENTS{value}};
  endfunction

  task automatic check(string what, logic condition);
    if (condition) begin
      passed++;
      $display("[%0d] ok: %s", cycle, what);
    end else begin
      failed++;
      $display("[%0d] FAILED: %s", cycle, what);
    end
  endtask

  // link partners: count the node's credits, collect flits and return credits
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && release_edge < 0) begin
      release_edge = cycle;
    end
    if (in_credit[0] && first_credit_edge < 0) begin
      first_credit_edge = cycle;
    end
    for (int die = 0; die < DIES; die++) begin
      if (in_credit[die]) begin
        node_credits[die]++;
      end
      if (out_hdr[die][23:20] != TYPE_IDLE) begin
        die_rx[die].push_back({out_hdr[die], out_data[die]});
        die_owed[die]++;
      end
    end
    if (up_in_credit) begin
      up_credits++;
    end
    if (up_out_hdr[23:20] != TYPE_IDLE) begin
      up_rx.push_back({up_out_hdr, up_out_data});
      up_rx_cycle.push_back(cycle);
      parent_owed++;
    end
  end

  always @(negedge clk) begin
    for (int die = 0; die < DIES; die++) begin
      out_credit[die] <= die_owed[die] > 0;
      if (die_owed[die] > 0) begin
        die_owed[die]--;
      end
    end
    up_out_credit <= parent_owed > 0;
    if (parent_owed > 0) begin
      parent_owed--;
    end
  end

  // no control output may be unknown once reset has acted
  always @(posedge clk) begin
    if (cycle > 16 && $isunknown({in_credit, up_in_credit, out_hdr, up_out_hdr})) begin
      failed++;
      $display("[%0d] FAILED: unknown control output", cycle);
    end
  end

  // drive one flit on each listed die in the same cycle, each with a credit
  task automatic send(logic [DIES-1:0] dies, logic [HDR_W-1:0] hdr [DIES], logic [DATA_W-1:0] data [DIES]);
    for (int die = 0; die < DIES; die++) begin
      if (dies[die]) begin
        while (node_credits[die] == 0) begin
          @(negedge clk);
        end
      end
    end
    @(negedge clk);
    for (int die = 0; die < DIES; die++) begin
      if (dies[die]) begin
        in_hdr[die] = hdr[die];
        in_data[die] = data[die];
        node_credits[die]--;
      end
    end
    @(negedge clk);
    in_hdr = '0;
  endtask

  task automatic send_one(int die, logic [HDR_W-1:0] hdr, logic [DATA_W-1:0] data);
    logic [HDR_W-1:0]  hdrs [DIES];
    logic [DATA_W-1:0] datas [DIES];
    hdrs[die] = hdr;
    datas[die] = data;
    send(DIES'(1) << die, hdrs, datas);
  endtask

  task automatic wait_die(int die, output logic [HDR_W+DATA_W-1:0] flit);
    int waited = 0;
    while (die_rx[die].size() == 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    flit = '0;
    if (die_rx[die].size() != 0) begin
      flit = die_rx[die].pop_front();
    end
  endtask

  task automatic config_access(int die, logic [3:0] kind, logic [7:0] coll, logic [11:0] address, logic [63:0] value, output logic [64:0] answer);
    logic [HDR_W+DATA_W-1:0] flit;
    send_one(die, header(kind, coll, address), DATA_W'(value));
    wait_die(die, flit);
    check($sformatf("CFG_RSP for address 0x%03h on die %0d", address, die), flit[DATA_W +: HDR_W] == header(TYPE_CFG_RSP, coll, address));
    answer = flit[64:0];
    $display("[%0d] answer header %h data %h", cycle, flit[DATA_W +: HDR_W], flit[64:0]);
  endtask

  initial begin
    logic [64:0]             answer;
    logic [HDR_W-1:0]        hdrs [DIES];
    logic [DATA_W-1:0]       datas [DIES];
    logic [HDR_W+DATA_W-1:0] flit;
    logic [63:0]             descriptor;
    int                      sent_cycle;
    int                      waited;

    in_hdr = '0;
    in_data = '0;
    up_in_hdr = '0;
    up_in_data = '0;
    out_credit = '0;
    up_out_credit = 1'b0;
    for (int die = 0; die < DIES; die++) begin
      node_credits[die] = 0;
      die_owed[die] = 0;
    end
    up_credits = 0;
    parent_owed = 0;

    // reset, then give the node its egress credits after the holdoff
    $display("[%0d] reset", cycle);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (17) @(negedge clk);
    for (int die = 0; die < DIES; die++) begin
      die_owed[die] = DIE_RX_CREDITS;
    end
    parent_owed = PARENT_CREDITS;
    repeat (12) @(negedge clk);
    check("six initial credits on every die ingress", node_credits[0] == 6 && node_credits[1] == 6 && node_credits[2] == 6 && node_credits[3] == 6);
    check("six initial credits on the upstream ingress", up_credits == 6);
    check("first initial credit sampled at edge R + 17", first_credit_edge - release_edge == 17);

    // describe collective 5: all dies, four chunks, window of two slots
    $display("[%0d] configure collective 5", cycle);
    descriptor = {29'd0, 3'd1, 1'b0, 7'd0, 3'd0, 13'd4, 3'd0, 1'b0, 4'b1111};
    config_access(0, TYPE_CFG_WR, 8'd5, ADDR_DESC_A, descriptor, answer);
    check("DESC_A write answered", answer == {1'b1, 64'd0});
    config_access(1, TYPE_CFG_WR, 8'd5, ADDR_DESC_B, 64'hF, answer);
    check("DESC_B write answered", answer == {1'b1, 64'd0});
    config_access(2, TYPE_CFG_RD, 8'd5, ADDR_DESC_A, 64'd0, answer);
    check("DESC_A reads back", answer == {1'b1, descriptor});

    // open it in entry 3
    $display("[%0d] open collective 5", cycle);
    config_access(0, TYPE_CFG_WR, 8'd5, ADDR_OPEN, 64'd3, answer);
    check("OPEN accepted", answer == {1'b1, 61'd0, OPEN_OK});
    config_access(0, TYPE_CFG_RD, 8'd0, ADDR_OCT_VALID, 64'd0, answer);
    check("OCT_VALID shows entry 3", answer == {1'b1, 64'h8});
    config_access(3, TYPE_CFG_WR, 8'd5, ADDR_OPEN, 64'd4, answer);
    check("second OPEN refused as already open", answer == {1'b0, 61'd0, OPEN_ALREADY_OPEN});

    // chunk 0 from every die in the same cycle
    $display("[%0d] send chunk 0 from four dies", cycle);
    for (int die = 0; die < DIES; die++) begin
      hdrs[die] = header(TYPE_DATA, 8'd5, 12'd0);
    end
    datas[0] = splat(16'h3F80);
    datas[1] = splat(16'h4000);
    datas[2] = splat(16'h4040);
    datas[3] = splat(16'h4080);
    sent_cycle = cycle + 1;
    send(4'b1111, hdrs, datas);
    waited = 0;
    while (up_rx.size() == 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check("reduced flit reaches the upstream port", up_rx.size() == 1);
    if (up_rx.size() != 0) begin
      flit = up_rx.pop_front();
      check("reduced header is DATA, collective 5, chunk 0", flit[DATA_W +: HDR_W] == header(TYPE_DATA, 8'd5, 12'd0));
      check("reduced data is 10.0 in every element", flit[DATA_W-1:0] == splat(16'h4120));
      $display("[%0d] reduced data %h", cycle, flit[63:0]);
      $display("[%0d] latency %0d cycles", cycle, up_rx_cycle[0] - sent_cycle);
      check("latency within 15 cycles", up_rx_cycle[0] - sent_cycle <= 15);
      void'(up_rx_cycle.pop_front());
    end

    // the parent's RESULT goes to every member die
    $display("[%0d] multicast the RESULT of chunk 0", cycle);
    while (up_credits == 0) begin
      @(negedge clk);
    end
    @(negedge clk);
    up_in_hdr = header(TYPE_RESULT, 8'd5, 12'd0);
    up_in_data = splat(16'h4120);
    up_credits--;
    @(negedge clk);
    up_in_hdr = '0;
    for (int die = 0; die < DIES; die++) begin
      wait_die(die, flit);
      check($sformatf("RESULT on die %0d", die), flit == {header(TYPE_RESULT, 8'd5, 12'd0), splat(16'h4120)});
    end

    // DATA of a collective that is not open is dropped and counted
    $display("[%0d] error counters", cycle);
    send_one(2, header(TYPE_DATA, 8'd9, 12'd0), splat(16'h3F80));
    send_one(1, header(TYPE_RESULT, 8'd5, 12'd0), splat(16'h3F80));
    repeat (5) @(negedge clk);
    config_access(1, TYPE_CFG_RD, 8'd0, ADDR_ERR_UNOPEN, 64'd0, answer);
    check("ERR_UNOPEN counts one", answer == {1'b1, 64'd1});
    config_access(1, TYPE_CFG_RD, 8'd0, ADDR_ERR_TYPE, 64'd0, answer);
    check("ERR_TYPE counts one", answer == {1'b1, 64'd1});
    config_access(1, TYPE_CFG_WR, 8'd0, ADDR_ERR_TYPE, 64'd0, answer);
    config_access(1, TYPE_CFG_RD, 8'd0, ADDR_ERR_TYPE, 64'd0, answer);
    check("ERR_TYPE clears on write", answer == {1'b1, 64'd0});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SMOKE PASS");
    end else begin
      $error("SMOKE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $error("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
