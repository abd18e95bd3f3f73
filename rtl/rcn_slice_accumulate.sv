// Slice accumulate pipeline

module rcn_slice_accumulate #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         advance,
  output logic         ready,

  input  logic         check,
  input  logic         accept,
  input  logic         first,
  input  logic         complete,
  input  logic         read_enable,
  input  logic [6:0]   head_slot,
  input  logic [22:0]  head_meta,
  input  logic [255:0] head_data,

  output logic         sum_valid,
  output logic         sum_complete,
  output logic [22:0]  sum_meta,
  output logic [511:0] sum,

  output logic         ready_next,
  output logic         pending_next,
  output logic         write_pending_next
);

  localparam int ELEMENTS = rcn_pkg::ELEMENTS;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  if (LANES != 16 && LANES != 8) begin : g_lanes_check
    $error("rcn_slice_accumulate: LANES must be 16 or 8");
  end

  // load the check register
  logic         check_valid;
  logic         check_first;
  logic         check_complete;
  logic [6:0]   check_slot;
  logic [22:0]  check_meta;
  logic [255:0] check_data;
  logic         check_forward_hit;
  logic [511:0] check_forward;
  logic         sum_write;
  logic [6:0]   sum_slot;
  logic         late_hit;

  // The sum leaving the write stage now is written on the same edge that
  // reads the store, and the read returns the old word, so keep a copy.
  assign sum_write = sum_valid && !sum_complete;
  assign late_hit = sum_write && (sum_slot == head_slot);

  logic check_clk;
  logic forward_clk;

  rcn_clock_gate u_check_gate (
    .clk(clk),
    .enable(check),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  rcn_clock_gate u_forward_gate (
    .clk(clk),
    .enable(check && late_hit),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge check_clk) begin
    check_first <= first;
    check_complete <= complete;
    check_slot <= head_slot;
    check_meta <= head_meta;
    check_data <= head_data;
    check_forward_hit <= late_hit;
  end

  always_ff @(posedge forward_clk) begin
    check_forward <= sum;
  end

  // capture the operand
  logic         operand_valid;
  logic         operand_complete;
  logic [6:0]   operand_slot;
  logic [22:0]  operand_meta;
  logic [255:0] operand_addend;
  logic [511:0] operand;
  logic [511:0] read_data;
  logic [511:0] lane_result;
  logic [511:0] captured;
  logic         loop_hit;
  logic         sum_hit;
  logic         check_valid_next;
  logic         operand_valid_next;
  logic         sum_valid_next;
  logic         sum_complete_next;

  assign loop_hit = operand_valid && (operand_slot == check_slot);
  assign sum_hit = sum_write && (sum_slot == check_slot);

  // Take the newest sum of the same slot, from the adder, the write stage
  // or the copy kept at the check, ahead of the store.
  always_comb begin
    if (check_first) begin
      captured = {ELEMENTS{NEGATIVE_ZERO}};
    end else if (loop_hit) begin
      captured = lane_result;
    end else if (sum_hit) begin
      captured = sum;
    end else if (check_forward_hit) begin
      captured = check_forward;
    end else begin
      captured = read_data;
    end
  end

  // flush denormal contributions before the adders
  logic [255:0] check_flushed;

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_flush
    rcn_fp_flush #(
      .WIDTH(16)
    ) u_flush (
      .value(check_data[16*element +: 16]),
      .flushed(check_flushed[16*element +: 16])
    );
  end

  logic operand_clk;

  rcn_clock_gate u_operand_gate (
    .clk(clk),
    .enable(advance && check_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_complete <= check_complete;
    operand_slot <= check_slot;
    operand_meta <= check_meta;
    operand_addend <= check_flushed;
    operand <= captured;
  end

  // add in every lane
  logic [32*LANES-1:0] lane_operand;
  logic [16*LANES-1:0] lane_addend;
  logic [32*LANES-1:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rcn_slice_lane u_lane (
      .operand(lane_operand[32*lane +: 32]),
      .addend(lane_addend[16*lane +: 16]),
      .sum(lane_sum[32*lane +: 32])
    );
  end

  if (LANES == ELEMENTS) begin : g_full
    assign ready = 1'b1;
    assign ready_next = 1'b1;
    assign lane_operand = operand;
    assign lane_addend = operand_addend;
    assign lane_result = lane_sum;
  end else begin : g_half
    // Half the lanes take two cycles a flit. The operand stage keeps the low
    // half in its first cycle and holds the pipeline for that cycle only, so
    // a flit finds the pipeline moving whenever the lanes are empty.
    logic         phase;
    logic [255:0] low_sum;
    logic         low_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= operand_valid && !advance;
      end
    end

    rcn_clock_gate u_low_gate (
      .clk(clk),
      .enable(operand_valid && !phase),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_sum <= lane_sum;
    end

    assign ready = !operand_valid || phase;
    assign ready_next = !operand_valid_next || (operand_valid && !advance);
    assign lane_operand = phase ? operand[511:256] : operand[255:0];
    assign lane_addend = phase ? operand_addend[255:128] : operand_addend[127:0];
    assign lane_result = {lane_sum, low_sum};
  end

  // load the write stage
  logic sum_clk;

  rcn_clock_gate u_sum_gate (
    .clk(clk),
    .enable(advance && operand_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_complete <= operand_complete;
    sum_slot <= operand_slot;
    sum_meta <= operand_meta;
    sum <= lane_result;
  end

  // read and write the accumulation store
  rcn_slice_store u_store (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(head_slot),
    .read_data(read_data),
    .write_enable(advance && sum_write),
    .write_address(sum_slot),
    .write_data(sum)
  );

  // update the stage valid bits
  assign check_valid_next = advance ? accept : check_valid;
  assign operand_valid_next = advance ? check_valid : operand_valid;
  assign sum_valid_next = advance ? operand_valid : sum_valid;
  assign sum_complete_next = (advance && operand_valid) ? operand_complete : sum_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      operand_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      check_valid <= check_valid_next;
      operand_valid <= operand_valid_next;
      sum_valid <= sum_valid_next;
    end
  end

  assign pending_next = check_valid_next || operand_valid_next || (sum_valid_next && sum_complete_next);
  assign write_pending_next = sum_valid_next && !sum_complete_next;

  // accept only in a checking cycle
  accept_with_check : assert property (@(posedge clk) disable iff (!rst_n)
    !accept || check);

endmodule
