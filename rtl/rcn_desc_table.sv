// Descriptor table

module rcn_desc_table (
  input  logic        clk,

  input  logic        config_enable,
  input  logic        config_half,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [63:0] config_write_data,

  input  logic        multicast_read,
  input  logic [7:0]  multicast_address,

  output logic [63:0] half_a,
  output logic [63:0] half_b
);

  logic       config_b;
  logic [7:0] address_b;

  // half A serves the decoder alone
  rcn_ram_256x64 u_half_a (
    .clk(clk),
    .enable(config_enable && !config_half),
    .write_enable(config_write),
    .address(config_address),
    .write_data(config_write_data),
    .read_data(half_a)
  );

  // half B: the decoder goes first, and the multicast waits for that cycle
  assign config_b = config_enable && config_half;
  assign address_b = config_b ? config_address : multicast_address;

  rcn_ram_256x64 u_half_b (
    .clk(clk),
    .enable(config_b || multicast_read),
    .write_enable(config_b && config_write),
    .address(address_b),
    .write_data(config_write_data),
    .read_data(half_b)
  );

endmodule
