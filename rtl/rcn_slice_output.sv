// Slice rounding and output register

module rcn_slice_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [22:0]  sum_meta,
  input  logic [511:0] sum,

  output logic         red_valid,
  output logic [2:0]   red_oct,
  output logic [7:0]   red_coll,
  output logic [11:0]  red_chunk,
  output logic [255:0] red_data,
  input  logic         red_credit,

  output logic         held,
  output logic         held_next
);

  localparam int ELEMENTS = rcn_pkg::ELEMENTS;

  // round every element to BF16
  logic [255:0] rounded;

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_round
    rcn_fp32_to_bf16 u_round (
      .value(sum[32*element +: 32]),
      .rounded(rounded[16*element +: 16])
    );
  end

  // load the output register
  logic output_clk;

  rcn_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {red_oct, red_coll, red_chunk} <= sum_meta;
    red_data <= rounded;
  end

  // Count merge credits. A flit without one waits in the register.
  logic [1:0] credits;
  logic       waiting;
  logic       send;
  logic [1:0] credits_next;

  assign waiting = load || held;
  assign send = waiting && (credits != 2'd0);
  assign held_next = waiting && (credits == 2'd0);
  assign credits_next = credits - {1'b0, send} + {1'b0, red_credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(rcn_pkg::MERGE_CREDITS);
      held <= 1'b0;
      red_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      held <= held_next;
      red_valid <= send;
    end
  end

  // the merge never returns more credits than it was given
  credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(red_credit && !send && credits == 2'(rcn_pkg::MERGE_CREDITS)));

  // a held flit stalls everything behind it
  load_while_held : assert property (@(posedge clk) disable iff (!rst_n)
    !(load && held));

endmodule
