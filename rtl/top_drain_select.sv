// Drain select

module top_drain_select #(
  parameter  int WAVE_SLOTS = 8,
  localparam int SW = $clog2(WAVE_SLOTS),
  localparam int KW = $clog2(WAVE_SLOTS + 1),
  localparam int QD = 8 * WAVE_SLOTS,
  localparam int PW = $clog2(QD + 2) + 1
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                ctrl_write,
  input  logic                                ctrl_value,
  input  logic [7:0]                          next_win,
  input  logic                                next_none,
  input  logic [PW-1:0]                       next_pos,
  input  logic [PW-1:0]                       other_pos,
  input  logic [7:0][WAVE_SLOTS-1:0]          entry_valid,
  input  logic [7:0][WAVE_SLOTS-1:0][PW-1:0]  entry_pos,
  input  logic [7:0]                          stop_fresh,
  input  logic [7:0]                          fresh_live,
  input  logic [7:0][SW-1:0]                  stop_index,
  input  logic [7:0][SW-1:0]                  back_index,
  input  logic [7:0][SW-1:0]                  unreported_index,
  input  logic [7:0][PW-1:0]                  fresh_pos,
  input  logic [7:0][KW-1:0]                  run_count,
  input  logic [7:0][KW-1:0]                  late_count,
  input  logic [7:0]                          stop_counted,
  input  logic [7:0]                          stop_empty,
  input  logic [7:0][8:0]                     stop_rows,
  input  logic [7:0]                          wave_valid,
  input  logic [7:0][KW-1:0]                  wave_skips,
  input  logic [7:0][8:0]                     wave_rows,
  input  logic                                push_valid,
  input  logic [2:0]                          push_slice,
  input  logic                                out_transfer,
  output logic [PW-1:0]                       head_pos,
  output logic                                count_head,
  output logic [PW-1:0]                       popped_pos,
  output logic [7:0]                          late_slices,
  output logic [7:0]                          late_exclude,
  output logic [7:0]                          head_wait,
  output logic [2:0]                          head_slice,
  output logic [7:0]                          pop_win,
  output logic [7:0]                          pop_fresh,
  output logic                                push_head,
  output logic [7:0]                          drn_pull,
  output logic [7:0][KW-1:0]                  drn_skip,
  output logic                                credits_full,
  output logic                                datapath_enable
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic             head_valid_q;
  logic [2:0]       head_slice_q;
  logic             head_counted_q;
  logic             head_empty_q;
  logic [8:0]       head_rows_q;
  logic             head_last_q;
  logic             head_spent_q;
  logic [PW-1:0]    head_pos_q;
  logic [3:0]       credit_q;
  logic             drain_enable_q;
  logic             popped_q;
  logic [7:0]       popped_win_q;
  logic [PW-1:0]    popped_pos_q;
  logic [7:0]       popped_head_q;

  logic             head_wave;
  logic             head_skip;
  logic             pull;
  logic             pull_next;
  logic             pull_whole;
  logic             next_settled;
  logic             pop_wave;
  logic             pop_skip;
  logic             pop;
  logic [7:0]       head_onehot;
  logic [KW-1:0]    fresh_skips;
  logic [8:0]       fresh_rows;
  logic             fresh;
  logic             fresh_near;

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

  logic [7:0]       chosen_win;
  logic             chosen_none;
  logic [PW-1:0]    chosen_pos;
  logic [7:0]       skip_now;
  logic [PW-1:0]    other_pos_q;
  logic [WAVE_SLOTS-1:0] room_ahead_q;
  logic [WAVE_SLOTS-1:0][PW-1:0] room_pos_q;
  logic [KW-1:0]    head_room;
  logic [KW-1:0]    head_room_q;
  logic [SW-1:0]    head_index_q;
  logic [SW-1:0]    run_length;
  logic [SW-1:0]    next_index;
  logic [1:0]       head_age_q;
  logic             wait_report;
  logic [KW-1:0]    wait_skips;
  logic [8:0]       wait_rows;
  logic [2:0]       next_slice;
  logic             next_counted;
  logic             next_empty;
  logic [8:0]       next_rows;
  logic [7:0]       pull_d;
  logic [7:0][KW-1:0] skip_d;
  logic             line_enable;

  // Positions wrap, so order them by the sign of their difference
  // The sign is taken from a compare of the low bits, which is shallower than the subtraction.
  function automatic logic precedes(input logic [PW-1:0] a, input logic [PW-1:0] b);
    return a[PW-1] ^ b[PW-1] ^ (a[PW-2:0] < b[PW-2:0]);
  endfunction

  // Keep a copy of DRAIN_EN beside the drain logic
  // The register copy sits at the far edge of the die, too far for the pull and pop logic, so
  // this copy is loaded by the same write and reset.
  always_ff @(posedge clk) begin
    if (rst || ctrl_write) begin
      drain_enable_q <= ctrl_value;
    end
  end

  // Decide the pull and the pop
  assign head_wave = head_valid_q && head_counted_q && !head_empty_q;
  assign head_skip = head_valid_q && head_counted_q && head_empty_q;
  assign pull      = drain_enable_q && head_wave && credit_q != '0;
  assign pop_wave  = pull && head_last_q;
  assign pop_skip  = drain_enable_q && head_skip;
  assign pop       = pop_wave || pop_skip;

  // Pull the next wave while the empty head run is popped
  // Only a stop reported before this cycle is pulled. A stop still taken from the capture
  // register would be pulled at edge 5, before the row is in a column 0 slice's FIFO.
  // A wave whose only row goes here becomes a spent head, popped in the next cycle like an
  // empty one but never skipped, because the slice retires it with this pull.
  assign next_settled = |(next_win & ~stop_fresh);
  assign pull_next    = pop_skip && !next_none && next_settled && credit_q != '0;
  assign pull_whole   = pull_next && next_rows == 9'd1;

  // Pop through an empty run that the head slice reports as its head wave finishes
  // The run is reported in the same cycle as the last pull, too late for the registered stops,
  // and the next wave of that slice could not be pulled beside its skips. The run is popped now
  // when the slice's token after it still lies ahead of the other slices' earliest stop.
  // That stop is registered and the head slice's entries ahead of it are counted two cycles later.
  // Stops only move later, so the count is a safe bound while the head has stayed in place.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      head_onehot[s] = head_slice_q == 3'(s);
    end
  end

  // Count the head slice's entries ahead of that stop
  // The entries are registered a cycle before they meet the stop, which changes no count that
  // is read: an entry pushed or retired in between lies at the tail or behind the head.
  always_ff @(posedge clk) begin
    if (head_valid_q) begin
      for (int j = 0; j < WAVE_SLOTS; j++) begin
        room_ahead_q[j] <= entry_valid[head_slice_q][j] && precedes(head_pos_q, entry_pos[head_slice_q][j]);
        room_pos_q[j]   <= entry_pos[head_slice_q][j];
      end
      other_pos_q <= other_pos;
    end
  end

  always_comb begin
    head_room = '0;
    for (int j = 0; j < WAVE_SLOTS; j++) begin
      if (room_ahead_q[j] && precedes(room_pos_q[j], other_pos_q)) begin
        head_room = head_room + KW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid_q) begin
      head_room_q <= head_room;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pop || !head_valid_q) begin
      head_age_q <= '0;
    end else if (head_age_q != 2'd3) begin
      head_age_q <= head_age_q + 2'd1;
    end
  end

  assign fresh_skips = wave_skips[head_slice_q];
  assign fresh_rows  = wave_rows[head_slice_q];
  assign fresh       = pop_wave && wave_valid[head_slice_q] && fresh_skips != '0
                       && next_win[head_slice_q] && stop_fresh[head_slice_q] && fresh_live[head_slice_q]
                       && head_age_q == 2'd3;
  // Count the empty run behind the head from the list pointers, which are ready early
  assign run_length  = index_sub(unreported_index[head_slice_q], index_add(head_index_q, KW'(1)));
  assign fresh_near  = fresh && (KW+1)'(run_length) + (KW+1)'(fresh_skips) < (KW+1)'(head_room_q);

  assign chosen_win  = fresh_near ? '0 : next_win;
  assign chosen_none = !fresh_near && next_none;
  assign chosen_pos  = fresh_near ? fresh_pos[head_slice_q] : next_pos;
  assign skip_now    = fresh_near ? head_onehot : next_win;

  assign pop_win   = pop ? chosen_win : '0;
  assign pop_fresh = fresh_near ? head_onehot : '0;
  assign push_head = push_valid && (!head_valid_q || (pop && chosen_none));

  // Select the state of the next wave
  always_comb begin
    next_slice   = '0;
    next_counted = 1'b0;
    next_empty   = 1'b0;
    next_rows    = '0;
    for (int s = 0; s < 8; s++) begin
      if (chosen_win[s]) begin
        next_slice   = next_slice | 3'(s);
        next_counted = next_counted | stop_counted[s];
        next_empty   = next_empty | stop_empty[s];
        next_rows    = next_rows | stop_rows[s];
      end
    end
  end

  // Take the report of a waiting head
  assign wait_report = head_valid_q && !head_counted_q && wave_valid[head_slice_q];
  assign wait_skips  = wave_skips[head_slice_q];
  assign wait_rows   = wave_rows[head_slice_q];

  // Update the head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q   <= 1'b0;
      head_counted_q <= 1'b0;
      head_empty_q   <= 1'b0;
      head_pos_q     <= '0;
    end else if (pop) begin
      head_pos_q <= chosen_pos;
      if (fresh_near) begin
        head_valid_q   <= 1'b1;
        head_counted_q <= fresh_rows != '0;
        head_empty_q   <= 1'b0;
      end else if (!chosen_none) begin
        head_valid_q   <= 1'b1;
        head_counted_q <= next_counted;
        head_empty_q   <= next_empty || pull_whole;
      end else begin
        head_valid_q   <= push_valid;
        head_counted_q <= 1'b0;
        head_empty_q   <= 1'b0;
      end
    end else if (!head_valid_q) begin
      if (push_valid) begin
        head_valid_q   <= 1'b1;
        head_counted_q <= 1'b0;
        head_empty_q   <= 1'b0;
      end
    end else if (wait_report) begin
      head_counted_q <= 1'b1;
      head_empty_q   <= wait_skips != '0;
    end
  end

  // Mark a head whose only row is already pulled
  always_ff @(posedge clk) begin
    if (rst) begin
      head_spent_q <= 1'b0;
    end else if (pop) begin
      head_spent_q <= pull_whole;
    end
  end

  // Follow the head's entry in its slice list
  always_comb begin
    next_index = '0;
    for (int s = 0; s < 8; s++) begin
      if (chosen_win[s]) begin
        next_index = next_index | stop_index[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (fresh_near) begin
        head_index_q <= index_add(unreported_index[head_slice_q], fresh_skips);
      end else if (!chosen_none) begin
        head_index_q <= next_index;
      end else if (push_valid) begin
        head_index_q <= back_index[push_slice];
      end
    end else if (!head_valid_q && push_valid) begin
      head_index_q <= back_index[push_slice];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (fresh_near) begin
        head_rows_q <= fresh_rows;
        head_last_q <= fresh_rows == 9'd1;
      end else if (!chosen_none) begin
        head_slice_q <= next_slice;
        head_rows_q  <= pull_next ? next_rows - 9'd1 : next_rows;
        head_last_q  <= pull_next ? next_rows == 9'd2 : next_rows == 9'd1;
      end else if (push_valid) begin
        head_slice_q <= push_slice;
      end
    end else if (!head_valid_q) begin
      if (push_valid) begin
        head_slice_q <= push_slice;
      end
    end else if (wait_report) begin
      head_rows_q <= wait_rows;
      head_last_q <= wait_rows == 9'd1;
    end else if (pull) begin
      head_rows_q <= head_rows_q - 9'd1;
      head_last_q <= head_rows_q == 9'd2;
    end
  end

  assign head_pos   = head_pos_q;
  assign head_slice = head_slice_q;
  assign count_head = head_skip && !head_spent_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      head_wait[s] = head_valid_q && !head_counted_q && head_slice_q == 3'(s);
    end
  end

  // Choose the pulls and skips
  // The slice of the next wave skips its empty run at once, because that wave may be pulled in the
  // next cycle. Every other slice skips one cycle later, counted from the registered head positions.
  // That keeps the compare against the next wave's position out of this path, and the skip still
  // reaches the slice ahead of its next pull.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pull_d[s] = (pull && head_slice_q == 3'(s)) || (pull_next && next_win[s]);
      if (pop && pop_fresh[s]) begin
        skip_d[s] = KW'(run_length) + fresh_skips;
      end else begin
        skip_d[s] = pop && skip_now[s] ? run_count[s] : late_count[s];
      end
    end
  end

  // Load the lines only while a pull or a pop is under way
  assign line_enable = pull || pop || popped_q;

  // Remember the pop for the late skips
  always_ff @(posedge clk) begin
    if (rst) begin
      popped_q <= 1'b0;
    end else if (pop || popped_q) begin
      popped_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      popped_win_q <= skip_now;
      popped_pos_q <= head_pos_q;
      for (int s = 0; s < 8; s++) begin
        popped_head_q[s] <= (pop_wave || head_spent_q) && head_slice_q == 3'(s);
      end
    end
  end

  assign popped_pos   = popped_pos_q;
  assign late_slices  = popped_q ? ~popped_win_q : '0;
  assign late_exclude = popped_head_q;

  // Delay the pulls and skips of column c by c cycles
  // The last register of a line drives the slice pins and nothing else, so that it can be placed
  // near the slice. It loads every cycle, which changes nothing: a gated register holds zero
  // whenever it is not loaded, and so does every line input.
  for (genvar s = 0; s < 8; s++) begin : g_column
    localparam int COLUMN = s % 4;

    logic          pull_line [COLUMN + 1];
    logic [KW-1:0] skip_line [COLUMN + 1];
    logic          pull_port_q;
    logic [KW-1:0] skip_port_q;

    assign pull_line[0] = pull_d[s];
    assign skip_line[0] = skip_d[s];

    for (genvar k = 0; k < COLUMN; k++) begin : g_stage
      logic          pull_stage_q;
      logic [KW-1:0] skip_stage_q;
      logic          load;

      if (k == 0) begin : g_first
        assign load = line_enable || pull_stage_q || skip_stage_q != '0;
      end else begin : g_later
        assign load = pull_line[k] || skip_line[k] != '0 || pull_stage_q || skip_stage_q != '0;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          pull_stage_q <= 1'b0;
          skip_stage_q <= '0;
        end else if (load) begin
          pull_stage_q <= pull_line[k];
          skip_stage_q <= skip_line[k];
        end
      end

      assign pull_line[k+1] = pull_stage_q;
      assign skip_line[k+1] = skip_stage_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pull_port_q <= 1'b0;
        skip_port_q <= '0;
      end else begin
        pull_port_q <= pull_line[COLUMN];
        skip_port_q <= skip_line[COLUMN];
      end
    end

    assign drn_pull[s] = pull_port_q;
    assign drn_skip[s] = skip_port_q;
  end

  // Count the output credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= CREDITS;
    end else if (pull || pull_next || out_transfer) begin
      credit_q <= credit_q - 4'(pull || pull_next) + 4'(out_transfer);
    end
  end

  assign credits_full    = credit_q == CREDITS;
  assign datapath_enable = credit_q != CREDITS;

  // Pull only counted waves and only against a free credit
  assert property (@(posedge clk) disable iff (rst) pull |-> head_counted_q && !head_empty_q);
  assert property (@(posedge clk) disable iff (rst) pull_next |-> next_counted && !next_empty);
  assert property (@(posedge clk) disable iff (rst) pull || pull_next |-> credit_q != '0);
  assert property (@(posedge clk) disable iff (rst) out_transfer |-> credit_q != CREDITS);

endmodule
