// Ingress port and queue

module rcn_ingress
  import rcn_pkg::*;
#(
  parameter bit UPSTREAM = 1'b0
) (
  input  logic              clk,
  input  logic              queue_clk,
  input  logic              reset_n,
  input  logic              port_reset_n,
  input  logic              ingress_open,
  input  logic              credit_release,
  input  logic              test_enable,

  input  logic [HDR_W-1:0]  in_hdr,
  input  logic [DATA_W-1:0] in_data,
  output logic              in_credit,

  output logic              head_flit,
  output logic              head_config,
  output logic              head_write,
  output logic [7:0]        head_coll,
  output logic [11:0]       head_chunk,
  output logic [DATA_W-1:0] head_data,
  input  logic              pop_flit,
  input  logic              pop_config,

  output logic              type_error,
  output logic              port_busy_next,
  output logic              head_busy_next
);

  localparam int QUEUE_DEPTH = INGRESS_DEPTH - 1;

  localparam logic [1:0] CLASS_FLIT = 2'd0;
  localparam logic [1:0] CLASS_CFG_WR = 2'd1;
  localparam logic [1:0] CLASS_CFG_RD = 2'd2;
  localparam logic [1:0] CLASS_WRONG = 2'd3;

  logic [3:0]              pin_type;
  logic                    pin_busy;
  logic [1:0]              pin_class;
  logic                    port_clk;
  logic                    port_capture;

  logic                    port_valid;
  logic                    port_valid_next;
  logic [1:0]              port_class;
  logic [7:0]              port_coll;
  logic [11:0]             port_chunk;
  logic [DATA_W-1:0]       port_data;

  logic [QUEUE_DEPTH-1:0]  write_select;
  logic [QUEUE_DEPTH-1:0]  read_select;
  logic [2:0]              queue_count;
  logic [2:0]              queue_count_next;
  logic [QUEUE_DEPTH-1:0]  entry_clk;
  logic [1:0]              queue_class [QUEUE_DEPTH];
  logic [7:0]              queue_coll [QUEUE_DEPTH];
  logic [11:0]             queue_chunk [QUEUE_DEPTH];
  logic [DATA_W-1:0]       queue_data [QUEUE_DEPTH];

  logic                    queue_empty;
  logic                    head_valid;
  logic [1:0]              head_class;
  logic                    head_wrong;
  logic                    pop;
  logic                    queue_pop;
  logic                    port_pop;
  logic                    port_to_queue;
  logic                    port_leaves;
  logic [2:0]              credit_owed;
  logic [3:0]              credit_total;

  // decode the type straight from the pin
  assign pin_type = in_hdr[23:20];
  assign pin_busy = pin_type != TYPE_IDLE;

  always_comb begin
    pin_class = CLASS_WRONG;
    if (UPSTREAM) begin
      if (pin_type == TYPE_RESULT) begin
        pin_class = CLASS_FLIT;
      end
    end else begin
      case (pin_type)
        TYPE_DATA: pin_class = CLASS_FLIT;
        TYPE_CFG_WR: pin_class = CLASS_CFG_WR;
        TYPE_CFG_RD: pin_class = CLASS_CFG_RD;
        default: pin_class = CLASS_WRONG;
      endcase
    end
  end

  // Gate the port data register with the pin decode itself. A registered
  // enable would miss the first flit after an idle cycle.
  rcn_clock_gate u_port_gate (
    .clk(clk),
    .enable(pin_busy),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_coll <= in_hdr[19:12];
    port_chunk <= in_hdr[11:0];
    port_data <= in_data;
  end

  // Qualify the capture with the reset pin itself. The registered reset
  // arrives one edge late, and a flit sampled at the first reset edge
  // must already be ignored.
  assign port_capture = pin_busy && ingress_open && port_reset_n;
  assign port_valid_next = port_capture || (port_valid && !port_leaves);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_capture) begin
      port_class <= pin_class;
    end
  end

  // select the head: the oldest queue entry, else the port register
  assign head_valid = port_valid || !queue_empty;

  always_comb begin
    head_class = port_class;
    head_coll = port_coll;
    head_chunk = port_chunk;
    head_data = port_data;
    if (!queue_empty) begin
      head_class = '0;
      head_coll = '0;
      head_chunk = '0;
      head_data = '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        head_class = head_class | ({2{read_select[entry]}} & queue_class[entry]);
        head_coll = head_coll | ({8{read_select[entry]}} & queue_coll[entry]);
        head_chunk = head_chunk | ({12{read_select[entry]}} & queue_chunk[entry]);
        head_data = head_data | ({DATA_W{read_select[entry]}} & queue_data[entry]);
      end
    end
  end

  assign head_flit = head_valid && head_class == CLASS_FLIT;
  assign head_config = head_valid && (head_class == CLASS_CFG_WR || head_class == CLASS_CFG_RD);
  assign head_write = head_class == CLASS_CFG_WR;
  assign head_wrong = head_valid && head_class == CLASS_WRONG;

  // pop the head, dropping a wrong type
  assign pop = (head_flit && pop_flit) || (head_config && pop_config) || head_wrong;
  assign queue_pop = pop && !queue_empty;
  assign port_pop = pop && queue_empty;

  // move the port register behind the queue unless it left as the head
  assign port_to_queue = port_valid && !port_pop && (queue_count != 3'(QUEUE_DEPTH) || queue_pop);
  assign port_leaves = port_pop || port_to_queue;
  assign queue_count_next = queue_count + 3'(port_to_queue) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      if (port_to_queue) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count_next;
      queue_empty <= queue_count_next == 3'd0;
    end
  end

  // write the port register into the tail entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    rcn_clock_gate u_entry_gate (
      .clk(queue_clk),
      .enable(port_to_queue && write_select[entry]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[entry])
    );

    logic [1:0]        stored_class;
    logic [7:0]        stored_coll;
    logic [11:0]       stored_chunk;
    logic [DATA_W-1:0] stored_data;
    logic [DATA_W-1:0] write_data;

    // Hold the data input still unless this entry is the tail. At full load
    // the head leaves from the port register, and each flit would otherwise
    // reach every entry's data input.
    assign write_data = write_select[entry] ? port_data : '0;

    always_ff @(posedge entry_clk[entry]) begin
      stored_class <= port_class;
      stored_coll <= port_coll;
      stored_chunk <= port_chunk;
      stored_data <= write_data;
    end

    assign queue_class[entry] = stored_class;
    assign queue_coll[entry] = stored_coll;
    assign queue_chunk[entry] = stored_chunk;
    assign queue_data[entry] = stored_data;
  end

  // Predict work for the gate enables without waiting for this cycle's
  // pops, which come late from the scheduler. Both are supersets.
  assign port_busy_next = port_capture || port_valid;
  assign head_busy_next = port_capture || port_valid || !queue_empty;

  // Return one credit a cycle: the initial six, then one for each freed
  // entry. A pop during the initial pulses waits in the owed count.
  assign credit_total = {1'b0, credit_owed} + 4'(pop) + (credit_release ? 4'(INGRESS_DEPTH) : 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed <= '0;
      in_credit <= 1'b0;
      type_error <= 1'b0;
    end else begin
      credit_owed <= 3'(credit_total - 4'(credit_total != 4'd0));
      in_credit <= credit_total != 4'd0;
      type_error <= pop && head_wrong;
    end
  end

endmodule
