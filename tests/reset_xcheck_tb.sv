`timescale 1ns/1ps

// Four-state reset check

module reset_xcheck_tb;

  // ports 0 to 3 are the dies, port 4 the upstream pair
  localparam int PORTS = 5;
  localparam int UPSTREAM = 4;
  localparam int RESET_CYCLES = 8;
  localparam int PORT_SETTLE = 3;
  localparam int NODE_CREDITS = 6;
  localparam int PEER_CREDITS = 6;
  localparam int PEER_HOLDOFF = 16;
  localparam int CHUNKS = 4;
  localparam int WATCHDOG = 1000;
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] DATA = 4'd1;
  localparam logic [3:0] CFG_WR = 4'd3;
  localparam logic [3:0] CFG_RSP = 4'd5;
  localparam logic [11:0] DESC_A = 12'h000;
  localparam logic [11:0] DESC_B = 12'h001;
  localparam logic [11:0] OPEN = 12'h010;
  localparam logic [7:0] COLLECTIVE = 8'd1;
  localparam logic [255:0] VALUE = {16{16'h3f80}};

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic [23:0] in_hdr [PORTS];
  logic [255:0] in_data [PORTS];
  logic [PORTS-1:0] out_credit = 'x;
  wire [PORTS-1:0] in_credit;
  wire [23:0] out_hdr [PORTS];
  wire [255:0] out_data [PORTS];
  wire [19:0] scan_out;

  int cycle = 0;
  int edge_a = -1;
  int edge_r = -1;
  int unknown = 0;
  int credits [PORTS];
  int returned [PORTS];
  int sent = 0;
  int wrong_credits = 0;
  int answers = 0;
  int refused = 0;
  int reduced = 0;
  int wrong_sums = 0;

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
    .up_out_hdr(out_hdr[UPSTREAM]),
    .up_out_data(out_data[UPSTREAM]),
    .up_out_credit(out_credit[UPSTREAM]),
    .up_in_hdr(in_hdr[UPSTREAM]),
    .up_in_data(in_data[UPSTREAM]),
    .up_in_credit(in_credit[UPSTREAM]),
    .scan_en(1'b0),
    .scan_in(20'h00000),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // Find edges A and R
  always @(posedge clk) begin
    cycle++;
    if (edge_a < 0 && rst_n === 1'b0) begin
      edge_a = cycle;
    end
    if (edge_a >= 0 && edge_r < 0 && rst_n === 1'b1) begin
      edge_r = cycle;
    end
  end

  // Report an unknown control output
  task automatic flag(string name, string value);
    unknown++;
    if (unknown <= 20) begin
      $display("[%0d] A+%0d: %s is %s", cycle, cycle - edge_a, name, value);
    end
  endtask

  // Check a slice's control outputs
  // A slice register is reset by edge A + 8 at the latest, the minimum reset length.
  task automatic check_slice(string name, logic xin_credit, logic red_valid, logic ack_valid, logic busy);
    if (cycle - edge_a < RESET_CYCLES) begin
      return;
    end
    if ($isunknown(xin_credit)) flag({name, ".xin_credit"}, $sformatf("%b", xin_credit));
    if ($isunknown(red_valid)) flag({name, ".red_valid"}, $sformatf("%b", red_valid));
    if ($isunknown(ack_valid)) flag({name, ".ack_valid"}, $sformatf("%b", ack_valid));
    if ($isunknown(busy)) flag({name, ".busy"}, $sformatf("%b", busy));
  endtask

  // Check every cycle from A + 3 on, and watch the node's answers
  always @(negedge clk) begin
    if (edge_a >= 0 && cycle - edge_a >= PORT_SETTLE) begin
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(in_credit[port])) begin
          flag($sformatf("port %0d credit", port), $sformatf("%b", in_credit[port]));
        end
        if ($isunknown(out_hdr[port][23:20])) begin
          flag($sformatf("port %0d egress type", port), $sformatf("%b", out_hdr[port][23:20]));
        end
      end
      check_slice("u_slice0", dut.u_slice0.xin_credit, dut.u_slice0.red_valid, dut.u_slice0.ack_valid,
                  dut.u_slice0.busy);
      check_slice("u_slice1", dut.u_slice1.xin_credit, dut.u_slice1.red_valid, dut.u_slice1.ack_valid,
                  dut.u_slice1.busy);
      check_slice("u_slice2", dut.u_slice2.xin_credit, dut.u_slice2.red_valid, dut.u_slice2.ack_valid,
                  dut.u_slice2.busy);
      check_slice("u_slice3", dut.u_slice3.xin_credit, dut.u_slice3.red_valid, dut.u_slice3.ack_valid,
                  dut.u_slice3.busy);
    end
    if (edge_r >= 0) begin
      for (int port = 0; port < PORTS; port++) begin
        credits[port] += in_credit[port] === 1'b1;
        returned[port] += in_credit[port] === 1'b1;
      end
      if (out_hdr[0][23:20] === CFG_RSP) begin
        answers++;
        refused += out_data[0][64] !== 1'b1;
      end
      if (out_hdr[UPSTREAM][23:20] === DATA) begin
        reduced++;
        wrong_sums += out_data[UPSTREAM] !== VALUE;
      end
    end
  end

  // Send one flit from die 0 with a credit
  task automatic send(logic [3:0] kind, logic [11:0] chunk, logic [255:0] data);
    while (credits[0] == 0) begin
      @(negedge clk);
    end
    credits[0]--;
    sent++;
    in_hdr[0] = {kind, COLLECTIVE, chunk};
    in_data[0] = data;
    @(negedge clk);
    in_hdr[0] = {IDLE, 20'h00000};
    in_data[0] = 'x;
  endtask

  // Wait for a count to reach a value
  task automatic wait_for(ref int count, input int value);
    while (count < value) begin
      @(negedge clk);
    end
  endtask

  // Give every egress its initial credits, as a peer released with the node
  initial begin
    wait (edge_r >= 0);
    repeat (PEER_HOLDOFF) @(negedge clk);
    repeat (PEER_CREDITS) begin
      out_credit = '1;
      @(negedge clk);
    end
    out_credit = '0;
  end

  // Hold the design's assertions until the reset has ended, since the node starts unknown
  initial begin
    $assertoff;
    wait (edge_r >= 0);
    repeat (4) @(posedge clk);
    $asserton;
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      in_hdr[port] = 'x;
      in_data[port] = 'x;
      credits[port] = 0;
      returned[port] = 0;
    end

    // Start from X on every input and register
    $display("reset xcheck: every input unknown for 3 cycles");
    repeat (3) @(negedge clk);

    // Apply the minimum reset, with the peers in reset
    for (int port = 0; port < PORTS; port++) begin
      in_hdr[port] = {IDLE, 20'h00000};
    end
    out_credit = '0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("reset xcheck: %0d cycles of reset from edge A at cycle %0d, idle flits carry unknown data",
             RESET_CYCLES, edge_a);

    // Configure and open one collective of four chunks for die 0
    send(CFG_WR, DESC_A, 256'h0000_0000_0000_0401);
    send(CFG_WR, DESC_B, 256'h1);
    wait_for(answers, 2);
    send(CFG_WR, OPEN, 256'h0);
    wait_for(answers, 3);
    $display("[%0d] reset xcheck: collective %0d open", cycle, COLLECTIVE);

    // Reduce its chunks, one in each slice
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      send(DATA, 12'(chunk), VALUE);
    end
    wait_for(reduced, CHUNKS);
    repeat (20) @(negedge clk);
    $display("[%0d] reset xcheck: %0d reduced flits upstream", cycle, reduced);
    finish_run();
  end

  // Judge the run
  // Each ingress returns its six initial credits and one for every flit taken, the last of which has left
  // its queue by the end.
  task automatic finish_run();
    for (int port = 0; port < PORTS; port++) begin
      int expected = NODE_CREDITS + (port == 0 ? sent : 0);
      if (returned[port] != expected) begin
        $display("reset xcheck: port %0d returned %0d credits, expected %0d", port, returned[port], expected);
        wrong_credits++;
      end
    end
    if (unknown) begin
      $error("reset xcheck: %0d unknown control outputs from the reset's effect on", unknown);
    end
    if (refused || wrong_sums || wrong_credits) begin
      $error("reset xcheck: %0d refused configuration writes, %0d wrong sums, %0d ports with wrong credits",
             refused, wrong_sums, wrong_credits);
    end
    if (!unknown && !refused && !wrong_sums && !wrong_credits) begin
      $display("reset xcheck: no unknown control output in %0d cycles from edge A + %0d", cycle - edge_a - PORT_SETTLE,
               PORT_SETTLE);
      $display("RESET XCHECK PASS");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG * 1.0);
    $error("reset xcheck: watchdog after %0d cycles, %0d answers, %0d reduced flits", cycle, answers, reduced);
    finish_run();
  end

endmodule
