// Dispatch order queue

module top_order_queue #(
  parameter  int WAVE_SLOTS = 8,
  localparam int SW = $clog2(WAVE_SLOTS),
  localparam int QD = 8 * WAVE_SLOTS,
  localparam int PW = $clog2(QD + 2) + 1,
  localparam int CW = $clog2(QD + 1)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        core_ready,
  input  logic                        ord_valid,
  output logic                        ord_ready,
  input  logic [2:0]                  ord_slice,
  input  logic [SW-1:0]               ord_slot,
  input  logic [7:0][WAVE_SLOTS-1:0]  token_live,
  input  logic [PW-1:0]               head_pos,
  input  logic                        credits_full,
  output logic                        push_valid,
  output logic [2:0]                  push_slice,
  output logic [SW-1:0]               push_slot,
  output logic [PW-1:0]               tail_pos,
  output logic [7:0]                  slice_ord_valid,
  output logic [7:0][SW-1:0]          slice_ord_slot,
  output logic                        order_error,
  output logic [CW-1:0]               token_count,
  output logic                        idle
);

  logic               ready_q;
  logic               token_valid_q;
  logic [2:0]         token_slice_q;
  logic [SW-1:0]      token_slot_q;
  logic [PW-1:0]      tail_q;
  logic [7:0]         slice_ord_valid_q;
  logic [7:0][SW-1:0] slice_ord_slot_q;
  logic               order_error_q;
  logic [CW-1:0]      token_count_q;
  logic               idle_q;
  logic               refused;
  logic [7:0]         slice_push;
  logic               accept;
  logic               slot_legal;
  logic               duplicate;
  logic [PW-1:0]      queued;
  logic [CW:0]        occupancy;

  assign accept = ord_valid && ready_q;

  // Register the token at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid_q <= 1'b0;
    end else if (accept || token_valid_q) begin
      token_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      token_slice_q <= ord_slice;
      token_slot_q  <= ord_slot;
    end
  end

  // Refuse a second token for a slot and an illegal slot tag
  assign slot_legal = {1'b0, token_slot_q} < (SW+1)'(WAVE_SLOTS);
  assign duplicate  = slot_legal && token_live[token_slice_q][token_slot_q];
  assign push_valid = token_valid_q && slot_legal && !duplicate;
  assign refused    = token_valid_q && !push_valid;

  // Register the order error before it crosses to the error bits at the far edge
  always_ff @(posedge clk) begin
    order_error_q <= !rst && refused;
  end

  assign order_error = order_error_q;

  assign push_slice = token_slice_q;
  assign push_slot  = token_slot_q;

  // Give each pushed token the next queue position
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= '0;
    end else if (push_valid) begin
      tail_q <= tail_q + PW'(1);
    end
  end

  assign tail_pos = tail_q;

  // Push the token to its slice
  // Each slice has its own strobe and slot registers, which drive its pins and nothing else,
  // so that they can be placed near the slice. They load every cycle, without a clock gate
  // whose enable would hold them back, and a slice reads the slot only beside its strobe.
  // The push is decoded per slice, from that slice's own live slots, to keep the strobes shallow.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_push[s] = token_valid_q && token_slice_q == 3'(s) && slot_legal && !token_live[s][token_slot_q];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slice_ord_valid_q[s] <= !rst && slice_push[s];
      slice_ord_slot_q[s]  <= token_slot_q;
    end
  end

  assign slice_ord_valid = slice_ord_valid_q;
  assign slice_ord_slot  = slice_ord_slot_q;

  // Keep room for the registered token and one more
  assign queued    = tail_q - head_pos;
  assign occupancy = (CW+1)'(queued) + (CW+1)'(token_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready && (accept ? occupancy < (CW+1)'(QD - 1) : occupancy < (CW+1)'(QD));
    end
  end

  assign ord_ready = ready_q;

  // Register the queue status for the AXI read at the far edge
  always_ff @(posedge clk) begin
    token_count_q <= CW'(queued);
    idle_q        <= CW'(queued) == '0 && !token_valid_q && credits_full;
  end

  assign token_count = token_count_q;
  assign idle        = idle_q;

endmodule
