// Next wave scout

module top_scout #(
  parameter  int WAVE_SLOTS = 8,
  localparam int KW = $clog2(WAVE_SLOTS + 1),
  localparam int QD = 8 * WAVE_SLOTS,
  localparam int PW = $clog2(QD + 2) + 1
) (
  input  logic [7:0]                          stop_valid,
  input  logic [7:0][PW-1:0]                  stop_pos,
  input  logic [7:0][WAVE_SLOTS-1:0]          entry_valid,
  input  logic [7:0][WAVE_SLOTS-1:0][PW-1:0]  entry_pos,
  input  logic [PW-1:0]                       head_pos,
  input  logic [PW-1:0]                       tail_pos,
  input  logic                                count_head,
  input  logic [2:0]                          head_slice,
  input  logic [PW-1:0]                       popped_pos,
  input  logic [7:0]                          late_slices,
  input  logic [7:0]                          late_exclude,
  output logic [7:0]                          next_win,
  output logic                                next_none,
  output logic [PW-1:0]                       next_pos,
  output logic [PW-1:0]                       other_pos,
  output logic [7:0][KW-1:0]                  run_count,
  output logic [7:0][KW-1:0]                  late_count
);

  // Positions wrap, so order them by the sign of their difference
  // The sign is taken from a compare of the low bits, which is shallower than the subtraction.
  function automatic logic precedes(input logic [PW-1:0] a, input logic [PW-1:0] b);
    return a[PW-1] ^ b[PW-1] ^ (a[PW-2:0] < b[PW-2:0]);
  endfunction

  logic [7:0][7:0] ahead;

  // Compare the stops of every pair of slices
  always_comb begin
    ahead = '0;
    for (int s = 0; s < 8; s++) begin
      for (int t = s + 1; t < 8; t++) begin
        ahead[s][t] = precedes(stop_pos[s], stop_pos[t]);
        ahead[t][s] = !ahead[s][t];
      end
    end
  end

  // Pick the earliest stop, or the tail when no slice has one
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_win[s] = stop_valid[s];
      for (int t = 0; t < 8; t++) begin
        if (t != s && stop_valid[t] && !ahead[s][t]) begin
          next_win[s] = 1'b0;
        end
      end
    end
  end

  assign next_none = stop_valid == '0;

  always_comb begin
    next_pos = next_none ? tail_pos : '0;
    for (int s = 0; s < 8; s++) begin
      if (next_win[s]) begin
        next_pos = next_pos | stop_pos[s];
      end
    end
  end

  logic [7:0] other_win;
  logic       other_none;

  // Pick the earliest stop of the slices other than the head's
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      other_win[s] = stop_valid[s] && head_slice != 3'(s);
      for (int t = 0; t < 8; t++) begin
        if (t != s && head_slice != 3'(t) && stop_valid[t] && !ahead[s][t]) begin
          other_win[s] = 1'b0;
        end
      end
    end
  end

  assign other_none = other_win == '0;

  always_comb begin
    other_pos = other_none ? tail_pos : '0;
    for (int s = 0; s < 8; s++) begin
      if (other_win[s]) begin
        other_pos = other_pos | stop_pos[s];
      end
    end
  end

  // Count each slice's entries to skip, with and without its own empty run
  // Entries passed by the last pop lie between it and the head, because older ones are retired.
  // Only the wave that the last pop retired by its pull is taken out, by its position.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      run_count[s]  = '0;
      late_count[s] = '0;
      for (int j = 0; j < WAVE_SLOTS; j++) begin
        logic before_head;
        logic at_head;
        logic late;
        logic run;
        before_head = precedes(entry_pos[s][j], head_pos);
        at_head     = entry_pos[s][j] == head_pos;
        late        = entry_valid[s][j] && late_slices[s] && before_head
                      && !(late_exclude[s] && entry_pos[s][j] == popped_pos);
        run         = entry_valid[s][j] && !before_head && !(at_head && !count_head)
                      && precedes(entry_pos[s][j], stop_pos[s]);
        run_count[s]  = run_count[s] + KW'(late || run);
        late_count[s] = late_count[s] + KW'(late);
      end
    end
  end

endmodule
