// Slice lemmas for the completed-sum write mutant

// The mutant takes a completed sum for a store write. That adds three
// things to the clean slice: a store write of the completed sum, a write
// stage hit on it, and a copy of it kept at the check. These lemmas show on
// the clean slice that none of them can reach an operand, because the flit
// that would use it always has a newer partial sum of its slot forwarded.
module slice_m102_lemmas #(
  parameter bit STALE_READ = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xin_valid,
  input  logic         xin_init,
  input  logic [6:0]   xin_slot,
  input  logic [2:0]   xin_window_log2,
  input  logic [1:0]   xin_gen,
  input  logic [1:0]   xin_die,
  input  logic [3:0]   xin_mask,
  input  logic [255:0] xin_data,
  input  logic         red_credit
);

  rcn_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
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
    .busy()
  );

  // pipeline and bitmap state
  logic       check;
  logic       accept;
  logic       first;
  logic       advance;
  logic [6:0] head_slot;
  logic       check_valid;
  logic       check_first;
  logic       check_complete;
  logic [6:0] check_slot;
  logic       operand_valid;
  logic       operand_complete;
  logic [6:0] operand_slot;
  logic       sum_valid;
  logic       sum_complete;
  logic [6:0] sum_slot;
  logic       loop_hit;

  assign check = u_slice.check;
  assign accept = u_slice.accept;
  assign first = u_slice.first;
  assign advance = u_slice.advance;
  assign head_slot = u_slice.head_slot;
  assign check_valid = u_slice.u_accumulate.check_valid;
  assign check_first = u_slice.u_accumulate.check_first;
  assign check_complete = u_slice.u_accumulate.check_complete;
  assign check_slot = u_slice.u_accumulate.check_slot;
  assign operand_valid = u_slice.u_accumulate.operand_valid;
  assign operand_complete = u_slice.u_accumulate.operand_complete;
  assign operand_slot = u_slice.u_accumulate.operand_slot;
  assign sum_valid = u_slice.u_accumulate.sum_valid;
  assign sum_complete = u_slice.u_accumulate.sum_complete;
  assign sum_slot = u_slice.u_accumulate.sum_slot;
  assign loop_hit = u_slice.u_accumulate.loop_hit;

  // Mark a slot whose latest store write would be a completed sum in the
  // mutant. Only such a slot can read differently from the clean store.
  logic [127:0] stale;

  always_ff @(posedge clk) begin
    if (advance && sum_valid) begin
      stale[sum_slot] <= sum_complete;
    end
  end

  // a partial sum of the slot still to be written
  function automatic logic partial_in_flight(input logic [6:0] slot);
    return (check_valid && check_slot == slot && !check_complete)
        || (operand_valid && operand_slot == slot && !operand_complete)
        || (sum_valid && sum_slot == slot && !sum_complete);
  endfunction

  always_comb begin
    // a completed flit leaves its slot's arrival bits clear until a newer flit
    if (check_valid && check_complete) begin
      assert (u_slice.u_bitmap.arrival[check_slot] == 4'd0);
    end
    if (operand_valid && operand_complete && !(check_valid && check_slot == operand_slot)) begin
      assert (u_slice.u_bitmap.arrival[operand_slot] == 4'd0);
    end
    if (sum_valid && sum_complete && !(check_valid && check_slot == sum_slot)
        && !(operand_valid && operand_slot == sum_slot)) begin
      assert (u_slice.u_bitmap.arrival[sum_slot] == 4'd0);
    end

    // a stale slot with arrivals has a newer partial sum on its way to the store
    for (int slot = 0; slot < 128; slot++) begin
      if (stale[slot] && u_slice.u_bitmap.arrival[slot] != 4'd0) begin
        assert (partial_in_flight(7'(slot)));
      end
    end

    // the write stage hit on a completed sum is always behind a loop hit
    if (check_valid && !check_first && sum_valid && sum_complete && sum_slot == check_slot) begin
      assert (loop_hit);
    end

    // the copy of a completed sum kept at the check is always behind a
    // loop or write stage hit of a partial sum
    if (check && accept && !first && sum_valid && sum_complete && sum_slot == head_slot) begin
      assert ((check_valid && check_slot == head_slot)
              || (operand_valid && operand_slot == head_slot && !operand_complete));
    end

    // a stale store word is never the operand
    if (check && accept && !first && stale[head_slot]) begin
      assert (partial_in_flight(head_slot));
    end

    // Show that a stale word is read for a DATA flit at all.
    if (STALE_READ) begin
      assert (!(check && accept && !first && stale[head_slot]));
    end
  end

endmodule

// A DATA flit does read a stale word, and only the forwarding keeps it out
module slice_m102_stale (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xin_valid,
  input  logic         xin_init,
  input  logic [6:0]   xin_slot,
  input  logic [2:0]   xin_window_log2,
  input  logic [1:0]   xin_gen,
  input  logic [1:0]   xin_die,
  input  logic [3:0]   xin_mask,
  input  logic [255:0] xin_data,
  input  logic         red_credit
);

  slice_m102_lemmas #(
    .STALE_READ(1'b1)
  ) u_lemmas (.*);

endmodule
