// RCN reduction node

module rcn_node
  import rcn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [HDR_W-1:0]  d0_in_hdr,
  input  logic [DATA_W-1:0] d0_in_data,
  output logic              d0_in_credit,
  output logic [HDR_W-1:0]  d0_out_hdr,
  output logic [DATA_W-1:0] d0_out_data,
  input  logic              d0_out_credit,

  input  logic [HDR_W-1:0]  d1_in_hdr,
  input  logic [DATA_W-1:0] d1_in_data,
  output logic              d1_in_credit,
  output logic [HDR_W-1:0]  d1_out_hdr,
  output logic [DATA_W-1:0] d1_out_data,
  input  logic              d1_out_credit,

  input  logic [HDR_W-1:0]  d2_in_hdr,
  input  logic [DATA_W-1:0] d2_in_data,
  output logic              d2_in_credit,
  output logic [HDR_W-1:0]  d2_out_hdr,
  output logic [DATA_W-1:0] d2_out_data,
  input  logic              d2_out_credit,

  input  logic [HDR_W-1:0]  d3_in_hdr,
  input  logic [DATA_W-1:0] d3_in_data,
  output logic              d3_in_credit,
  output logic [HDR_W-1:0]  d3_out_hdr,
  output logic [DATA_W-1:0] d3_out_data,
  input  logic              d3_out_credit,

  output logic [HDR_W-1:0]  up_out_hdr,
  output logic [DATA_W-1:0] up_out_data,
  input  logic              up_out_credit,
  input  logic [HDR_W-1:0]  up_in_hdr,
  input  logic [DATA_W-1:0] up_in_data,
  output logic              up_in_credit,

  input  logic              scan_en,
  input  logic [19:0]       scan_in,
  output logic [19:0]       scan_out
);

  // reset and gating
  logic                                reset_n;
  logic [SLICES-1:0]                   slice_reset_n;
  logic                                reset_any;
  logic                                credit_accept;
  logic                                credit_release;
  logic                                ingress_open;
  logic                                ingress_clk;
  logic                                allocator_clk;
  logic                                merge_clk;
  logic                                multicast_clk;
  logic                                config_clk;
  logic [SLICES-1:0]                   slice_clk;
  logic [SLICES-1:0]                   slice_work_next;
  logic [SLICES-1:0]                   slice_grant;
  logic [SLICES-1:0]                   red_credit_next;

  // die ports
  logic [DIES-1:0][HDR_W-1:0]          die_in_hdr;
  logic [DIES-1:0][DATA_W-1:0]         die_in_data;
  logic [DIES-1:0]                     die_in_credit;
  logic [DIES-1:0][HDR_W-1:0]          die_out_hdr;
  logic [DIES-1:0][DATA_W-1:0]         die_out_data;
  logic [DIES-1:0]                     die_out_credit;

  // die ingress heads
  logic [DIES-1:0]                     head_flit;
  logic [DIES-1:0]                     head_config;
  logic [DIES-1:0]                     head_write;
  logic [DIES-1:0][7:0]                head_coll;
  logic [DIES-1:0][11:0]               head_chunk;
  logic [DIES-1:0][DATA_W-1:0]         head_data;
  logic [DIES-1:0][63:0]               head_config_data;
  logic [DIES-1:0][DATA_W-1:0]         flit_data;
  logic [DIES-1:0]                     pop_flit;
  logic [DIES-1:0]                     pop_config;
  logic [DIES:0]                       type_error;
  logic [DIES-1:0]                     port_busy_next;
  logic [DIES-1:0]                     head_busy_next;

  // upstream ingress head
  logic                                up_head_flit;
  logic [7:0]                          up_head_coll;
  logic [11:0]                         up_head_chunk;
  logic [DATA_W-1:0]                   up_head_data;
  logic                                up_pop;
  logic                                up_port_busy_next;
  logic                                up_head_busy_next;

  // open-collective table
  logic [OCT_ENTRIES-1:0]              oct_valid;
  logic [OCT_ENTRIES-1:0][7:0]         oct_coll;
  logic [OCT_ENTRIES-1:0][6:0]         oct_base;
  logic [OCT_ENTRIES-1:0][2:0]         oct_window_log2;
  logic [OCT_ENTRIES-1:0]              oct_root;
  logic                                oct_commit;
  logic [2:0]                          open_entry;
  logic [7:0]                          open_coll;
  logic [3:0]                          open_member;
  logic                                open_root;
  logic [12:0]                         open_chunks;
  logic [6:0]                          open_base;
  logic [2:0]                          open_window_log2;
  logic                                init_start;
  logic                                init_busy;
  logic                                done_valid;
  logic [2:0]                          done_oct;

  // stage 2 and 3
  logic [DIES-1:0][6:0]                lookup_slot;
  logic [DIES-1:0][1:0]                lookup_gen;
  logic [DIES-1:0][3:0]                lookup_mask;
  logic [DIES-1:0][2:0]                lookup_oct;
  logic [DIES-1:0][2:0]                lookup_window_log2;
  logic [DIES-1:0][7:0]                lookup_coll;
  logic [DIES-1:0][11:0]               lookup_chunk;
  logic [SLICES-1:0][DIES-1:0]         grant_die;
  logic [SLICES-1:0]                   grant_init;
  logic                                allocator_work_next;

  // slice buses
  logic [SLICES-1:0]                   xin_valid;
  logic [SLICES-1:0]                   xin_init;
  logic [SLICES-1:0][6:0]              xin_slot;
  logic [SLICES-1:0][2:0]              xin_window_log2;
  logic [SLICES-1:0][1:0]              xin_gen;
  logic [SLICES-1:0][1:0]              xin_die;
  logic [SLICES-1:0][3:0]              xin_mask;
  logic [SLICES-1:0][2:0]              xin_oct;
  logic [SLICES-1:0][7:0]              xin_coll;
  logic [SLICES-1:0][11:0]             xin_chunk;
  logic [SLICES-1:0][DATA_W-1:0]       xin_data;
  logic [SLICES-1:0]                   xin_credit;
  logic [SLICES-1:0]                   red_valid;
  logic [SLICES-1:0][2:0]              red_oct;
  logic [SLICES-1:0][7:0]              red_coll;
  logic [SLICES-1:0][11:0]             red_chunk;
  logic [SLICES-1:0][DATA_W-1:0]       red_data;
  logic [SLICES-1:0]                   red_credit;
  logic [SLICES-1:0]                   ack_valid;
  logic [SLICES-1:0]                   ack_complete;
  logic [SLICES-1:0]                   err_dup;
  logic [SLICES-1:0]                   err_gen;
  logic [SLICES-1:0]                   slice_busy;
  logic [SLICES-1:0][3:0]              slice_scan_out;

  // egress merge
  logic                                merge_valid;
  logic                                merge_root;
  logic [7:0]                          merge_coll;
  logic [11:0]                         merge_chunk;
  logic [DATA_W-1:0]                   merge_data;
  logic                                up_ready;
  logic                                up_take;
  logic                                local_take;
  logic                                release_out;
  logic                                merge_work_next;

  // multicast and descriptor table
  logic                                table_enable;
  logic                                table_half;
  logic                                table_write;
  logic [7:0]                          table_address;
  logic [63:0]                         table_write_data;
  logic                                table_busy;
  logic                                multicast_read;
  logic [7:0]                          multicast_address;
  logic [63:0]                         half_a;
  logic [63:0]                         half_b;
  logic [DIES-1:0]                     result_valid;
  logic [7:0]                          result_coll;
  logic [11:0]                         result_chunk;
  logic [DATA_W-1:0]                   result_data;
  logic [DIES-1:0]                     result_take;
  logic                                multicast_work_next;

  // configuration
  logic [6:0][15:0]                    counters;
  logic [6:0]                          counter_clear;
  logic                                open_error;
  logic [DIES-1:0]                     response_valid;
  logic [7:0]                          response_coll;
  logic [11:0]                         response_chunk;
  logic [64:0]                         response_data;
  logic [DIES-1:0]                     response_take;
  logic                                response_next;
  logic                                config_work_next;

  // gather the die ports
  assign die_in_hdr[0] = d0_in_hdr;
  assign die_in_data[0] = d0_in_data;
  assign d0_in_credit = die_in_credit[0];
  assign d0_out_hdr = die_out_hdr[0];
  assign d0_out_data = die_out_data[0];
  assign die_out_credit[0] = d0_out_credit;

  assign die_in_hdr[1] = d1_in_hdr;
  assign die_in_data[1] = d1_in_data;
  assign d1_in_credit = die_in_credit[1];
  assign d1_out_hdr = die_out_hdr[1];
  assign d1_out_data = die_out_data[1];
  assign die_out_credit[1] = d1_out_credit;

  assign die_in_hdr[2] = d2_in_hdr;
  assign die_in_data[2] = d2_in_data;
  assign d2_in_credit = die_in_credit[2];
  assign d2_out_hdr = die_out_hdr[2];
  assign d2_out_data = die_out_data[2];
  assign die_out_credit[2] = d2_out_credit;

  assign die_in_hdr[3] = d3_in_hdr;
  assign die_in_data[3] = d3_in_data;
  assign d3_in_credit = die_in_credit[3];
  assign d3_out_hdr = die_out_hdr[3];
  assign d3_out_data = die_out_data[3];
  assign die_out_credit[3] = d3_out_credit;

  // reset pipeline
  rcn_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_n),
    .slice_reset_n(slice_reset_n),
    .reset_any(reset_any),
    .credit_accept(credit_accept),
    .credit_release(credit_release),
    .ingress_open(ingress_open)
  );

  // top group clock gates
  rcn_group_gate u_gate_ingress (
    .clk(clk),
    .work_next(port_busy_next != '0),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(ingress_clk)
  );

  rcn_group_gate u_gate_allocator (
    .clk(clk),
    .work_next(allocator_work_next),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(allocator_clk)
  );

  rcn_group_gate u_gate_merge (
    .clk(clk),
    .work_next(merge_work_next),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  // the multicast group also holds the upstream queue and the die egress data
  rcn_group_gate u_gate_multicast (
    .clk(clk),
    .work_next(multicast_work_next || up_port_busy_next || up_head_busy_next || merge_work_next || response_next),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(multicast_clk)
  );

  rcn_group_gate u_gate_config (
    .clk(clk),
    .work_next(config_work_next),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // slice root gates: a grant, a flit on the bus, busy or a credit to deliver
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_grant[slice] = grant_init[slice] || grant_die[slice] != '0;
    end
  end

  assign slice_work_next = slice_grant | xin_valid | slice_busy | red_credit_next;

  rcn_group_gate u_gate_slice0 (
    .clk(clk),
    .work_next(slice_work_next[0]),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(slice_clk[0])
  );

  rcn_group_gate u_gate_slice1 (
    .clk(clk),
    .work_next(slice_work_next[1]),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(slice_clk[1])
  );

  rcn_group_gate u_gate_slice2 (
    .clk(clk),
    .work_next(slice_work_next[2]),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(slice_clk[2])
  );

  rcn_group_gate u_gate_slice3 (
    .clk(clk),
    .work_next(slice_work_next[3]),
    .hold_open(reset_any),
    .test_enable(scan_en),
    .gated_clk(slice_clk[3])
  );

  // die ingress
  for (genvar die = 0; die < DIES; die++) begin : g_die_ingress
    rcn_ingress #(.UPSTREAM(1'b0)) u_ingress (
      .clk(clk),
      .queue_clk(ingress_clk),
      .reset_n(reset_n),
      .port_reset_n(rst_n),
      .ingress_open(ingress_open),
      .credit_release(credit_release),
      .test_enable(scan_en),
      .in_hdr(die_in_hdr[die]),
      .in_data(die_in_data[die]),
      .in_credit(die_in_credit[die]),
      .head_flit(head_flit[die]),
      .head_config(head_config[die]),
      .head_write(head_write[die]),
      .head_coll(head_coll[die]),
      .head_chunk(head_chunk[die]),
      .head_data(head_data[die]),
      .pop_flit(pop_flit[die]),
      .pop_config(pop_config[die]),
      .type_error(type_error[die]),
      .port_busy_next(port_busy_next[die]),
      .head_busy_next(head_busy_next[die])
    );

    // Hold the payload of a popped flit beside its die. It loads on the
    // allocator's clock, in step with the header's lookup register.
    rcn_flit_stage u_flit_stage (
      .stage_clk(allocator_clk),
      .test_enable(scan_en),
      .pop_flit(pop_flit[die]),
      .head_data(head_data[die]),
      .flit_data(flit_data[die])
    );

    assign head_config_data[die] = head_data[die][63:0];
  end

  // upstream ingress, RESULT only
  rcn_ingress #(.UPSTREAM(1'b1)) u_up_ingress (
    .clk(clk),
    .queue_clk(multicast_clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .ingress_open(ingress_open),
    .credit_release(credit_release),
    .test_enable(scan_en),
    .in_hdr(up_in_hdr),
    .in_data(up_in_data),
    .in_credit(up_in_credit),
    .head_flit(up_head_flit),
    .head_config(),
    .head_write(),
    .head_coll(up_head_coll),
    .head_chunk(up_head_chunk),
    .head_data(up_head_data),
    .pop_flit(up_pop),
    .pop_config(1'b0),
    .type_error(type_error[DIES]),
    .port_busy_next(up_port_busy_next),
    .head_busy_next(up_head_busy_next)
  );

  // slot allocator: stage 2 lookup and stage 3 scheduler
  rcn_allocator u_allocator (
    .clk(clk),
    .stage_clk(allocator_clk),
    .config_clk(config_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .head_flit(head_flit),
    .head_coll(head_coll),
    .head_chunk(head_chunk),
    .head_busy_next(head_busy_next),
    .pop_flit(pop_flit),
    .oct_commit(oct_commit),
    .oct_commit_entry(open_entry),
    .oct_commit_coll(open_coll),
    .oct_commit_member(open_member),
    .oct_commit_root(open_root),
    .oct_commit_chunks(open_chunks),
    .oct_commit_base(open_base),
    .oct_commit_window_log2(open_window_log2),
    .done_valid(done_valid),
    .done_oct(done_oct),
    .oct_valid(oct_valid),
    .oct_coll(oct_coll),
    .oct_base(oct_base),
    .oct_window_log2(oct_window_log2),
    .oct_root(oct_root),
    .init_start(init_start),
    .init_busy(init_busy),
    .xin_credit(xin_credit),
    .ack_valid(ack_valid),
    .ack_complete(ack_complete),
    .err_dup(err_dup),
    .err_gen(err_gen),
    .release_out(release_out),
    .lookup_slot(lookup_slot),
    .lookup_gen(lookup_gen),
    .lookup_mask(lookup_mask),
    .lookup_oct(lookup_oct),
    .lookup_window_log2(lookup_window_log2),
    .lookup_coll(lookup_coll),
    .lookup_chunk(lookup_chunk),
    .grant_die(grant_die),
    .grant_init(grant_init),
    .type_error(type_error),
    .open_error(open_error),
    .counter_clear(counter_clear),
    .counters(counters),
    .work_next(allocator_work_next)
  );

  // ingress crossbar, registered at its output
  rcn_crossbar u_crossbar (
    .clk(clk),
    .stage_clk(allocator_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .grant_die(grant_die),
    .grant_init(grant_init),
    .lookup_slot(lookup_slot),
    .lookup_gen(lookup_gen),
    .lookup_mask(lookup_mask),
    .lookup_oct(lookup_oct),
    .lookup_window_log2(lookup_window_log2),
    .lookup_coll(lookup_coll),
    .lookup_chunk(lookup_chunk),
    .flit_data(flit_data),
    .init_base(open_base),
    .init_window_log2(open_window_log2),
    .init_mask(open_member),
    .init_oct(open_entry),
    .init_coll(open_coll),
    .xin_valid(xin_valid),
    .xin_init(xin_init),
    .xin_slot(xin_slot),
    .xin_window_log2(xin_window_log2),
    .xin_gen(xin_gen),
    .xin_die(xin_die),
    .xin_mask(xin_mask),
    .xin_oct(xin_oct),
    .xin_coll(xin_coll),
    .xin_chunk(xin_chunk),
    .xin_data(xin_data)
  );

  rcn_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[0]),
    .xin_valid(xin_valid[0]),
    .xin_init(xin_init[0]),
    .xin_slot(xin_slot[0]),
    .xin_window_log2(xin_window_log2[0]),
    .xin_gen(xin_gen[0]),
    .xin_die(xin_die[0]),
    .xin_mask(xin_mask[0]),
    .xin_oct(xin_oct[0]),
    .xin_coll(xin_coll[0]),
    .xin_chunk(xin_chunk[0]),
    .xin_data(xin_data[0]),
    .xin_credit(xin_credit[0]),
    .red_valid(red_valid[0]),
    .red_oct(red_oct[0]),
    .red_coll(red_coll[0]),
    .red_chunk(red_chunk[0]),
    .red_data(red_data[0]),
    .red_credit(red_credit[0]),
    .ack_valid(ack_valid[0]),
    .ack_complete(ack_complete[0]),
    .err_dup(err_dup[0]),
    .err_gen(err_gen[0]),
    .busy(slice_busy[0])
  );

  rcn_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[1]),
    .xin_valid(xin_valid[1]),
    .xin_init(xin_init[1]),
    .xin_slot(xin_slot[1]),
    .xin_window_log2(xin_window_log2[1]),
    .xin_gen(xin_gen[1]),
    .xin_die(xin_die[1]),
    .xin_mask(xin_mask[1]),
    .xin_oct(xin_oct[1]),
    .xin_coll(xin_coll[1]),
    .xin_chunk(xin_chunk[1]),
    .xin_data(xin_data[1]),
    .xin_credit(xin_credit[1]),
    .red_valid(red_valid[1]),
    .red_oct(red_oct[1]),
    .red_coll(red_coll[1]),
    .red_chunk(red_chunk[1]),
    .red_data(red_data[1]),
    .red_credit(red_credit[1]),
    .ack_valid(ack_valid[1]),
    .ack_complete(ack_complete[1]),
    .err_dup(err_dup[1]),
    .err_gen(err_gen[1]),
    .busy(slice_busy[1])
  );

  rcn_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(slice_scan_out[2]),
    .xin_valid(xin_valid[2]),
    .xin_init(xin_init[2]),
    .xin_slot(xin_slot[2]),
    .xin_window_log2(xin_window_log2[2]),
    .xin_gen(xin_gen[2]),
    .xin_die(xin_die[2]),
    .xin_mask(xin_mask[2]),
    .xin_oct(xin_oct[2]),
    .xin_coll(xin_coll[2]),
    .xin_chunk(xin_chunk[2]),
    .xin_data(xin_data[2]),
    .xin_credit(xin_credit[2]),
    .red_valid(red_valid[2]),
    .red_oct(red_oct[2]),
    .red_coll(red_coll[2]),
    .red_chunk(red_chunk[2]),
    .red_data(red_data[2]),
    .red_credit(red_credit[2]),
    .ack_valid(ack_valid[2]),
    .ack_complete(ack_complete[2]),
    .err_dup(err_dup[2]),
    .err_gen(err_gen[2]),
    .busy(slice_busy[2])
  );

  rcn_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(slice_scan_out[3]),
    .xin_valid(xin_valid[3]),
    .xin_init(xin_init[3]),
    .xin_slot(xin_slot[3]),
    .xin_window_log2(xin_window_log2[3]),
    .xin_gen(xin_gen[3]),
    .xin_die(xin_die[3]),
    .xin_mask(xin_mask[3]),
    .xin_oct(xin_oct[3]),
    .xin_coll(xin_coll[3]),
    .xin_chunk(xin_chunk[3]),
    .xin_data(xin_data[3]),
    .xin_credit(xin_credit[3]),
    .red_valid(red_valid[3]),
    .red_oct(red_oct[3]),
    .red_coll(red_coll[3]),
    .red_chunk(red_chunk[3]),
    .red_data(red_data[3]),
    .red_credit(red_credit[3]),
    .ack_valid(ack_valid[3]),
    .ack_complete(ack_complete[3]),
    .err_dup(err_dup[3]),
    .err_gen(err_gen[3]),
    .busy(slice_busy[3])
  );

  // Slice chains take bits 4s to 4s+3. The top's own chains are stitched
  // by the layout flow, so they are tied low here.
  assign scan_out = {4'b0000, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

  // egress merge and buffer
  rcn_merge u_merge (
    .clk(clk),
    .stage_clk(merge_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .slice_busy(slice_busy),
    .red_valid(red_valid),
    .red_oct(red_oct),
    .red_coll(red_coll),
    .red_chunk(red_chunk),
    .red_data(red_data),
    .red_credit(red_credit),
    .red_credit_next(red_credit_next),
    .oct_root(oct_root),
    .done_valid(done_valid),
    .done_oct(done_oct),
    .head_valid(merge_valid),
    .head_root(merge_root),
    .head_coll(merge_coll),
    .head_chunk(merge_chunk),
    .head_data(merge_data),
    .up_ready(up_ready),
    .multicast_take(local_take),
    .up_take(up_take),
    .release_out(release_out),
    .work_next(merge_work_next)
  );

  // upstream egress register
  rcn_up_egress u_up_egress (
    .clk(clk),
    .port_clk(merge_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .credit_accept(credit_accept),
    .take(up_take),
    .take_coll(merge_coll),
    .take_chunk(merge_chunk),
    .take_data(merge_data),
    .ready(up_ready),
    .up_out_hdr(up_out_hdr),
    .up_out_data(up_out_data),
    .up_out_credit(up_out_credit)
  );

  // descriptor table
  rcn_desc_table u_desc_table (
    .clk(clk),
    .config_enable(table_enable),
    .config_half(table_half),
    .config_write(table_write),
    .config_address(table_address),
    .config_write_data(table_write_data),
    .multicast_read(multicast_read),
    .multicast_address(multicast_address),
    .half_a(half_a),
    .half_b(half_b)
  );

  // multicast of upstream RESULT flits and local root results
  rcn_multicast u_multicast (
    .clk(clk),
    .stage_clk(multicast_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .up_valid(up_head_flit),
    .up_coll(up_head_coll),
    .up_chunk(up_head_chunk),
    .up_data(up_head_data),
    .up_pop(up_pop),
    .local_valid(merge_valid && merge_root),
    .local_coll(merge_coll),
    .local_chunk(merge_chunk),
    .local_data(merge_data),
    .local_take(local_take),
    .table_busy(table_busy),
    .table_read(multicast_read),
    .table_address(multicast_address),
    .table_data(half_b),
    .result_valid(result_valid),
    .result_coll(result_coll),
    .result_chunk(result_chunk),
    .result_data(result_data),
    .result_take(result_take),
    .work_next(multicast_work_next)
  );

  // configuration decoder
  rcn_config u_config (
    .clk(clk),
    .stage_clk(config_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .head_config(head_config),
    .head_write(head_write),
    .head_coll(head_coll),
    .head_chunk(head_chunk),
    .head_data(head_config_data),
    .pop_config(pop_config),
    .table_enable(table_enable),
    .table_half(table_half),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_busy(table_busy),
    .half_a(half_a),
    .half_b(half_b),
    .oct_valid(oct_valid),
    .oct_coll(oct_coll),
    .oct_base(oct_base),
    .oct_window_log2(oct_window_log2),
    .oct_commit(oct_commit),
    .open_entry(open_entry),
    .open_coll(open_coll),
    .open_member(open_member),
    .open_root(open_root),
    .open_chunks(open_chunks),
    .open_base(open_base),
    .open_window_log2(open_window_log2),
    .init_start(init_start),
    .init_busy(init_busy),
    .counters(counters),
    .counter_clear(counter_clear),
    .open_error(open_error),
    .response_valid(response_valid),
    .response_coll(response_coll),
    .response_chunk(response_chunk),
    .response_data(response_data),
    .response_take(response_take),
    .response_next(response_next),
    .work_next(config_work_next)
  );

  // die egress
  for (genvar die = 0; die < DIES; die++) begin : g_die_egress
    rcn_die_egress u_egress (
      .clk(clk),
      .port_clk(multicast_clk),
      .reset_n(reset_n),
      .test_enable(scan_en),
      .credit_accept(credit_accept),
      .result_valid(result_valid[die]),
      .result_coll(result_coll),
      .result_chunk(result_chunk),
      .result_data(result_data),
      .result_take(result_take[die]),
      .response_valid(response_valid[die]),
      .response_coll(response_coll),
      .response_chunk(response_chunk),
      .response_data(response_data),
      .response_take(response_take[die]),
      .out_hdr(die_out_hdr[die]),
      .out_data(die_out_data[die]),
      .out_credit(die_out_credit[die])
    );
  end

endmodule
