// Slice idle-edge lemma for the busy mutant

// The top's root gate for a slice passes an edge when the registered OR of
// a grant, a flit on xin, busy, a merge credit for the slice and any reset
// stage was high. The slice here is clocked on every edge with that enable
// modelled beside it, and every edge that the gate would block must leave
// each register of the slice as it was. A slice whose clock never stops,
// as with busy held high, then runs exactly as the gated one.
module slice_m23_lemma #(
  parameter bit WITHOUT_XIN = 1'b0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         grant,
  input  logic         credit_next,
  input  logic         xin_init,
  input  logic [6:0]   xin_slot,
  input  logic [2:0]   xin_window_log2,
  input  logic [1:0]   xin_gen,
  input  logic [1:0]   xin_die,
  input  logic [3:0]   xin_mask,
  input  logic [255:0] xin_data
);

  // An edge every second step, so that induction over steps also spans edges
  clock_toggle u_toggle (
    .clk(clk)
  );

  // top side: crossbar valid, merge credit, slice reset copy and gate enable
  logic xin_valid;
  logic red_credit;
  logic slice_rst_n;
  logic reset_any;
  logic busy;
  logic enable;

  // The top's first reset stage is left out of reset_any, which only keeps
  // the gate shut more often than in the node.
  assign reset_any = !reset_n || !slice_rst_n;

  always_ff @(posedge clk) begin
    xin_valid <= grant;
    red_credit <= credit_next;
    slice_rst_n <= reset_n;
    enable <= grant || xin_valid || busy || credit_next || reset_any;
  end

  rcn_slice u_slice (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(),
    .xin_valid(xin_valid),
    .xin_init(xin_init),
    .xin_slot(xin_slot),
    .xin_window_log2(xin_window_log2),
    .xin_gen(xin_gen),
    .xin_die(xin_die),
    .xin_mask(xin_mask),
    .xin_oct(3'd0),
    .xin_coll(8'd0),
    .xin_chunk(12'd0),
    .xin_data(xin_data),
    .xin_credit(),
    .red_valid(),
    .red_oct(),
    .red_coll(),
    .red_chunk(),
    .red_data(),
    .red_credit(red_credit),
    .ack_valid(),
    .ack_complete(),
    .err_dup(),
    .err_gen(),
    .busy(busy)
  );

  // next value of busy in the clean slice
  logic busy_next;

  assign busy_next = u_slice.input_pending_next || u_slice.accumulate_pending_next || u_slice.held_next
                     || (u_slice.write_pending_next && !u_slice.advance_next);

  // Leave the flit on xin out of the enable, to show that it is needed.
  logic short_enable;
  logic blocked;
  logic busy_before;
  logic reset_seen;

  // A start of zeros is no reset state of the top's reset stages, so the
  // lemma holds from the first reset edge on.
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !slice_rst_n;
    busy_before <= busy;
    short_enable <= grant || busy || credit_next || reset_any;
  end

  assign blocked = WITHOUT_XIN ? !short_enable : !enable;

  always_comb begin
    if (reset_seen && blocked) begin
      // no reset and no input to capture
      assert (slice_rst_n && !xin_valid && !red_credit);

      // input queue and credit register hold
      assert (u_slice.u_input.input_valid_next == u_slice.u_input.input_valid);
      assert (!u_slice.u_input.push && !u_slice.u_input.pop);
      assert (u_slice.u_input.consume == u_slice.u_input.xin_credit);

      // no check, so no slot write and no acknowledgement
      assert (!u_slice.check);
      assert (!u_slice.u_bitmap.ack_valid && !u_slice.u_bitmap.ack_complete);
      assert (!u_slice.u_bitmap.err_dup && !u_slice.u_bitmap.err_gen);

      // pipeline stages, their gates and the store hold
      assert (u_slice.u_accumulate.check_valid_next == u_slice.u_accumulate.check_valid);
      assert (u_slice.u_accumulate.operand_valid_next == u_slice.u_accumulate.operand_valid);
      assert (u_slice.u_accumulate.sum_valid_next == u_slice.u_accumulate.sum_valid);
      assert (!(u_slice.advance && u_slice.u_accumulate.check_valid));
      assert (!(u_slice.advance && u_slice.u_accumulate.operand_valid));
      assert (!(u_slice.advance && u_slice.u_accumulate.sum_write));
      assert (!u_slice.read_enable);

      // output register and merge credits hold
      assert (!u_slice.u_output.load);
      assert (u_slice.u_output.credits_next == u_slice.u_output.credits);
      assert (u_slice.u_output.held_next == u_slice.u_output.held);
      assert (u_slice.u_output.send == u_slice.u_output.red_valid);

      // busy holds
      assert (busy_next == busy);
    end

    // The merge's gate relies on this: no reduced flit without busy a cycle ahead.
    if (reset_seen && !busy_before) begin
      assert (!u_slice.red_valid);
    end
  end

endmodule

// An enable without the flit on xin blocks an edge that the slice needs
module slice_m23_without_xin (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         grant,
  input  logic         credit_next,
  input  logic         xin_init,
  input  logic [6:0]   xin_slot,
  input  logic [2:0]   xin_window_log2,
  input  logic [1:0]   xin_gen,
  input  logic [1:0]   xin_die,
  input  logic [3:0]   xin_mask,
  input  logic [255:0] xin_data
);

  slice_m23_lemma #(
    .WITHOUT_XIN(1'b1)
  ) u_lemma (.*);

endmodule
