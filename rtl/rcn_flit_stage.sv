// Die flit payload stage

module rcn_flit_stage
  import rcn_pkg::*;
(
  input  logic              stage_clk,
  input  logic              test_enable,
  input  logic              pop_flit,
  input  logic [DATA_W-1:0] head_data,
  output logic [DATA_W-1:0] flit_data
);

  logic payload_clk;

  // gate by the pop
  rcn_clock_gate u_payload_gate (
    .clk(stage_clk),
    .enable(pop_flit),
    .test_enable(test_enable),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    flit_data <= head_data;
  end

endmodule
