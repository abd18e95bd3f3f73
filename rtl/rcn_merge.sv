// Egress merge and buffer

module rcn_merge
  import rcn_pkg::*;
(
  input  logic                               clk,
  input  logic                               stage_clk,
  input  logic                               reset_n,
  input  logic                               test_enable,

  input  logic [SLICES-1:0]                  slice_busy,
  input  logic [SLICES-1:0]                  red_valid,
  input  logic [SLICES-1:0][2:0]             red_oct,
  input  logic [SLICES-1:0][7:0]             red_coll,
  input  logic [SLICES-1:0][11:0]            red_chunk,
  input  logic [SLICES-1:0][DATA_W-1:0]      red_data,
  output logic [SLICES-1:0]                  red_credit,
  output logic [SLICES-1:0]                  red_credit_next,

  input  logic [OCT_ENTRIES-1:0]             oct_root,
  output logic                               done_valid,
  output logic [2:0]                         done_oct,

  output logic                               head_valid,
  output logic                               head_root,
  output logic [7:0]                         head_coll,
  output logic [11:0]                        head_chunk,
  output logic [DATA_W-1:0]                  head_data,
  input  logic                               up_ready,
  input  logic                               multicast_take,
  output logic                               up_take,
  output logic                               release_out,

  output logic                               work_next
);

  localparam int WORD_W = 5 * 64;
  localparam int ROOT_BIT = DATA_W + 20;

  logic [SLICES-1:0][1:0]             queue_count;
  logic [SLICES-1:0][1:0]             queue_count_next;
  logic [SLICES-1:0]                  queue_write_index;
  logic [SLICES-1:0]                  queue_read_index;
  logic [SLICES-1:0][1:0][2:0]        queue_oct;
  logic [SLICES-1:0][1:0][7:0]        queue_coll;
  logic [SLICES-1:0][1:0][11:0]       queue_chunk;
  logic [SLICES-1:0][1:0][DATA_W-1:0] queue_data;
  logic [SLICES-1:0][1:0]             entry_clk;

  logic [SLICES-1:0]                  queue_ready;
  logic [SLICES-1:0]                  queue_root;
  logic [SLICES-1:0]                  select;
  logic [SLICES-1:0][1:0]             entry_select;
  logic [1:0]                         last_slice;
  logic                               pick_valid;
  logic [2:0]                         pick_oct;
  logic                               pick_root;
  logic [7:0]                         pick_coll;
  logic [11:0]                        pick_chunk;
  logic [DATA_W-1:0]                  pick_data;

  logic [6:0]                         buffer_head;
  logic [6:0]                         buffer_head_next;
  logic [6:0]                         buffer_tail;
  logic [7:0]                         buffer_count;
  logic                               buffer_active;
  logic                               bypass;
  logic                               buffer_pop;
  logic                               buffer_push;
  logic                               buffer_read;
  logic                               collision;
  logic                               head_loaded;
  logic                               consume;
  logic [WORD_W-1:0]                  write_word;
  logic [WORD_W-1:0]                  read_word;

  // capture each slice output in its own two-entry queue
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      rcn_clock_gate u_entry_gate (
        .clk(stage_clk),
        .enable(red_valid[slice] && queue_write_index[slice] == 1'(entry)),
        .test_enable(test_enable),
        .gated_clk(entry_clk[slice][entry])
      );

      logic [2:0]        stored_oct;
      logic [7:0]        stored_coll;
      logic [11:0]       stored_chunk;
      logic [DATA_W-1:0] stored_data;

      always_ff @(posedge entry_clk[slice][entry]) begin
        stored_oct <= red_oct[slice];
        stored_coll <= red_coll[slice];
        stored_chunk <= red_chunk[slice];
        stored_data <= red_data[slice];
      end

      assign queue_oct[slice][entry] = stored_oct;
      assign queue_coll[slice][entry] = stored_coll;
      assign queue_chunk[slice][entry] = stored_chunk;
      assign queue_data[slice][entry] = stored_data;
    end
  end

  // look up the root flag of every queue head ahead of the pick
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      queue_ready[slice] = queue_count[slice] != 2'd0;
      queue_root[slice] = oct_root[queue_oct[slice][queue_read_index[slice]]];
    end
  end

  // pick one queue a cycle in round robin
  always_comb begin
    logic [1:0] index;
    select = '0;
    for (int step = 1; step <= SLICES; step++) begin
      index = last_slice + 2'(step);
      if (select == '0 && queue_ready[index]) begin
        select[index] = 1'b1;
      end
    end
  end

  always_comb begin
    pick_valid = select != '0;
    pick_root = (select & queue_root) != '0;
    pick_oct = '0;
    pick_coll = '0;
    pick_chunk = '0;
    pick_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      entry_select[slice][0] = select[slice] && !queue_read_index[slice];
      entry_select[slice][1] = select[slice] && queue_read_index[slice];
      for (int entry = 0; entry < 2; entry++) begin
        pick_oct = pick_oct | ({3{entry_select[slice][entry]}} & queue_oct[slice][entry]);
        pick_coll = pick_coll | ({8{entry_select[slice][entry]}} & queue_coll[slice][entry]);
        pick_chunk = pick_chunk | ({12{entry_select[slice][entry]}} & queue_chunk[slice][entry]);
        pick_data = pick_data | ({DATA_W{entry_select[slice][entry]}} & queue_data[slice][entry]);
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      queue_count_next[slice] = queue_count[slice] + 2'(red_valid[slice]) - 2'(select[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
      last_slice <= '0;
      red_credit <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_write_index <= queue_write_index ^ red_valid;
      queue_read_index <= queue_read_index ^ select;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (select[slice]) begin
          last_slice <= 2'(slice);
        end
      end
      red_credit <= select;
    end
  end

  assign red_credit_next = select;

  // the picked flit has left its slice
  assign done_valid = pick_valid;
  assign done_oct = pick_oct;

  // offer the oldest flit: the buffer head, or the picked flit when the buffer is empty
  assign buffer_active = buffer_count != 8'd0;
  assign head_valid = buffer_active ? head_loaded : pick_valid;
  assign head_root = buffer_active ? read_word[ROOT_BIT] : pick_root;
  assign head_coll = buffer_active ? read_word[DATA_W +: 8] : pick_coll;
  assign head_chunk = buffer_active ? read_word[DATA_W + 8 +: 12] : pick_chunk;
  assign head_data = buffer_active ? read_word[DATA_W-1:0] : pick_data;

  assign up_take = head_valid && !head_root && up_ready;
  assign consume = up_take || multicast_take;
  assign release_out = consume;

  // Write every picked flit at the tail, and keep it only if it did not
  // bypass the empty buffer. The macro pins then wait for nothing but the
  // read address. The egress reservations keep the buffer from overflowing.
  assign bypass = !buffer_active && consume;
  assign buffer_push = pick_valid && !bypass;
  assign buffer_pop = buffer_active && consume;
  assign buffer_head_next = buffer_pop ? buffer_head + 7'd1 : buffer_head;

  // Read the head whenever the buffer may hold a flit. A read of the entry
  // written at the same edge returns the old word, so it is repeated. Both
  // address compares are made ahead of the late pop.
  assign buffer_read = buffer_active || pick_valid;
  assign collision = pick_valid && (buffer_pop ? buffer_tail == buffer_head + 7'd1 : buffer_tail == buffer_head);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      head_loaded <= 1'b0;
    end else begin
      buffer_head <= buffer_head_next;
      buffer_tail <= buffer_tail + 7'(buffer_push);
      buffer_count <= buffer_count + 8'(buffer_push) - 8'(buffer_pop);
      head_loaded <= buffer_read && !collision;
    end
  end

  assign write_word = WORD_W'({pick_root, pick_chunk, pick_coll, pick_data});

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    rcn_regfile_128x64 u_buffer (
      .clk(clk),
      .read_enable(buffer_read),
      .read_address(buffer_head_next),
      .read_data(read_word[64 * bank +: 64]),
      .write_enable(pick_valid),
      .write_address(buffer_tail),
      .write_data(write_word[64 * bank +: 64])
    );
  end

  assign work_next = slice_busy != '0 || queue_count_next != '0 || buffer_active || pick_valid;

  // The egress reservations keep the buffer within its depth.
  buffer_depth : assert property (@(posedge clk) disable iff (!reset_n)
    buffer_count <= 8'(EGRESS_DEPTH));

endmodule
