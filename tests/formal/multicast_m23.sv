// Multicast group idle-edge lemma for the busy mutant

// The merge's work term keeps the multicast group's clock running as well.
// Its registers sit behind the multicast's lookup and send gates, the die
// egress data gates and the upstream ingress queue entry gates. This lemma
// shows that all of them are shut on every edge that the group's gate would
// block, given the merge's own lemma that its head follows a cycle of merge
// work.
module multicast_m23_lemma #(
  parameter bit MERGE_LEMMA = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [23:0]         up_in_hdr,
  input  logic                merge_work_next,
  input  logic                local_valid,
  input  logic [7:0]          local_coll,
  input  logic [11:0]         local_chunk,
  input  logic [3:0]          head_config,
  input  logic [3:0]          head_write,
  input  logic [3:0][7:0]     head_coll,
  input  logic [3:0][11:0]    head_chunk,
  input  logic [3:0][63:0]    head_data,
  input  logic [63:0]         half_a,
  input  logic [63:0]         half_b,
  input  logic [7:0]          oct_valid,
  input  logic [7:0][7:0]     oct_coll,
  input  logic [7:0][6:0]     oct_base,
  input  logic [7:0][2:0]     oct_window_log2,
  input  logic                init_busy,
  input  logic [6:0][15:0]    counters,
  input  logic [3:0]          out_credit
);

  // An edge every second step, so that induction over steps also spans edges
  clock_toggle u_toggle (
    .clk(clk)
  );

  // reset pipeline of the node
  logic       reset_n;
  logic [3:0] slice_reset_n;
  logic       reset_any;
  logic       credit_accept;
  logic       credit_release;
  logic       ingress_open;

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

  // upstream ingress
  logic        up_head_flit;
  logic [7:0]  up_head_coll;
  logic [11:0] up_head_chunk;
  logic        up_pop;
  logic        up_port_busy_next;
  logic        up_head_busy_next;

  rcn_ingress #(
    .UPSTREAM(1'b1)
  ) u_up_ingress (
    .clk(clk),
    .queue_clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .ingress_open(ingress_open),
    .credit_release(credit_release),
    .test_enable(1'b0),
    .in_hdr(up_in_hdr),
    .in_data('0),
    .in_credit(),
    .head_flit(up_head_flit),
    .head_config(),
    .head_write(),
    .head_coll(up_head_coll),
    .head_chunk(up_head_chunk),
    .head_data(),
    .pop_flit(up_pop),
    .pop_config(1'b0),
    .type_error(),
    .port_busy_next(up_port_busy_next),
    .head_busy_next(up_head_busy_next)
  );

  // multicast
  logic       table_busy;
  logic [3:0] result_valid;
  logic [3:0] result_take;
  logic       multicast_work_next;

  rcn_multicast u_multicast (
    .clk(clk),
    .stage_clk(clk),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .up_valid(up_head_flit),
    .up_coll(up_head_coll),
    .up_chunk(up_head_chunk),
    .up_data('0),
    .up_pop(up_pop),
    .local_valid(local_valid),
    .local_coll(local_coll),
    .local_chunk(local_chunk),
    .local_data('0),
    .local_take(),
    .table_busy(table_busy),
    .table_read(),
    .table_address(),
    .table_data(half_b),
    .result_valid(result_valid),
    .result_coll(),
    .result_chunk(),
    .result_data(),
    .result_take(result_take),
    .work_next(multicast_work_next)
  );

  // configuration answers
  logic [3:0] response_valid;
  logic [3:0] response_take;
  logic       response_next;

  rcn_config u_config (
    .clk(clk),
    .stage_clk(clk),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .head_config(head_config),
    .head_write(head_write),
    .head_coll(head_coll),
    .head_chunk(head_chunk),
    .head_data(head_data),
    .pop_config(),
    .table_enable(),
    .table_half(),
    .table_write(),
    .table_address(),
    .table_write_data(),
    .table_busy(table_busy),
    .half_a(half_a),
    .half_b(half_b),
    .oct_valid(oct_valid),
    .oct_coll(oct_coll),
    .oct_base(oct_base),
    .oct_window_log2(oct_window_log2),
    .oct_commit(),
    .open_entry(),
    .open_coll(),
    .open_member(),
    .open_root(),
    .open_chunks(),
    .open_base(),
    .open_window_log2(),
    .init_start(),
    .init_busy(init_busy),
    .counters(counters),
    .counter_clear(),
    .open_error(),
    .response_valid(response_valid),
    .response_coll(),
    .response_chunk(),
    .response_data(),
    .response_take(response_take),
    .response_next(response_next),
    .work_next()
  );

  // die egress
  for (genvar die = 0; die < 4; die++) begin : g_egress
    rcn_die_egress u_egress (
      .clk(clk),
      .port_clk(clk),
      .reset_n(reset_n),
      .test_enable(1'b0),
      .credit_accept(credit_accept),
      .result_valid(result_valid[die]),
      .result_coll('0),
      .result_chunk('0),
      .result_data('0),
      .result_take(result_take[die]),
      .response_valid(response_valid[die]),
      .response_coll('0),
      .response_chunk('0),
      .response_data('0),
      .response_take(response_take[die]),
      .out_hdr(),
      .out_data(),
      .out_credit(out_credit[die])
    );
  end

  // the group gate's registered enable, as in the node
  logic enable;
  logic merge_before;
  logic reset_seen;

  // A start of zeros is no reset state of the ingress queue, so the
  // lemma holds from the first reset edge on.
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !reset_n;
    enable <= multicast_work_next || up_port_busy_next || up_head_busy_next || merge_work_next
              || response_next || reset_any;
    merge_before <= merge_work_next || !reset_n;
  end

  // merge lemma: no head in the merge without its work term a cycle ahead
  if (MERGE_LEMMA) begin : g_merge_lemma
    always_comb begin
      assume (!local_valid || merge_before);
    end
  end

  // no gate of the group opens on a blocked edge
  always_comb begin
    if (reset_seen && !enable) begin
      assert (!u_multicast.take && !u_multicast.lookup_move);
      assert ((result_take | response_take) == 4'd0);
      assert (!u_up_ingress.port_to_queue);
    end
  end

endmodule

// Without the merge lemma a root result can meet a blocked edge
module multicast_m23_free (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [23:0]         up_in_hdr,
  input  logic                merge_work_next,
  input  logic                local_valid,
  input  logic [7:0]          local_coll,
  input  logic [11:0]         local_chunk,
  input  logic [3:0]          head_config,
  input  logic [3:0]          head_write,
  input  logic [3:0][7:0]     head_coll,
  input  logic [3:0][11:0]    head_chunk,
  input  logic [3:0][63:0]    head_data,
  input  logic [63:0]         half_a,
  input  logic [63:0]         half_b,
  input  logic [7:0]          oct_valid,
  input  logic [7:0][7:0]     oct_coll,
  input  logic [7:0][6:0]     oct_base,
  input  logic [7:0][2:0]     oct_window_log2,
  input  logic                init_busy,
  input  logic [6:0][15:0]    counters,
  input  logic [3:0]          out_credit
);

  multicast_m23_lemma #(
    .MERGE_LEMMA(1'b0)
  ) u_lemma (.*);

endmodule
