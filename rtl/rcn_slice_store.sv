// Slice accumulation store

module rcn_slice_store (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [511:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data
);

  // Macro m holds elements 2m and 2m+1 of every slot.
  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    rcn_regfile_128x64 u_regfile (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*macro +: 64]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[64*macro +: 64])
    );
  end

endmodule
