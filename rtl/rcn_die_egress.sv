// Die egress port

module rcn_die_egress
  import rcn_pkg::*;
(
  input  logic              clk,
  input  logic              port_clk,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic              credit_accept,

  input  logic              result_valid,
  input  logic [7:0]        result_coll,
  input  logic [11:0]       result_chunk,
  input  logic [DATA_W-1:0] result_data,
  output logic              result_take,

  input  logic              response_valid,
  input  logic [7:0]        response_coll,
  input  logic [11:0]       response_chunk,
  input  logic [64:0]       response_data,
  output logic              response_take,

  output logic [HDR_W-1:0]  out_hdr,
  output logic [DATA_W-1:0] out_data,
  input  logic              out_credit
);

  logic        ready;
  logic        last_result;
  logic [3:0]  out_type;
  logic [7:0]  out_coll;
  logic [11:0] out_chunk;
  logic        data_clk;

  rcn_link_credits u_credits (
    .clk(clk),
    .reset_n(reset_n),
    .credit_accept(credit_accept),
    .credit_in(out_credit),
    .send(result_take || response_take),
    .ready(ready)
  );

  // RESULT and CFG_RSP take turns when both wait
  assign result_take = ready && result_valid && !(response_valid && last_result);
  assign response_take = ready && response_valid && !result_take;

  // The header runs on the free clock so that it is known from reset on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_result <= 1'b0;
      out_type <= TYPE_IDLE;
      out_coll <= '0;
      out_chunk <= '0;
    end else begin
      if (result_take || response_take) begin
        last_result <= result_take;
      end
      if (result_take) begin
        out_type <= TYPE_RESULT;
        out_coll <= result_coll;
        out_chunk <= result_chunk;
      end else if (response_take) begin
        out_type <= TYPE_CFG_RSP;
        out_coll <= response_coll;
        out_chunk <= response_chunk;
      end else begin
        out_type <= TYPE_IDLE;
      end
    end
  end

  rcn_clock_gate u_data_gate (
    .clk(port_clk),
    .enable(result_take || response_take),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= result_take ? result_data : DATA_W'(response_data);
  end

  assign out_hdr = {out_type, out_coll, out_chunk};

endmodule
