// Reset pipeline

module rcn_reset
  import rcn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              reset_n,
  output logic [SLICES-1:0] slice_reset_n,
  output logic              reset_any,
  output logic              credit_accept,
  output logic              credit_release,
  output logic              ingress_open
);

  logic       reset_early_n;
  logic [4:0] release_count;

  // register the pin twice, then once more for each slice
  always_ff @(posedge clk) begin
    reset_early_n <= rst_n;
    reset_n <= reset_early_n;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_reset_n[slice] <= reset_n;
    end
  end

  // keep every clock gate open while a stage is low
  assign reset_any = !reset_early_n || !reset_n || !(&slice_reset_n);

  // count cycles after release, saturating
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_count <= '0;
    end else if (release_count != 5'd31) begin
      release_count <= release_count + 5'd1;
    end
  end

  // After edge R + k the count holds k - 1. The flags below are set so that
  // egress credits count from edge R + 4 and ingress flits are taken from
  // edge R + 17. The release flag is a single cycle ahead of the credit
  // registers, so that the initial pulses follow edges R + 16 to R + 21.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_accept <= 1'b0;
      credit_release <= 1'b0;
      ingress_open <= 1'b0;
    end else begin
      credit_accept <= release_count >= 5'(CREDIT_ACCEPT - 2);
      credit_release <= release_count == 5'(CREDIT_HOLDOFF - 3);
      ingress_open <= release_count >= 5'(CREDIT_HOLDOFF - 2);
    end
  end

endmodule
