// Merge idle-edge lemma for the busy mutant

// Busy of every slice keeps the merge group's clock running too. Every
// merge register on that clock sits behind the gate of a slice queue entry
// (on red_valid) or the upstream data gate (on a take of the head). This
// lemma shows that both are shut on every edge that the merge group's gate
// would block, given the slice's own lemma that red_valid follows a cycle
// of busy.
module merge_m23_lemma #(
  parameter bit SLICE_LEMMA = 1'b1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [3:0]           slice_busy,
  input  logic [3:0]           red_valid,
  input  logic [3:0][2:0]      red_oct,
  input  logic [3:0][7:0]      red_coll,
  input  logic [3:0][11:0]     red_chunk,
  input  logic [7:0]           oct_root,
  input  logic                 up_ready,
  input  logic                 multicast_take
);

  // An edge every second step, so that induction over steps also spans edges
  clock_toggle u_toggle (
    .clk(clk)
  );

  logic       work_next;
  logic       head_valid;
  logic       enable;
  logic [3:0] busy_before;

  rcn_merge u_merge (
    .clk(clk),
    .stage_clk(clk),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .slice_busy(slice_busy),
    .red_valid(red_valid),
    .red_oct(red_oct),
    .red_coll(red_coll),
    .red_chunk(red_chunk),
    .red_data('0),
    .red_credit(),
    .red_credit_next(),
    .oct_root(oct_root),
    .done_valid(),
    .done_oct(),
    .head_valid(head_valid),
    .head_root(),
    .head_coll(),
    .head_chunk(),
    .head_data(),
    .up_ready(up_ready),
    .multicast_take(multicast_take),
    .up_take(),
    .release_out(),
    .work_next(work_next)
  );

  // The node's reset_any also holds the first reset stage and the slice
  // copies, so this enable is shut more often than the node's.
  always_ff @(posedge clk) begin
    enable <= work_next || !reset_n;
    busy_before <= slice_busy;
  end

  // slice lemma: no reduced flit without busy a cycle ahead
  if (SLICE_LEMMA) begin : g_slice_lemma
    always_comb begin
      assume ((red_valid & ~busy_before) == 4'd0);
    end
  end

  // no queue entry write and no head to take on a blocked edge
  always_comb begin
    if (!enable) begin
      assert (red_valid == 4'd0);
      assert (!head_valid);
    end
  end

endmodule

// Without the slice lemma a reduced flit can meet a blocked edge
module merge_m23_free (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [3:0]           slice_busy,
  input  logic [3:0]           red_valid,
  input  logic [3:0][2:0]      red_oct,
  input  logic [3:0][7:0]      red_coll,
  input  logic [3:0][11:0]     red_chunk,
  input  logic [7:0]           oct_root,
  input  logic                 up_ready,
  input  logic                 multicast_take
);

  merge_m23_lemma #(
    .SLICE_LEMMA(1'b0)
  ) u_lemma (.*);

endmodule
