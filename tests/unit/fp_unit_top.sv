// FP unit test top

module fp_unit_top (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum,
  input  logic [31:0] wide,
  output logic [15:0] narrow
);

  logic [31:0] flushed_a;
  logic [31:0] flushed_b;

  rcn_fp_flush #(.WIDTH(32)) u_flush_a (
    .value(a),
    .flushed(flushed_a)
  );

  rcn_fp_flush #(.WIDTH(32)) u_flush_b (
    .value(b),
    .flushed(flushed_b)
  );

  rcn_fp32_add u_add (
    .a(flushed_a),
    .b(flushed_b),
    .sum(sum)
  );

  rcn_fp32_to_bf16 u_round (
    .value(wide),
    .rounded(narrow)
  );

endmodule
