// Wave status of the queued tokens

module top_wave_status #(
  parameter  int WAVE_SLOTS = 8,
  localparam int SW = $clog2(WAVE_SLOTS),
  localparam int KW = $clog2(WAVE_SLOTS + 1),
  localparam int QD = 8 * WAVE_SLOTS,
  localparam int PW = $clog2(QD + 2) + 1
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [7:0]                          wave_valid,
  input  logic [7:0][KW-1:0]                  wave_skips,
  input  logic [7:0][8:0]                     wave_rows,
  input  logic                                push_valid,
  input  logic [2:0]                          push_slice,
  input  logic [SW-1:0]                       push_slot,
  input  logic [PW-1:0]                       push_pos,
  input  logic                                push_head,
  input  logic [7:0]                          head_wait,
  input  logic [7:0]                          pop_win,
  input  logic [7:0]                          pop_fresh,
  input  logic [PW-1:0]                       head_pos,
  input  logic [7:0]                          rel_valid,
  input  logic [7:0][SW-1:0]                  rel_slot,
  output logic [7:0]                          stop_valid,
  output logic [7:0][PW-1:0]                  stop_pos,
  output logic [7:0]                          stop_counted,
  output logic [7:0]                          stop_empty,
  output logic [7:0][8:0]                     stop_rows,
  output logic [7:0]                          stop_fresh,
  output logic [7:0]                          fresh_live,
  output logic [7:0][PW-1:0]                  fresh_pos,
  output logic [7:0][SW-1:0]                  stop_index,
  output logic [7:0][SW-1:0]                  back_index,
  output logic [7:0][SW-1:0]                  unreported_index,
  output logic [7:0][WAVE_SLOTS-1:0]          entry_valid,
  output logic [7:0][WAVE_SLOTS-1:0][PW-1:0]  entry_pos,
  output logic [7:0][WAVE_SLOTS-1:0]          token_live
);

  // Positions wrap, so order them by the sign of their difference
  // The sign is taken from a compare of the low bits, which is shallower than the subtraction.
  function automatic logic precedes(input logic [PW-1:0] a, input logic [PW-1:0] b);
    return a[PW-1] ^ b[PW-1] ^ (a[PW-2:0] < b[PW-2:0]);
  endfunction

  function automatic logic [SW-1:0] index_add(input logic [SW-1:0] base, input logic [KW-1:0] step);
    logic [SW:0] sum;
    sum = {1'b0, base} + (SW+1)'(step);
    if (sum >= (SW+1)'(WAVE_SLOTS)) begin
      sum = sum - (SW+1)'(WAVE_SLOTS);
    end
    return sum[SW-1:0];
  endfunction

  function automatic logic [SW-1:0] index_sub(input logic [SW-1:0] a, input logic [SW-1:0] b);
    logic [SW:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    if (a < b) begin
      diff = diff + (SW+1)'(WAVE_SLOTS);
    end
    return diff[SW-1:0];
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_slice

    logic [WAVE_SLOTS-1:0]          valid_q;
    logic [WAVE_SLOTS-1:0][PW-1:0]  pos_q;
    logic [WAVE_SLOTS-1:0][SW-1:0]  slot_q;
    logic [WAVE_SLOTS-1:0]          wave_q;
    logic [WAVE_SLOTS-1:0][8:0]     rows_q;
    logic [SW-1:0]                  front_q;
    logic [SW-1:0]                  unreported_q;
    logic [SW-1:0]                  back_q;
    logic [KW-1:0]                  unreported_count_q;
    logic                           stop_valid_q;
    logic [SW-1:0]                  stop_q;
    logic [PW-1:0]                  stop_pos_q;

    logic                           report;
    logic [KW-1:0]                  skips;
    logic [8:0]                     rows;
    logic                           counted_wave;
    logic [KW-1:0]                  reported;
    logic                           push;
    logic                           push_stop;
    logic [KW-1:0]                  retire_count;
    logic [WAVE_SLOTS-1:0]          mark_wave;
    logic [WAVE_SLOTS-1:0]          retire;
    logic [WAVE_SLOTS-1:0]          next_valid;
    logic [WAVE_SLOTS-1:0]          next_wave;
    logic                           stop_update;
    logic                           next_stop_valid;
    logic [SW-1:0]                  next_stop;
    logic [PW-1:0]                  next_stop_pos;
    logic                           at_unreported;
    logic                           extend;
    logic [SW-1:0]                  extend_index;
    logic                           extend_live;
    logic [SW-1:0]                  beyond_index;
    logic                           beyond_live;
    logic [SW-1:0]                  span;
    logic                           found;
    logic [SW-1:0]                  found_index;
    logic [SW-1:0]                  next_index;
    logic                           next_live;
    logic [WAVE_SLOTS-1:0]          reported_live;

    assign report       = wave_valid[s];
    assign skips        = wave_skips[s];
    assign rows         = wave_rows[s];
    assign counted_wave = rows != '0;
    assign reported     = skips + KW'(counted_wave);
    assign push         = push_valid && push_slice == 3'(s);
    assign push_stop    = push && !push_head;

    // Retire the entries that the head has passed
    always_comb begin
      retire_count = '0;
      for (int j = 0; j < WAVE_SLOTS; j++) begin
        retire[j] = valid_q[j] && precedes(pos_q[j], head_pos);
        retire_count = retire_count + KW'(retire[j]);
      end
    end

    // Find the reported wave
    always_comb begin
      for (int j = 0; j < WAVE_SLOTS; j++) begin
        mark_wave[j]  = report && counted_wave && KW'(index_sub(SW'(j), unreported_q)) == skips;
      end
    end

    // Update the entry flags of the slice together
    always_comb begin
      for (int j = 0; j < WAVE_SLOTS; j++) begin
        if (push && back_q == SW'(j)) begin
          next_valid[j] = 1'b1;
          next_wave[j]  = 1'b0;
        end else begin
          next_valid[j] = valid_q[j] && !retire[j];
          next_wave[j]  = wave_q[j] || mark_wave[j];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= '0;
        wave_q  <= '0;
      end else if (push || report || retire_count != '0) begin
        valid_q <= next_valid;
        wave_q  <= next_wave;
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < WAVE_SLOTS; j++) begin
        if (push && back_q == SW'(j)) begin
          pos_q[j]  <= push_pos;
          slot_q[j] <= push_slot;
        end
        if (mark_wave[j]) begin
          rows_q[j] <= rows;
        end
      end
    end

    // Move the list pointers together
    always_ff @(posedge clk) begin
      if (rst) begin
        front_q            <= '0;
        unreported_q       <= '0;
        back_q             <= '0;
        unreported_count_q <= '0;
      end else if (push || report || retire_count != '0) begin
        front_q            <= index_add(front_q, retire_count);
        unreported_q       <= index_add(unreported_q, report ? reported : '0);
        back_q             <= index_add(back_q, KW'(push));
        unreported_count_q <= unreported_count_q + KW'(push) - (report ? reported : '0);
      end
    end

    // Extend the stop over newly reported empty waves
    assign at_unreported = stop_valid_q && stop_q == unreported_q && unreported_count_q != '0;
    assign extend        = report && (at_unreported || (head_wait[s] && skips != '0));
    assign extend_index  = index_add(unreported_q, skips);
    assign extend_live   = skips < unreported_count_q;
    assign beyond_index  = index_add(extend_index, KW'(1));
    assign beyond_live   = skips + KW'(1) < unreported_count_q;

    // Find the stop that follows the current one
    assign span = index_sub(unreported_q, index_add(stop_q, KW'(1)));

    always_comb begin
      found       = 1'b0;
      found_index = '0;
      for (int k = WAVE_SLOTS - 2; k >= 0; k--) begin
        if (SW'(k) < span && wave_q[index_add(stop_q, KW'(k + 1))]) begin
          found       = 1'b1;
          found_index = index_add(stop_q, KW'(k + 1));
        end
      end
    end

    always_comb begin
      if (at_unreported) begin
        if (report && skips != '0) begin
          next_index = extend_index;
          next_live  = extend_live;
        end else begin
          next_index = index_add(unreported_q, KW'(1));
          next_live  = KW'(1) < unreported_count_q;
        end
      end else if (found) begin
        next_index = found_index;
        next_live  = 1'b1;
      end else if (report) begin
        next_index = extend_index;
        next_live  = extend_live;
      end else begin
        next_index = unreported_q;
        next_live  = unreported_count_q != '0;
      end
    end

    // Track the first entry that is not counted empty
    always_comb begin
      stop_update     = 1'b1;
      next_stop_valid = stop_valid_q;
      next_stop       = stop_q;
      next_stop_pos   = stop_pos_q;
      if (pop_fresh[s]) begin
        next_stop_valid = beyond_live || push_stop;
        next_stop       = beyond_live ? beyond_index : back_q;
        next_stop_pos   = beyond_live ? pos_q[beyond_index] : push_pos;
      end else if (pop_win[s]) begin
        next_stop_valid = next_live || push_stop;
        next_stop       = next_live ? next_index : back_q;
        next_stop_pos   = next_live ? pos_q[next_index] : push_pos;
      end else if (extend) begin
        next_stop_valid = extend_live || push_stop;
        next_stop       = extend_live ? extend_index : back_q;
        next_stop_pos   = extend_live ? pos_q[extend_index] : push_pos;
      end else if (!stop_valid_q && push_stop) begin
        next_stop_valid = 1'b1;
        next_stop       = back_q;
        next_stop_pos   = push_pos;
      end else begin
        stop_update     = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stop_valid_q <= 1'b0;
      end else if (stop_update) begin
        stop_valid_q <= next_stop_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (stop_update) begin
        stop_q     <= next_stop;
        stop_pos_q <= next_stop_pos;
      end
    end

    assign stop_valid[s] = stop_valid_q;
    assign stop_pos[s]   = stop_pos_q;
    assign stop_fresh[s] = at_unreported;
    assign fresh_live[s] = extend_live;
    assign fresh_pos[s]  = pos_q[extend_index];

    assign stop_index[s]       = stop_q;
    assign back_index[s]       = back_q;
    assign unreported_index[s] = unreported_q;

    // Give the state the stop takes when it becomes the head
    always_comb begin
      if (at_unreported) begin
        stop_counted[s] = report;
        stop_empty[s]   = report && skips != '0;
        stop_rows[s]    = rows;
      end else begin
        stop_counted[s] = 1'b1;
        stop_empty[s]   = 1'b0;
        stop_rows[s]    = rows_q[stop_q];
      end
    end

    assign entry_valid[s] = valid_q;
    assign entry_pos[s]   = pos_q;

    // Mark each slot that has a token in the queue
    always_comb begin
      for (int t = 0; t < WAVE_SLOTS; t++) begin
        token_live[s][t] = 1'b0;
        for (int j = 0; j < WAVE_SLOTS; j++) begin
          if (valid_q[j] && slot_q[j] == SW'(t)) begin
            token_live[s][t] = 1'b1;
          end
        end
      end
    end

    // Mark each slot that has a reported token in the queue
    // A reused slot's next token may already be queued when the old wave is released, but it
    // cannot be reported before the slot is counted again, so only reported tokens are checked.
    always_comb begin
      for (int t = 0; t < WAVE_SLOTS; t++) begin
        reported_live[t] = 1'b0;
        for (int j = 0; j < WAVE_SLOTS; j++) begin
          if (valid_q[j] && slot_q[j] == SW'(t) && KW'(index_sub(SW'(j), unreported_q)) >= unreported_count_q) begin
            reported_live[t] = 1'b1;
          end
        end
      end
    end

    // Check the reports and releases against the queue
    assert property (@(posedge clk) disable iff (rst) report |-> (skips != '0 || counted_wave));
    assert property (@(posedge clk) disable iff (rst) report |-> reported <= unreported_count_q);
    assert property (@(posedge clk) disable iff (rst)
                     rel_valid[s] |-> !reported_live[rel_slot[s]]);

  end

endmodule
