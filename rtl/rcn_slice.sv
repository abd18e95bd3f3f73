// RCN reduction slice

module rcn_slice #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         xin_valid,
  input  logic         xin_init,
  input  logic [6:0]   xin_slot,
  input  logic [2:0]   xin_window_log2,
  input  logic [1:0]   xin_gen,
  input  logic [1:0]   xin_die,
  input  logic [3:0]   xin_mask,
  input  logic [2:0]   xin_oct,
  input  logic [7:0]   xin_coll,
  input  logic [11:0]  xin_chunk,
  input  logic [255:0] xin_data,
  output logic         xin_credit,

  output logic         red_valid,
  output logic [2:0]   red_oct,
  output logic [7:0]   red_coll,
  output logic [11:0]  red_chunk,
  output logic [255:0] red_data,
  input  logic         red_credit,

  output logic         ack_valid,
  output logic         ack_complete,
  output logic         err_dup,
  output logic         err_gen,
  output logic         busy
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'd0;

  // Move the whole pipeline together. It stops while a flit waits for a
  // merge credit, and with 8 lanes while the lanes add an operand's low half.
  logic ready;
  logic held;
  logic held_next;
  logic advance;

  assign advance = ready && !held;

  // queue the incoming flits
  logic         head_valid;
  logic         head_init;
  logic [6:0]   head_slot;
  logic [2:0]   head_window_log2;
  logic [1:0]   head_gen;
  logic [1:0]   head_die;
  logic [3:0]   head_mask;
  logic [22:0]  head_meta;
  logic [255:0] head_data;
  logic         input_pending_next;

  rcn_slice_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .xin_valid(xin_valid),
    .xin_init(xin_init),
    .xin_slot(xin_slot),
    .xin_window_log2(xin_window_log2),
    .xin_gen(xin_gen),
    .xin_die(xin_die),
    .xin_mask(xin_mask),
    .xin_oct(xin_oct),
    .xin_coll(xin_coll),
    .xin_chunk(xin_chunk),
    .xin_data(xin_data),
    .xin_credit(xin_credit),
    .advance(advance),
    .head_valid(head_valid),
    .head_init(head_init),
    .head_slot(head_slot),
    .head_window_log2(head_window_log2),
    .head_gen(head_gen),
    .head_die(head_die),
    .head_mask(head_mask),
    .head_meta(head_meta),
    .head_data(head_data),
    .pending_next(input_pending_next)
  );

  // check arrivals
  logic check;
  logic accept;
  logic first;
  logic complete;
  logic read_enable;

  assign check = head_valid && advance;

  rcn_slice_bitmap u_bitmap (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .check(check),
    .head_init(head_init),
    .head_slot(head_slot),
    .head_window_log2(head_window_log2),
    .head_gen(head_gen),
    .head_die(head_die),
    .head_mask(head_mask),
    .accept(accept),
    .first(first),
    .complete(complete),
    .read_enable(read_enable),
    .ack_valid(ack_valid),
    .ack_complete(ack_complete),
    .err_dup(err_dup),
    .err_gen(err_gen)
  );

  // accumulate
  logic         sum_valid;
  logic         sum_complete;
  logic [22:0]  sum_meta;
  logic [511:0] sum;
  logic         accumulate_pending_next;
  logic         write_pending_next;
  logic         ready_next;

  rcn_slice_accumulate #(
    .LANES(LANES)
  ) u_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .ready(ready),
    .check(check),
    .accept(accept),
    .first(first),
    .complete(complete),
    .read_enable(read_enable),
    .head_slot(head_slot),
    .head_meta(head_meta),
    .head_data(head_data),
    .sum_valid(sum_valid),
    .sum_complete(sum_complete),
    .sum_meta(sum_meta),
    .sum(sum),
    .ready_next(ready_next),
    .pending_next(accumulate_pending_next),
    .write_pending_next(write_pending_next)
  );

  // round and send
  rcn_slice_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(advance && sum_valid && sum_complete),
    .sum_meta(sum_meta),
    .sum(sum),
    .red_valid(red_valid),
    .red_oct(red_oct),
    .red_coll(red_coll),
    .red_chunk(red_chunk),
    .red_data(red_data),
    .red_credit(red_credit),
    .held(held),
    .held_next(held_next)
  );

  // Busy looks one cycle ahead. It is set when the next state holds a flit
  // that will still be in the slice, or will raise a pulse, a cycle later.
  // A write that waits for the pipeline to move counts as well.
  logic advance_next;

  assign advance_next = ready_next && !held_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= input_pending_next || accumulate_pending_next || held_next
              || (write_pending_next && !advance_next);
    end
  end

endmodule
