// Upstream egress port

module rcn_up_egress
  import rcn_pkg::*;
(
  input  logic              clk,
  input  logic              port_clk,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic              credit_accept,

  input  logic              take,
  input  logic [7:0]        take_coll,
  input  logic [11:0]       take_chunk,
  input  logic [DATA_W-1:0] take_data,
  output logic              ready,

  output logic [HDR_W-1:0]  up_out_hdr,
  output logic [DATA_W-1:0] up_out_data,
  input  logic              up_out_credit
);

  logic [3:0]  out_type;
  logic [7:0]  out_coll;
  logic [11:0] out_chunk;
  logic        data_clk;

  rcn_link_credits u_credits (
    .clk(clk),
    .reset_n(reset_n),
    .credit_accept(credit_accept),
    .credit_in(up_out_credit),
    .send(take),
    .ready(ready)
  );

  // The header runs on the free clock so that it is known from reset on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_type <= TYPE_IDLE;
      out_coll <= '0;
      out_chunk <= '0;
    end else begin
      out_type <= take ? TYPE_DATA : TYPE_IDLE;
      if (take) begin
        out_coll <= take_coll;
        out_chunk <= take_chunk;
      end
    end
  end

  rcn_clock_gate u_data_gate (
    .clk(port_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    up_out_data <= take_data;
  end

  assign up_out_hdr = {out_type, out_coll, out_chunk};

endmodule
