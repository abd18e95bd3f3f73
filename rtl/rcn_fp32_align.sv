// FP32 mantissa alignment

module rcn_fp32_align (
  input  logic [23:0] mantissa,
  input  logic [7:0]  shift,
  output logic [25:0] aligned,
  output logic        sticky
);

  logic        shift_out;
  logic [23:0] lost_mask;

  assign shift_out = shift[7:5] != 3'd0;

  // find the sticky bit from the shift amount, beside the shifter
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = shift_out || ({3'd0, shift[4:0]} > 8'(i + 2));
    end
  end

  assign aligned = shift_out ? 26'd0 : {mantissa, 2'b00} >> shift[4:0];
  assign sticky = (mantissa & lost_mask) != 24'd0;

endmodule
