// RESULT multicast

module rcn_multicast
  import rcn_pkg::*;
(
  input  logic              clk,
  input  logic              stage_clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              up_valid,
  input  logic [7:0]        up_coll,
  input  logic [11:0]       up_chunk,
  input  logic [DATA_W-1:0] up_data,
  output logic              up_pop,

  input  logic              local_valid,
  input  logic [7:0]        local_coll,
  input  logic [11:0]       local_chunk,
  input  logic [DATA_W-1:0] local_data,
  output logic              local_take,

  input  logic              table_busy,
  output logic              table_read,
  output logic [7:0]        table_address,
  input  logic [63:0]       table_data,

  output logic [DIES-1:0]   result_valid,
  output logic [7:0]        result_coll,
  output logic [11:0]       result_chunk,
  output logic [DATA_W-1:0] result_data,
  input  logic [DIES-1:0]   result_take,

  output logic              work_next
);

  logic              lookup_valid;
  logic              lookup_valid_next;
  logic              lookup_fresh;
  logic [3:0]        lookup_mask_held;
  logic [3:0]        lookup_mask;
  logic [7:0]        lookup_coll;
  logic [11:0]       lookup_chunk;
  logic [DATA_W-1:0] lookup_data;
  logic              lookup_move;
  logic              lookup_free;
  logic              lookup_clk;

  logic [DIES-1:0]   pending;
  logic [DIES-1:0]   pending_next;
  logic              send_done;
  logic              send_clk;

  logic              prefer_local;
  logic              choose_local;
  logic              take;

  // send stage: the flit stays until every die in its mask has taken it
  assign result_valid = pending;
  assign send_done = (pending & ~result_take) == '0;

  // Lookup stage. The mask arrives from half B in the cycle after the read
  // and is held in a register after that, so the send stage alone waits on
  // the table's read data.
  assign lookup_mask = lookup_fresh ? table_data[3:0] : lookup_mask_held;
  assign lookup_move = lookup_valid && send_done;
  assign lookup_free = !lookup_valid || lookup_move;

  // take upstream RESULT flits and local root results in turn
  assign choose_local = local_valid && (!up_valid || prefer_local);
  assign take = lookup_free && !table_busy && (up_valid || local_valid);
  assign up_pop = take && !choose_local;
  assign local_take = take && choose_local;

  assign table_read = take;
  assign table_address = choose_local ? local_coll : up_coll;

  assign lookup_valid_next = take || (lookup_valid && !lookup_move);

  always_comb begin
    pending_next = pending & ~result_take;
    if (lookup_move) begin
      pending_next = lookup_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
      pending <= '0;
      prefer_local <= 1'b0;
    end else begin
      lookup_valid <= lookup_valid_next;
      lookup_fresh <= take;
      pending <= pending_next;
      if (up_valid && local_valid && take) begin
        prefer_local <= !choose_local;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fresh) begin
      lookup_mask_held <= table_data[3:0];
    end
  end

  // flit registers of both stages
  rcn_clock_gate u_lookup_gate (
    .clk(stage_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_coll <= table_address;
    lookup_chunk <= choose_local ? local_chunk : up_chunk;
    lookup_data <= choose_local ? local_data : up_data;
  end

  rcn_clock_gate u_send_gate (
    .clk(stage_clk),
    .enable(lookup_move),
    .test_enable(test_enable),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    result_coll <= lookup_coll;
    result_chunk <= lookup_chunk;
    result_data <= lookup_data;
  end

  // a superset that does not wait for the die egress decisions
  assign work_next = lookup_valid || pending != '0 || up_valid || local_valid;

endmodule
