// Group clock gate

module rcn_group_gate (
  input  logic clk,
  input  logic work_next,
  input  logic hold_open,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable;

  // register the enable one cycle ahead of the edge it passes
  always_ff @(posedge clk) begin
    enable <= work_next || hold_open;
  end

  rcn_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

endmodule
