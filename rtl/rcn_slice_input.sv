// Slice input register and queue

module rcn_slice_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         xin_valid,
  input  logic         xin_init,
  input  logic [6:0]   xin_slot,
  input  logic [2:0]   xin_window_log2,
  input  logic [1:0]   xin_gen,
  input  logic [1:0]   xin_die,
  input  logic [3:0]   xin_mask,
  input  logic [2:0]   xin_oct,
  input  logic [7:0]   xin_coll,
  input  logic [11:0]  xin_chunk,
  input  logic [255:0] xin_data,
  output logic         xin_credit,

  input  logic         advance,
  output logic         head_valid,
  output logic         head_init,
  output logic [6:0]   head_slot,
  output logic [2:0]   head_window_log2,
  output logic [1:0]   head_gen,
  output logic [1:0]   head_die,
  output logic [3:0]   head_mask,
  output logic [22:0]  head_meta,
  output logic [255:0] head_data,
  output logic         pending_next
);

  localparam int FLIT_W = 1 + 7 + 3 + 2 + 2 + 4 + 23 + 256;
  localparam int QUEUE_DEPTH = rcn_pkg::SLICE_CREDITS - 1;

  logic [FLIT_W-1:0] incoming;
  logic [FLIT_W-1:0] input_flit;
  logic              input_valid;
  logic              input_valid_next;
  logic [QUEUE_DEPTH-1:0][FLIT_W-1:0] queue_flit;
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic [1:0]        queue_count;
  logic [1:0]        queue_count_next;
  logic              queue_empty;
  logic              consume;
  logic              consume_input;
  logic              push;
  logic              pop;
  logic [FLIT_W-1:0] head;

  assign incoming = {xin_init, xin_slot, xin_window_log2, xin_gen, xin_die, xin_mask,
                     xin_oct, xin_coll, xin_chunk, xin_data};

  // capture the input flit
  logic input_clk;

  rcn_clock_gate u_input_gate (
    .clk(clk),
    .enable(xin_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_flit <= incoming;
  end

  // Queue behind the input register. The older flit is always the head.
  assign queue_empty = queue_count == 2'd0;
  assign head_valid = !queue_empty || input_valid;
  assign consume = head_valid && advance;
  assign consume_input = consume && queue_empty;
  assign pop = consume && !queue_empty;

  // An unconsumed input flit stays put until the next flit arrives, so the
  // queue is written only under backpressure.
  assign push = input_valid && !consume_input && xin_valid;
  assign input_valid_next = xin_valid || (input_valid && !consume_input);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic              entry_clk;
    logic [FLIT_W-1:0] entry_flit;

    rcn_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && (write_pointer == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flit <= input_flit;
    end

    assign queue_flit[entry] = entry_flit;
  end

  // advance the queue pointers
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      queue_count <= queue_count_next;
    end
  end

  // take the head from the queue, else from the input register
  always_comb begin
    if (queue_empty) begin
      head = input_flit;
    end else if (read_pointer == 2'd2) begin
      head = queue_flit[2];
    end else if (read_pointer == 2'd1) begin
      head = queue_flit[1];
    end else begin
      head = queue_flit[0];
    end
  end

  assign {head_init, head_slot, head_window_log2, head_gen, head_die, head_mask,
          head_meta, head_data} = head;

  // return a credit for every flit that leaves for the arrival check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xin_credit <= 1'b0;
    end else begin
      xin_credit <= consume;
    end
  end

  assign pending_next = input_valid_next || (queue_count_next != 2'd0);

  // A full queue with an unconsumed input flit leaves the top without credits.
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && queue_count == 2'(QUEUE_DEPTH)));

endmodule
