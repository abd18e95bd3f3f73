// Ingress crossbar

module rcn_crossbar
  import rcn_pkg::*;
(
  input  logic                          clk,
  input  logic                          stage_clk,
  input  logic                          reset_n,
  input  logic                          test_enable,

  input  logic [SLICES-1:0][DIES-1:0]   grant_die,
  input  logic [SLICES-1:0]             grant_init,

  input  logic [DIES-1:0][6:0]          lookup_slot,
  input  logic [DIES-1:0][1:0]          lookup_gen,
  input  logic [DIES-1:0][3:0]          lookup_mask,
  input  logic [DIES-1:0][2:0]          lookup_oct,
  input  logic [DIES-1:0][2:0]          lookup_window_log2,
  input  logic [DIES-1:0][7:0]          lookup_coll,
  input  logic [DIES-1:0][11:0]         lookup_chunk,

  input  logic [DIES-1:0][DATA_W-1:0]   flit_data,

  input  logic [6:0]                    init_base,
  input  logic [2:0]                    init_window_log2,
  input  logic [3:0]                    init_mask,
  input  logic [2:0]                    init_oct,
  input  logic [7:0]                    init_coll,

  output logic [SLICES-1:0]             xin_valid,
  output logic [SLICES-1:0]             xin_init,
  output logic [SLICES-1:0][6:0]        xin_slot,
  output logic [SLICES-1:0][2:0]        xin_window_log2,
  output logic [SLICES-1:0][1:0]        xin_gen,
  output logic [SLICES-1:0][1:0]        xin_die,
  output logic [SLICES-1:0][3:0]        xin_mask,
  output logic [SLICES-1:0][2:0]        xin_oct,
  output logic [SLICES-1:0][7:0]        xin_coll,
  output logic [SLICES-1:0][11:0]       xin_chunk,
  output logic [SLICES-1:0][DATA_W-1:0] xin_data
);

  logic [SLICES-1:0]             grant_any;
  logic [SLICES-1:0]             bus_clk;
  logic [SLICES-1:0][6:0]        slot_next;
  logic [SLICES-1:0][2:0]        window_log2_next;
  logic [SLICES-1:0][1:0]        gen_next;
  logic [SLICES-1:0][1:0]        die_next;
  logic [SLICES-1:0][3:0]        mask_next;
  logic [SLICES-1:0][2:0]        oct_next;
  logic [SLICES-1:0][7:0]        coll_next;
  logic [SLICES-1:0][11:0]       chunk_next;
  logic [SLICES-1:0][DATA_W-1:0] data_next;

  // Keep the partial picks as nets, so that synthesis cannot regroup the
  // terms of a slice's selection across a cut.
  (* keep *) logic [SLICES-1:0][DATA_W-1:0] far_pick;
  (* keep *) logic [DATA_W-1:0]             slice0_pick;
  (* keep *) logic [DATA_W-1:0]             slice3_pick;

  // select the granted header for each slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      grant_any[slice] = grant_init[slice] || grant_die[slice] != '0;
      slot_next[slice] = {7{grant_init[slice]}} & init_base;
      window_log2_next[slice] = {3{grant_init[slice]}} & init_window_log2;
      gen_next[slice] = '0;
      die_next[slice] = '0;
      mask_next[slice] = {4{grant_init[slice]}} & init_mask;
      oct_next[slice] = {3{grant_init[slice]}} & init_oct;
      coll_next[slice] = {8{grant_init[slice]}} & init_coll;
      chunk_next[slice] = '0;
      for (int die = 0; die < DIES; die++) begin
        slot_next[slice] = slot_next[slice] | ({7{grant_die[slice][die]}} & lookup_slot[die]);
        window_log2_next[slice] = window_log2_next[slice] | ({3{grant_die[slice][die]}} & lookup_window_log2[die]);
        gen_next[slice] = gen_next[slice] | ({2{grant_die[slice][die]}} & lookup_gen[die]);
        die_next[slice] = die_next[slice] | ({2{grant_die[slice][die]}} & 2'(die));
        mask_next[slice] = mask_next[slice] | ({4{grant_die[slice][die]}} & lookup_mask[die]);
        oct_next[slice] = oct_next[slice] | ({3{grant_die[slice][die]}} & lookup_oct[die]);
        coll_next[slice] = coll_next[slice] | ({8{grant_die[slice][die]}} & lookup_coll[die]);
        chunk_next[slice] = chunk_next[slice] | ({12{grant_die[slice][die]}} & lookup_chunk[die]);
      end
    end
  end

  // Select the data in steps by half (dies and slices 0 and 1 west, 2 and 3
  // east), so that a die's flit stays beside its die. Between dies 0 and 1
  // only die 0's flit and slice 0's pick of dies 1 to 3 cross, and the centre
  // carries only the four picks from the far half. The east mirrors the west.
  assign far_pick[0] = ({DATA_W{grant_die[0][2]}} & flit_data[2]) | ({DATA_W{grant_die[0][3]}} & flit_data[3]);
  assign far_pick[1] = ({DATA_W{grant_die[1][2]}} & flit_data[2]) | ({DATA_W{grant_die[1][3]}} & flit_data[3]);
  assign far_pick[2] = ({DATA_W{grant_die[2][0]}} & flit_data[0]) | ({DATA_W{grant_die[2][1]}} & flit_data[1]);
  assign far_pick[3] = ({DATA_W{grant_die[3][0]}} & flit_data[0]) | ({DATA_W{grant_die[3][1]}} & flit_data[1]);

  // pick of an outer slice from the three other dies
  assign slice0_pick = ({DATA_W{grant_die[0][1]}} & flit_data[1]) | far_pick[0];
  assign slice3_pick = ({DATA_W{grant_die[3][2]}} & flit_data[2]) | far_pick[3];

  // join the near dies
  assign data_next[0] = ({DATA_W{grant_die[0][0]}} & flit_data[0]) | slice0_pick;
  assign data_next[1] = ({DATA_W{grant_die[1][0]}} & flit_data[0]) | ({DATA_W{grant_die[1][1]}} & flit_data[1]) | far_pick[1];
  assign data_next[2] = ({DATA_W{grant_die[2][2]}} & flit_data[2]) | ({DATA_W{grant_die[2][3]}} & flit_data[3]) | far_pick[2];
  assign data_next[3] = ({DATA_W{grant_die[3][3]}} & flit_data[3]) | slice3_pick;

  // stage 3 output registers, which drive the slice pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xin_valid <= '0;
      xin_init <= '0;
    end else begin
      xin_valid <= grant_any;
      xin_init <= grant_init;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_bus
    rcn_clock_gate u_bus_gate (
      .clk(stage_clk),
      .enable(grant_any[slice]),
      .test_enable(test_enable),
      .gated_clk(bus_clk[slice])
    );

    logic [6:0]        stored_slot;
    logic [2:0]        stored_window_log2;
    logic [1:0]        stored_gen;
    logic [1:0]        stored_die;
    logic [3:0]        stored_mask;
    logic [2:0]        stored_oct;
    logic [7:0]        stored_coll;
    logic [11:0]       stored_chunk;
    logic [DATA_W-1:0] stored_data;

    always_ff @(posedge bus_clk[slice]) begin
      stored_slot <= slot_next[slice];
      stored_window_log2 <= window_log2_next[slice];
      stored_gen <= gen_next[slice];
      stored_die <= die_next[slice];
      stored_mask <= mask_next[slice];
      stored_oct <= oct_next[slice];
      stored_coll <= coll_next[slice];
      stored_chunk <= chunk_next[slice];
      stored_data <= data_next[slice];
    end

    assign xin_slot[slice] = stored_slot;
    assign xin_window_log2[slice] = stored_window_log2;
    assign xin_gen[slice] = stored_gen;
    assign xin_die[slice] = stored_die;
    assign xin_mask[slice] = stored_mask;
    assign xin_oct[slice] = stored_oct;
    assign xin_coll[slice] = stored_coll;
    assign xin_chunk[slice] = stored_chunk;
    assign xin_data[slice] = stored_data;
  end

endmodule
