// Egress credit counter

module rcn_link_credits (
  input  logic clk,
  input  logic reset_n,
  input  logic credit_accept,
  input  logic credit_in,
  input  logic send,
  output logic ready
);

  logic       credit_seen;
  logic [7:0] credits;

  // capture the pin, then count what arrives once the link is accepted
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_seen <= 1'b0;
      credits <= '0;
    end else begin
      credit_seen <= credit_in;
      credits <= credits + 8'(credit_seen && credit_accept) - 8'(send);
    end
  end

  // a credit captured at the last edge can be spent at once
  assign ready = credits != 8'd0 || (credit_seen && credit_accept);

endmodule
