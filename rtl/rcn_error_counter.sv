// Saturating error counter

module rcn_error_counter #(
  parameter int EVENTS = 4
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [EVENTS-1:0] events,
  input  logic              clear,
  output logic [15:0]       count
);

  logic [2:0]  increment;
  logic [16:0] sum;

  // add the events of one cycle
  always_comb begin
    increment = '0;
    for (int index = 0; index < EVENTS; index++) begin
      increment = increment + 3'(events[index]);
    end
  end

  assign sum = {1'b0, count} + {14'd0, increment};

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
