// Adder mutant miters

// m30 against the clean adder, BF16 addend
module miter30 (
  input  logic [31:0] a,
  input  logic [15:0] addend,
  output logic        differ
);
  logic [31:0] sum_clean;
  logic [31:0] sum_mutant;

  add_clean u_clean (.a(a), .b({addend, 16'd0}), .sum(sum_clean));
  add_m30 u_mutant (.a(a), .b({addend, 16'd0}), .sum(sum_mutant));

  assign differ = sum_clean != sum_mutant;
endmodule

// m30 against the clean adder, any FP32 addend
module miter30b (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        differ
);
  logic [31:0] sum_clean;
  logic [31:0] sum_mutant;

  add_clean u_clean (.a(a), .b(b), .sum(sum_clean));
  add_m30 u_mutant (.a(a), .b(b), .sum(sum_mutant));

  assign differ = sum_clean != sum_mutant;
endmodule

// m29 against the clean adder, BF16 addend
module miter29 (
  input  logic [31:0] a,
  input  logic [15:0] addend,
  output logic        differ,
  output logic        odd_nan_out
);
  logic [31:0] sum_clean;
  logic [31:0] sum_mutant;

  add_clean u_clean (.a(a), .b({addend, 16'd0}), .sum(sum_clean));
  add_m29 u_mutant (.a(a), .b({addend, 16'd0}), .sum(sum_mutant));

  assign differ = sum_clean != sum_mutant;

  // flag a NaN result other than 7FC00000
  assign odd_nan_out = sum_clean[30:23] == 8'hFF && sum_clean[22:0] != 23'd0 && sum_clean != 32'h7FC0_0000;
endmodule

// m29 differences outside the running sum 7F800400 or FF800400
module miter29b (
  input  logic [31:0] a,
  input  logic [15:0] addend,
  output logic        bad
);
  logic [31:0] sum_clean;
  logic [31:0] sum_mutant;

  add_clean u_clean (.a(a), .b({addend, 16'd0}), .sum(sum_clean));
  add_m29 u_mutant (.a(a), .b({addend, 16'd0}), .sum(sum_mutant));

  assign bad = sum_clean != sum_mutant && a[30:0] != 31'h7F80_0400;
endmodule
