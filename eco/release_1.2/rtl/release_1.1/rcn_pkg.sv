// RCN shared definitions

package rcn_pkg;

  // flit format
  localparam int HDR_W = 24;
  localparam int DATA_W = 256;
  localparam int ELEMENTS = 16;

  localparam logic [3:0] TYPE_IDLE = 4'd0;
  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_RESULT = 4'd2;
  localparam logic [3:0] TYPE_CFG_WR = 4'd3;
  localparam logic [3:0] TYPE_CFG_RD = 4'd4;
  localparam logic [3:0] TYPE_CFG_RSP = 4'd5;

  // slots and queues
  localparam int DIES = 4;
  localparam int SLICES = 4;
  localparam int SLOTS = 128;
  localparam int OCT_ENTRIES = 8;
  localparam int INGRESS_DEPTH = 6;
  localparam int SLICE_CREDITS = 4;
  localparam int MERGE_CREDITS = 2;
  localparam int EGRESS_DEPTH = 128;

  // reset timing at the ports
  localparam int CREDIT_HOLDOFF = 16;
  localparam int CREDIT_ACCEPT = 4;

  // register addresses
  localparam logic [11:0] ADDR_DESC_A = 12'h000;
  localparam logic [11:0] ADDR_DESC_B = 12'h001;
  localparam logic [11:0] ADDR_OPEN = 12'h010;
  localparam logic [11:0] ADDR_OCT_VALID = 12'h011;
  localparam logic [11:0] ADDR_ERR_UNOPEN = 12'h020;
  localparam logic [11:0] ADDR_ERR_RANGE = 12'h021;
  localparam logic [11:0] ADDR_ERR_MEMBER = 12'h022;
  localparam logic [11:0] ADDR_ERR_DUP = 12'h023;
  localparam logic [11:0] ADDR_ERR_GEN = 12'h024;
  localparam logic [11:0] ADDR_ERR_OPEN = 12'h025;
  localparam logic [11:0] ADDR_ERR_TYPE = 12'h026;

  // OPEN status codes
  localparam logic [2:0] OPEN_OK = 3'd0;
  localparam logic [2:0] OPEN_ENTRY_BUSY = 3'd1;
  localparam logic [2:0] OPEN_ALREADY_OPEN = 3'd2;
  localparam logic [2:0] OPEN_OVERLAP = 3'd3;
  localparam logic [2:0] OPEN_PAST_END = 3'd4;
  localparam logic [2:0] OPEN_BAD_DESCRIPTOR = 3'd5;

endpackage
