// Denormal flush to signed zero

module rcn_fp_flush #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] flushed
);

  // BF16 and FP32 both keep an 8-bit exponent below the sign.
  logic zero;

  assign zero = value[WIDTH-2 -: 8] == 8'd0;
  assign flushed = zero ? {value[WIDTH-1], {(WIDTH-1){1'b0}}} : value;

endmodule
