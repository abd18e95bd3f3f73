// Bitmap lost-reset miter

module bitmap_m94_miter #(
  parameter bit PROTOCOL = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       check,
  input  logic       head_init,
  input  logic [6:0] head_slot,
  input  logic [2:0] head_window_log2,
  input  logic [1:0] head_gen,
  input  logic [1:0] head_die,
  input  logic [3:0] head_mask
);

  localparam int SLOT = 50;

  logic [7:0] clean_out;
  logic [7:0] mutant_out;

  rcn_slice_bitmap u_clean (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .check(check),
    .head_init(head_init),
    .head_slot(head_slot),
    .head_window_log2(head_window_log2),
    .head_gen(head_gen),
    .head_die(head_die),
    .head_mask(head_mask),
    .accept(clean_out[0]),
    .first(clean_out[1]),
    .complete(clean_out[2]),
    .read_enable(clean_out[3]),
    .ack_valid(clean_out[4]),
    .ack_complete(clean_out[5]),
    .err_dup(clean_out[6]),
    .err_gen(clean_out[7])
  );

  bitmap_m94 u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .check(check),
    .head_init(head_init),
    .head_slot(head_slot),
    .head_window_log2(head_window_log2),
    .head_gen(head_gen),
    .head_die(head_die),
    .head_mask(head_mask),
    .accept(mutant_out[0]),
    .first(mutant_out[1]),
    .complete(mutant_out[2]),
    .read_enable(mutant_out[3]),
    .ack_valid(mutant_out[4]),
    .ack_complete(mutant_out[5]),
    .err_dup(mutant_out[6]),
    .err_gen(mutant_out[7])
  );

  // Track whether an initialization has covered the slot since the last
  // reset edge. The top sends DATA for a slot only after the OPEN that
  // initialized its window, and a reset closes every collective.
  logic initialized;
  logic covered;

  assign covered = ((7'(SLOT) - head_slot) >> head_window_log2) == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initialized <= 1'b0;
    end else if (check && head_init && covered) begin
      initialized <= 1'b1;
    end
  end

  if (PROTOCOL) begin : g_protocol
    always_comb begin
      assume (!(check && !head_init && head_slot == 7'(SLOT) && !initialized));
    end
  end

  // Check outputs are used only for DATA checks, the acknowledgements always.
  always_comb begin
    if (check && !head_init) begin
      assert (clean_out[3:0] == mutant_out[3:0]);
    end
    assert (clean_out[7:4] == mutant_out[7:4]);
  end

  // every other slot, and this one once initialized, hold the same state
  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      if (slot != SLOT || initialized) begin
        assert (u_clean.arrival[slot] == u_mutant.arrival[slot]);
        assert (u_clean.generation[slot] == u_mutant.generation[slot]);
      end
    end
  end

endmodule

// Without the protocol a DATA flit meets the slot's state from before the reset
module bitmap_m94_open (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       check,
  input  logic       head_init,
  input  logic [6:0] head_slot,
  input  logic [2:0] head_window_log2,
  input  logic [1:0] head_gen,
  input  logic [1:0] head_die,
  input  logic [3:0] head_mask
);

  bitmap_m94_miter #(
    .PROTOCOL(1'b0)
  ) u_miter (.*);

endmodule
