// Slot allocator

module rcn_allocator
  import rcn_pkg::*;
(
  input  logic                            clk,
  input  logic                            stage_clk,
  input  logic                            config_clk,
  input  logic                            reset_n,
  input  logic                            test_enable,

  // ingress queue heads
  input  logic [DIES-1:0]                 head_flit,
  input  logic [DIES-1:0][7:0]            head_coll,
  input  logic [DIES-1:0][11:0]           head_chunk,
  input  logic [DIES-1:0]                 head_busy_next,
  output logic [DIES-1:0]                 pop_flit,

  // open and close
  input  logic                            oct_commit,
  input  logic [2:0]                      oct_commit_entry,
  input  logic [7:0]                      oct_commit_coll,
  input  logic [3:0]                      oct_commit_member,
  input  logic                            oct_commit_root,
  input  logic [12:0]                     oct_commit_chunks,
  input  logic [6:0]                      oct_commit_base,
  input  logic [2:0]                      oct_commit_window_log2,
  input  logic                            done_valid,
  input  logic [2:0]                      done_oct,
  output logic [OCT_ENTRIES-1:0]          oct_valid,
  output logic [OCT_ENTRIES-1:0][7:0]     oct_coll,
  output logic [OCT_ENTRIES-1:0][6:0]     oct_base,
  output logic [OCT_ENTRIES-1:0][2:0]     oct_window_log2,
  output logic [OCT_ENTRIES-1:0]          oct_root,

  // slice initialization
  input  logic                            init_start,
  output logic                            init_busy,

  // slice returns
  input  logic [SLICES-1:0]               xin_credit,
  input  logic [SLICES-1:0]               ack_valid,
  input  logic [SLICES-1:0]               ack_complete,
  input  logic [SLICES-1:0]               err_dup,
  input  logic [SLICES-1:0]               err_gen,
  input  logic                            release_out,

  // stage 2 registers and the grants of stage 3
  output logic [DIES-1:0][6:0]            lookup_slot,
  output logic [DIES-1:0][1:0]            lookup_gen,
  output logic [DIES-1:0][3:0]            lookup_mask,
  output logic [DIES-1:0][2:0]            lookup_oct,
  output logic [DIES-1:0][2:0]            lookup_window_log2,
  output logic [DIES-1:0][7:0]            lookup_coll,
  output logic [DIES-1:0][11:0]           lookup_chunk,
  output logic [SLICES-1:0][DIES-1:0]     grant_die,
  output logic [SLICES-1:0]               grant_init,

  // error counters
  input  logic [DIES:0]                   type_error,
  input  logic                            open_error,
  input  logic [6:0]                      counter_clear,
  output logic [6:0][15:0]                counters,

  output logic                            work_next
);

  localparam int RESERVE_LIMIT = EGRESS_DEPTH - 2 * SLICES;

  logic [OCT_ENTRIES-1:0][3:0]  oct_member;
  logic [OCT_ENTRIES-1:0][12:0] oct_chunks;
  logic [OCT_ENTRIES-1:0][12:0] oct_done;
  logic [OCT_ENTRIES-1:0][6:0]  oct_window_mask;
  logic [OCT_ENTRIES-1:0]       oct_closing;

  logic [DIES-1:0]              lookup_hit;
  logic [DIES-1:0]              lookup_in_range;
  logic [DIES-1:0]              lookup_member;
  logic [DIES-1:0][2:0]         hit_entry;
  logic [DIES-1:0][6:0]         slot_next;
  logic [DIES-1:0][1:0]         gen_next;
  logic [DIES-1:0][3:0]         mask_next;
  logic [DIES-1:0][2:0]         window_log2_next;
  logic [DIES-1:0][SLICES-1:0]  lookup_target;
  logic [DIES-1:0][SLICES-1:0]  lookup_slice;
  logic [DIES-1:0]              lookup_clk;
  logic [DIES-1:0]              lookup_valid;
  logic [DIES-1:0]              lookup_valid_next;
  logic [DIES-1:0]              granted;

  logic [DIES-1:0]              error_unopen;
  logic [DIES-1:0]              error_range;
  logic [DIES-1:0]              error_member;

  logic [SLICES-1:0]            credit_return;
  logic [SLICES-1:0]            ack_seen;
  logic [SLICES-1:0]            ack_complete_seen;
  logic [SLICES-1:0]            err_dup_seen;
  logic [SLICES-1:0]            err_gen_seen;
  logic [SLICES-1:0][2:0]       slice_credit;
  logic [SLICES-1:0][1:0]       last_die;
  logic [SLICES-1:0]            init_pending;
  logic [SLICES-1:0]            init_pending_next;
  logic [SLICES-1:0]            sent;

  logic [7:0]                   reserved;
  logic [7:0]                   reserved_next;
  logic                         room;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (grant == '0 && request[index]) begin
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  // capture the slice returns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      ack_seen <= '0;
      ack_complete_seen <= '0;
      err_dup_seen <= '0;
      err_gen_seen <= '0;
    end else begin
      credit_return <= xin_credit;
      ack_seen <= ack_valid;
      ack_complete_seen <= ack_complete;
      err_dup_seen <= err_dup;
      err_gen_seen <= err_gen;
    end
  end

  // OCT fields, written when an OPEN commits
  always_ff @(posedge config_clk) begin
    for (int entry = 0; entry < OCT_ENTRIES; entry++) begin
      if (oct_commit && oct_commit_entry == 3'(entry)) begin
        oct_coll[entry] <= oct_commit_coll;
        oct_member[entry] <= oct_commit_member;
        oct_root[entry] <= oct_commit_root;
        oct_chunks[entry] <= oct_commit_chunks;
        oct_base[entry] <= oct_commit_base;
        oct_window_log2[entry] <= oct_commit_window_log2;
        oct_window_mask[entry] <= 7'((8'd1 << oct_commit_window_log2) - 8'd1);
      end
    end
  end

  // close an entry when its last reduced flit leaves the slices
  always_comb begin
    for (int entry = 0; entry < OCT_ENTRIES; entry++) begin
      oct_closing[entry] = done_valid && done_oct == 3'(entry) && oct_done[entry] + 13'd1 == oct_chunks[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oct_valid <= '0;
      oct_done <= '0;
    end else begin
      for (int entry = 0; entry < OCT_ENTRIES; entry++) begin
        if (oct_commit && oct_commit_entry == 3'(entry)) begin
          oct_valid[entry] <= 1'b1;
          oct_done[entry] <= '0;
        end else if (done_valid && done_oct == 3'(entry)) begin
          oct_done[entry] <= oct_done[entry] + 13'd1;
          if (oct_closing[entry]) begin
            oct_valid[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // stage 2: look up the OCT and compute the slot for each queue head
  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      logic [OCT_ENTRIES-1:0] hit;
      logic [12:0]            chunks;
      logic [11:0]            window_index;

      hit = '0;
      for (int entry = 0; entry < OCT_ENTRIES; entry++) begin
        hit[entry] = oct_valid[entry] && oct_coll[entry] == head_coll[die];
      end

      // Add each entry's base before the hit is known, to keep the adder
      // off the end of the lookup.
      window_index = head_chunk[die] >> 2;
      hit_entry[die] = '0;
      chunks = '0;
      slot_next[die] = '0;
      mask_next[die] = '0;
      window_log2_next[die] = '0;
      for (int entry = 0; entry < OCT_ENTRIES; entry++) begin
        hit_entry[die] = hit_entry[die] | ({3{hit[entry]}} & 3'(entry));
        chunks = chunks | ({13{hit[entry]}} & oct_chunks[entry]);
        slot_next[die] = slot_next[die] | ({7{hit[entry]}} & (oct_base[entry] + (window_index[6:0] & oct_window_mask[entry])));
        mask_next[die] = mask_next[die] | ({4{hit[entry]}} & oct_member[entry]);
        window_log2_next[die] = window_log2_next[die] | ({3{hit[entry]}} & oct_window_log2[entry]);
      end

      lookup_hit[die] = hit != '0;
      lookup_in_range[die] = {1'b0, head_chunk[die]} < chunks;
      lookup_member[die] = mask_next[die][die];

      gen_next[die] = 2'(window_index >> window_log2_next[die]);
      lookup_target[die] = SLICES'(1) << head_chunk[die][1:0];
    end
  end

  // take a head whenever its stage 2 register is free or granted now
  assign pop_flit = head_flit & (~lookup_valid | granted);

  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      lookup_valid_next[die] = lookup_valid[die] && !granted[die];
      if (pop_flit[die]) begin
        lookup_valid_next[die] = lookup_hit[die] && lookup_in_range[die] && lookup_member[die];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= '0;
      error_unopen <= '0;
      error_range <= '0;
      error_member <= '0;
    end else begin
      lookup_valid <= lookup_valid_next;
      error_unopen <= pop_flit & ~lookup_hit;
      error_range <= pop_flit & lookup_hit & ~lookup_in_range;
      error_member <= pop_flit & lookup_hit & lookup_in_range & ~lookup_member;
    end
  end

  for (genvar die = 0; die < DIES; die++) begin : g_lookup
    rcn_clock_gate u_lookup_gate (
      .clk(stage_clk),
      .enable(pop_flit[die]),
      .test_enable(test_enable),
      .gated_clk(lookup_clk[die])
    );

    logic [SLICES-1:0] stored_slice;
    logic [6:0]        stored_slot;
    logic [1:0]        stored_gen;
    logic [3:0]        stored_mask;
    logic [2:0]        stored_oct;
    logic [2:0]        stored_window_log2;
    logic [7:0]        stored_coll;
    logic [11:0]       stored_chunk;

    always_ff @(posedge lookup_clk[die]) begin
      stored_slice <= lookup_target[die];
      stored_slot <= slot_next[die];
      stored_gen <= gen_next[die];
      stored_mask <= mask_next[die];
      stored_oct <= hit_entry[die];
      stored_window_log2 <= window_log2_next[die];
      stored_coll <= head_coll[die];
      stored_chunk <= head_chunk[die];
    end

    assign lookup_slice[die] = stored_slice;
    assign lookup_slot[die] = stored_slot;
    assign lookup_gen[die] = stored_gen;
    assign lookup_mask[die] = stored_mask;
    assign lookup_oct[die] = stored_oct;
    assign lookup_window_log2[die] = stored_window_log2;
    assign lookup_coll[die] = stored_coll;
    assign lookup_chunk[die] = stored_chunk;
  end

  // stage 3: one grant per slice, initialization first, then round robin
  always_comb begin
    granted = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [DIES-1:0] request;
      logic            can_send;

      for (int die = 0; die < DIES; die++) begin
        request[die] = lookup_valid[die] && lookup_slice[die][slice];
      end
      can_send = slice_credit[slice] != 3'd0 || credit_return[slice];
      grant_init[slice] = can_send && init_pending[slice];
      grant_die[slice] = '0;
      if (can_send && !init_pending[slice] && room) begin
        grant_die[slice] = round_robin(request, last_die[slice]);
      end
      granted = granted | grant_die[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_die <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int die = 0; die < DIES; die++) begin
          if (grant_die[slice][die]) begin
            last_die[slice] <= 2'(die);
          end
        end
      end
    end
  end

  // slice input credits, full at reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_credit <= {SLICES{3'(SLICE_CREDITS)}};
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_credit[slice] <= slice_credit[slice] - 3'(grant_init[slice] || grant_die[slice] != '0) + 3'(credit_return[slice]);
      end
    end
  end

  // initialization flits for an OPEN, one per slice
  assign init_pending_next = init_start ? {SLICES{1'b1}} : init_pending & ~grant_init;
  assign init_busy = init_pending != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_pending <= '0;
    end else begin
      init_pending <= init_pending_next;
    end
  end

  // Reserve an egress buffer entry for every DATA flit sent, and stop DATA
  // once 120 are reserved. Up to eight flits are granted in the two cycles
  // before the count sees them, which fills the buffer to 127 at most.
  always_comb begin
    reserved_next = reserved;
    for (int slice = 0; slice < SLICES; slice++) begin
      reserved_next = reserved_next + 8'(sent[slice]) - 8'(ack_seen[slice] && !ack_complete_seen[slice]);
    end
    reserved_next = reserved_next - 8'(release_out);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent <= '0;
      reserved <= '0;
      room <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        sent[slice] <= grant_die[slice] != '0;
      end
      reserved <= reserved_next;
      room <= reserved_next < 8'(RESERVE_LIMIT);
    end
  end

  // error counters, in register order
  rcn_error_counter #(.EVENTS(DIES)) u_err_unopen (
    .clk(clk),
    .reset_n(reset_n),
    .events(error_unopen),
    .clear(counter_clear[0]),
    .count(counters[0])
  );

  rcn_error_counter #(.EVENTS(DIES)) u_err_range (
    .clk(clk),
    .reset_n(reset_n),
    .events(error_range),
    .clear(counter_clear[1]),
    .count(counters[1])
  );

  rcn_error_counter #(.EVENTS(DIES)) u_err_member (
    .clk(clk),
    .reset_n(reset_n),
    .events(error_member),
    .clear(counter_clear[2]),
    .count(counters[2])
  );

  rcn_error_counter #(.EVENTS(SLICES)) u_err_dup (
    .clk(clk),
    .reset_n(reset_n),
    .events(ack_seen & err_dup_seen),
    .clear(counter_clear[3]),
    .count(counters[3])
  );

  rcn_error_counter #(.EVENTS(SLICES)) u_err_gen (
    .clk(clk),
    .reset_n(reset_n),
    .events(ack_seen & err_gen_seen),
    .clear(counter_clear[4]),
    .count(counters[4])
  );

  rcn_error_counter #(.EVENTS(1)) u_err_open (
    .clk(clk),
    .reset_n(reset_n),
    .events(open_error),
    .clear(counter_clear[5]),
    .count(counters[5])
  );

  rcn_error_counter #(.EVENTS(DIES + 1)) u_err_type (
    .clk(clk),
    .reset_n(reset_n),
    .events(type_error),
    .clear(counter_clear[6]),
    .count(counters[6])
  );

  // keep the stage clock running while a head or a stage 2 flit waits
  assign work_next = head_busy_next != '0 || head_flit != '0 || lookup_valid != '0 || init_pending != '0 || init_start;

endmodule
