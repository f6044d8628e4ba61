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
  output logic                        push_valid,
  output logic [2:0]                  push_slice,
  output logic [SW-1:0]               push_slot,
  output logic [PW-1:0]               tail_pos,
  output logic [7:0]                  slice_ord_valid,
  output logic [SW-1:0]               slice_ord_slot,
  output logic                        order_error,
  output logic [CW-1:0]               token_count,
  output logic                        token_pending
);

  logic               ready_q;
  logic               token_valid_q;
  logic [2:0]         token_slice_q;
  logic [SW-1:0]      token_slot_q;
  logic [PW-1:0]      tail_q;
  logic [7:0]         slice_ord_valid_q;
  logic [SW-1:0]      slice_ord_slot_q;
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
  assign order_error = token_valid_q && !push_valid;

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

  // Push the token to its slice over the shared slot bus
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_ord_valid_q <= '0;
    end else if (push_valid || slice_ord_valid_q != '0) begin
      for (int s = 0; s < 8; s++) begin
        slice_ord_valid_q[s] <= push_valid && token_slice_q == 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      slice_ord_slot_q <= token_slot_q;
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

  assign ord_ready     = ready_q;
  assign token_count   = CW'(queued);
  assign token_pending = token_valid_q;

endmodule
