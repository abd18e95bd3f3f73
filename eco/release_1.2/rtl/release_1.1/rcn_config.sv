// Configuration decoder

module rcn_config
  import rcn_pkg::*;
(
  input  logic                          clk,
  input  logic                          stage_clk,
  input  logic                          reset_n,
  input  logic                          test_enable,

  // requests at the die queue heads
  input  logic [DIES-1:0]               head_config,
  input  logic [DIES-1:0]               head_write,
  input  logic [DIES-1:0][7:0]          head_coll,
  input  logic [DIES-1:0][11:0]         head_chunk,
  input  logic [DIES-1:0][63:0]         head_data,
  output logic [DIES-1:0]               pop_config,

  // descriptor table
  output logic                          table_enable,
  output logic                          table_half,
  output logic                          table_write,
  output logic [7:0]                    table_address,
  output logic [63:0]                   table_write_data,
  output logic                          table_busy,
  input  logic [63:0]                   half_a,
  input  logic [63:0]                   half_b,

  // open-collective table
  input  logic [OCT_ENTRIES-1:0]        oct_valid,
  input  logic [OCT_ENTRIES-1:0][7:0]   oct_coll,
  input  logic [OCT_ENTRIES-1:0][6:0]   oct_base,
  input  logic [OCT_ENTRIES-1:0][2:0]   oct_window_log2,
  output logic                          oct_commit,
  output logic [2:0]                    open_entry,
  output logic [7:0]                    open_coll,
  output logic [3:0]                    open_member,
  output logic                          open_root,
  output logic [12:0]                   open_chunks,
  output logic [6:0]                    open_base,
  output logic [2:0]                    open_window_log2,
  output logic                          init_start,
  input  logic                          init_busy,

  // error counters
  input  logic [6:0][15:0]              counters,
  output logic [6:0]                    counter_clear,
  output logic                          open_error,

  // answer to the requesting die
  output logic [DIES-1:0]               response_valid,
  output logic [7:0]                    response_coll,
  output logic [11:0]                   response_chunk,
  output logic [64:0]                   response_data,
  input  logic [DIES-1:0]               response_take,

  output logic                          response_next,
  output logic                          work_next
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_ACCESS,
    STATE_READ,
    STATE_OPEN_READ,
    STATE_OPEN_CHECK,
    STATE_INIT,
    STATE_RESPOND
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [1:0]   request_die;
  logic [1:0]   last_die;
  logic [1:0]   pick_die;
  logic         pick_valid;

  logic         request_write;
  logic [7:0]   request_coll;
  logic [11:0]  request_address;
  logic [63:0]  request_data;
  logic         request_half;

  logic         is_desc;
  logic         is_open;
  logic         is_oct_valid;
  logic         is_counter;
  logic [2:0]   counter_index;
  logic [7:0][15:0] counter_values;

  logic [63:0]  response_value;
  logic         response_done;
  logic         response_load;
  logic [63:0]  response_value_next;
  logic         response_done_next;

  logic [6:0]   window_mask;
  logic [7:0]   window_end;
  logic         descriptor_bad;
  logic [2:0]   open_status;

  logic         request_clk;
  logic         open_clk;
  logic         response_clk;

  // pick a requesting die in round robin
  always_comb begin
    logic [1:0] index;
    pick_valid = 1'b0;
    pick_die = '0;
    for (int step = 1; step <= DIES; step++) begin
      index = last_die + 2'(step);
      if (!pick_valid && head_config[index]) begin
        pick_valid = 1'b1;
        pick_die = index;
      end
    end
  end

  // decode the register address
  assign is_desc = request_address == ADDR_DESC_A || request_address == ADDR_DESC_B;
  assign is_open = request_address == ADDR_OPEN;
  assign is_oct_valid = request_address == ADDR_OCT_VALID;
  assign is_counter = request_address >= ADDR_ERR_UNOPEN && request_address <= ADDR_ERR_TYPE;
  assign counter_index = 3'(request_address - ADDR_ERR_UNOPEN);
  assign counter_values = {16'd0, counters};

  // check an OPEN against the open entries, lowest code first
  assign window_mask = 7'((8'd1 << open_window_log2) - 8'd1);
  assign window_end = {1'b0, open_base} + {1'b0, window_mask} + 8'd1;
  assign descriptor_bad = open_member == 4'd0 || open_chunks == 13'd0 || open_chunks > 13'd4096;

  always_comb begin
    logic collision_coll;
    logic collision_window;
    logic [7:0] other_end;
    collision_coll = 1'b0;
    collision_window = 1'b0;
    for (int entry = 0; entry < OCT_ENTRIES; entry++) begin
      other_end = {1'b0, oct_base[entry]} + (8'd1 << oct_window_log2[entry]);
      if (oct_valid[entry] && oct_coll[entry] == open_coll) begin
        collision_coll = 1'b1;
      end
      if (oct_valid[entry] && {1'b0, open_base} < other_end && {1'b0, oct_base[entry]} < window_end) begin
        collision_window = 1'b1;
      end
    end
    if (oct_valid[open_entry]) begin
      open_status = OPEN_ENTRY_BUSY;
    end else if (collision_coll) begin
      open_status = OPEN_ALREADY_OPEN;
    end else if (collision_window) begin
      open_status = OPEN_OVERLAP;
    end else if (window_end > 8'd128) begin
      open_status = OPEN_PAST_END;
    end else if (descriptor_bad) begin
      open_status = OPEN_BAD_DESCRIPTOR;
    end else begin
      open_status = OPEN_OK;
    end
  end

  // sequence one request at a time
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (pick_valid) begin
          state_next = STATE_CAPTURE;
        end
      end
      STATE_CAPTURE: begin
        state_next = STATE_ACCESS;
      end
      STATE_ACCESS: begin
        if (is_desc) begin
          state_next = STATE_READ;
        end else if (is_open && request_write) begin
          state_next = STATE_OPEN_READ;
        end else begin
          state_next = STATE_RESPOND;
        end
      end
      STATE_READ: begin
        state_next = STATE_RESPOND;
      end
      STATE_OPEN_READ: begin
        state_next = STATE_OPEN_CHECK;
      end
      STATE_OPEN_CHECK: begin
        state_next = open_status == OPEN_OK ? STATE_INIT : STATE_RESPOND;
      end
      STATE_INIT: begin
        if (!init_busy) begin
          state_next = STATE_RESPOND;
        end
      end
      STATE_RESPOND: begin
        if (response_take[request_die]) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      last_die <= '0;
      open_error <= 1'b0;
    end else begin
      state <= state_next;
      open_error <= state == STATE_OPEN_CHECK && open_status != OPEN_OK;
      if (state == STATE_IDLE && pick_valid) begin
        last_die <= pick_die;
      end
    end
  end

  // latch the request and pop it from its queue
  assign pop_config = state == STATE_CAPTURE ? DIES'(1) << request_die : '0;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && pick_valid) begin
      request_die <= pick_die;
    end
  end

  rcn_clock_gate u_request_gate (
    .clk(stage_clk),
    .enable(state == STATE_CAPTURE),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= head_write[request_die];
    request_coll <= head_coll[request_die];
    request_address <= head_chunk[request_die];
    request_data <= head_data[request_die];
    request_half <= head_chunk[request_die][0];
  end

  // descriptor accesses; an OPEN reads half A
  assign table_enable = state == STATE_ACCESS && (is_desc || (is_open && request_write));
  assign table_half = is_desc && request_half;
  assign table_write = request_write && is_desc;
  assign table_address = request_coll;
  assign table_write_data = request_data;
  assign table_busy = table_enable && table_half;

  // half A fields of the collective being opened
  rcn_clock_gate u_open_gate (
    .clk(stage_clk),
    .enable(state == STATE_OPEN_READ),
    .test_enable(test_enable),
    .gated_clk(open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_entry <= request_data[2:0];
    open_coll <= request_coll;
    open_member <= half_a[3:0];
    open_root <= half_a[4];
    open_chunks <= half_a[20:8];
    open_base <= half_a[30:24];
    open_window_log2 <= half_a[34:32];
  end

  // Make the entry valid in the cycle in which the initialization flits go
  // out. A DATA flit looked up from then on cannot overtake them, because
  // the scheduler holds back DATA to a slice whose initialization waits.
  assign init_start = state == STATE_OPEN_CHECK && open_status == OPEN_OK;
  assign oct_commit = init_start;

  // error counters clear on a write
  always_comb begin
    counter_clear = '0;
    if (state == STATE_ACCESS && is_counter && request_write) begin
      counter_clear[counter_index] = 1'b1;
    end
  end

  // build the answer
  always_comb begin
    response_load = 1'b0;
    response_value_next = '0;
    response_done_next = 1'b0;
    case (state)
      STATE_ACCESS: begin
        response_load = 1'b1;
        if (is_oct_valid && !request_write) begin
          response_value_next = 64'(oct_valid);
          response_done_next = 1'b1;
        end else if (is_counter) begin
          response_value_next = request_write ? 64'd0 : 64'(counter_values[counter_index]);
          response_done_next = 1'b1;
        end
      end
      STATE_READ: begin
        response_load = 1'b1;
        response_done_next = 1'b1;
        if (!request_write) begin
          response_value_next = request_half ? half_b : half_a;
        end
      end
      STATE_OPEN_CHECK: begin
        response_load = 1'b1;
        response_value_next = 64'(open_status);
        response_done_next = open_status == OPEN_OK;
      end
      default: begin
        response_load = 1'b0;
      end
    endcase
  end

  rcn_clock_gate u_response_gate (
    .clk(stage_clk),
    .enable(response_load),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_value <= response_value_next;
    response_done <= response_done_next;
  end

  assign response_valid = state == STATE_RESPOND ? DIES'(1) << request_die : '0;
  assign response_coll = request_coll;
  assign response_chunk = request_address;
  assign response_data = {response_done, response_value};

  assign response_next = state_next == STATE_RESPOND;
  assign work_next = state_next != STATE_IDLE;

endmodule
