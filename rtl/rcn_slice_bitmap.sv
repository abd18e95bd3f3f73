// Slice arrival bitmap and checks

module rcn_slice_bitmap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       check,
  input  logic       head_init,
  input  logic [6:0] head_slot,
  input  logic [2:0] head_window_log2,
  input  logic [1:0] head_gen,
  input  logic [1:0] head_die,
  input  logic [3:0] head_mask,

  output logic       accept,
  output logic       first,
  output logic       complete,
  output logic       read_enable,

  output logic       ack_valid,
  output logic       ack_complete,
  output logic       err_dup,
  output logic       err_gen
);

  localparam int SLOTS = rcn_pkg::SLOTS;

  logic [SLOTS-1:0][3:0] arrival;
  logic [SLOTS-1:0][1:0] generation;

  // read the addressed slot
  logic [3:0] arrival_read;
  logic [1:0] generation_read;

  assign arrival_read = arrival[head_slot];
  assign generation_read = generation[head_slot];

  // check the generation first, then the duplicate
  logic       data_check;
  logic       generation_ok;
  logic       duplicate;
  logic       accepted;
  logic [3:0] die_bit;
  logic [3:0] merged;
  logic       slot_complete;

  assign data_check = check && !head_init;
  assign generation_ok = head_gen == generation_read;
  assign duplicate = arrival_read[head_die];
  assign accepted = generation_ok && !duplicate;
  assign die_bit = 4'b0001 << head_die;
  assign merged = arrival_read | die_bit;
  assign slot_complete = accepted && (merged == head_mask);

  assign accept = data_check && accepted;
  assign first = arrival_read == 4'd0;
  assign complete = slot_complete;
  assign read_enable = data_check && !first;

  // build the new slot state, shared by every slot written
  logic [5:0] slot_update;
  logic [5:0] slot_next;

  always_comb begin
    if (!accepted) begin
      slot_update = {generation_read, arrival_read};
    end else if (slot_complete) begin
      slot_update = {generation_read + 2'd1, 4'd0};
    end else begin
      slot_update = {generation_read, merged};
    end
  end

  assign slot_next = head_init ? 6'd0 : slot_update;

  // Every slot has its own clock gate, so an arrival clocks six flops
  // and the shared next state needs no multiplexer per slot.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [6:0] offset;
    logic       in_window;
    logic       write;
    logic       slot_clk;
    logic [1:0] slot_generation;
    logic [3:0] slot_arrival;

    // A slot below the base wraps to an offset past the window, because
    // an accepted window never runs past the last slot.
    assign offset = 7'(slot) - head_slot;
    assign in_window = (offset >> head_window_log2) == 7'd0;
    assign write = !rst_n || (check && (head_init ? in_window : (head_slot == 7'(slot))));

    rcn_clock_gate u_slot_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_generation <= 2'd0;
        slot_arrival <= 4'd0;
      end else begin
        slot_generation <= slot_next[5:4];
        slot_arrival <= slot_next[3:0];
      end
    end

    assign generation[slot] = slot_generation;
    assign arrival[slot] = slot_arrival;
  end

  // acknowledge every DATA flit checked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_complete <= 1'b0;
      err_dup <= 1'b0;
      err_gen <= 1'b0;
    end else begin
      ack_valid <= data_check;
      ack_complete <= data_check && slot_complete;
      err_dup <= data_check && generation_ok && duplicate;
      err_gen <= data_check && !generation_ok;
    end
  end

endmodule
