// FP32 to BF16 rounding

module rcn_fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic       zero;
  logic       nan;
  logic       round_up;
  logic [15:0] incremented;

  assign zero = value[30:23] == 8'd0;
  assign nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);

  // Round to nearest even on bit 16. A carry into the exponent gives infinity.
  assign round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);
  assign incremented = value[31:16] + {15'd0, round_up};

  always_comb begin
    if (nan) begin
      rounded = 16'h7FC0;
    end else if (zero) begin
      rounded = {value[31], 15'd0};
    end else begin
      rounded = incremented;
    end
  end

endmodule
