// Slice adder lane

module rcn_slice_lane (
  input  logic [31:0] operand,
  input  logic [15:0] addend,
  output logic [31:0] sum
);

  // widen the BF16 addend exactly
  rcn_fp32_add u_add (
    .a(operand),
    .b({addend, 16'd0}),
    .sum(sum)
  );

endmodule
