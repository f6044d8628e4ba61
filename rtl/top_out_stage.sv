// Output FIFO and port

module top_out_stage #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WAVE_SLOTS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         fifo_clk,
  input  logic         rst,
  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic [4:0]   row_lane,
  input  logic         row_last,
  input  logic [31:0]  row_vertex,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [4:0]   out_lane,
  output logic         out_last,
  output logic [31:0]  out_vertex,
  output logic         out_transfer,
  output logic [31:0]  rows_out,
  output logic [31:0]  waves_out
);

  // Seven entries and the out_ register cover the eight credits
  localparam int DEPTH = 7;
  localparam int AW    = $clog2(DEPTH);

  logic [DEPTH-1:0][127:0] fifo_data_q;
  logic [DEPTH-1:0][4:0]   fifo_lane_q;
  logic [DEPTH-1:0]        fifo_last_q;
  logic [DEPTH-1:0][31:0]  fifo_vertex_q;
  logic [AW-1:0]           write_q;
  logic [AW-1:0]           read_q;
  logic [AW:0]             count_q;
  logic                    out_valid_q;
  logic [127:0]            out_data_q;
  logic [4:0]              out_lane_q;
  logic                    out_last_q;
  logic [31:0]             out_vertex_q;
  logic                    take;
  logic                    waiting;
  logic                    next_valid;
  logic                    from_fifo;
  logic                    bypass;
  logic                    fifo_write;
  logic [127:0]            next_data;
  logic [4:0]              next_lane;
  logic                    next_last;
  logic [31:0]             next_vertex;
  logic [31:0]             rows_out_q;
  logic [31:0]             waves_out_q;

  function automatic logic [AW-1:0] next_index(input logic [AW-1:0] index);
    return index == AW'(DEPTH - 1) ? '0 : index + AW'(1);
  endfunction

  // Add one a byte at a time, each byte's carry taken from the bytes below it at once
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [31:0] sum;
    logic        carry;
    carry = 1'b1;
    for (int b = 0; b < 4; b++) begin
      sum[8*b +: 8] = value[8*b +: 8] + 8'(carry);
      carry         = carry && value[8*b +: 8] == 8'hff;
    end
    return sum;
  endfunction

  // Choose the next row from registers alone, so that out_ready only enables the load
  assign waiting     = count_q != '0;
  assign next_valid  = waiting || row_valid;
  assign next_data   = waiting ? fifo_data_q[read_q] : row_data;
  assign next_lane   = waiting ? fifo_lane_q[read_q] : row_lane;
  assign next_last   = waiting ? fifo_last_q[read_q] : row_last;
  assign next_vertex = waiting ? fifo_vertex_q[read_q] : row_vertex;

  // Load the out_ register from the FIFO, or straight from the merge
  assign take         = !out_valid_q || out_ready;
  assign from_fifo    = take && waiting;
  assign bypass       = take && !waiting && row_valid;
  assign fifo_write   = row_valid && !bypass;
  assign out_transfer = out_valid_q && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else if (take) begin
      out_valid_q <= next_valid;
      out_last_q  <= next_last;
    end
  end

  // Load no row in reset
  // A reset pulse with no edge in it leaves rows in the FIFO, which the first edge in reset
  // would otherwise move onto out_ behind the gated valid.
  always_ff @(posedge clk) begin
    if (!rst && take && next_valid) begin
      out_data_q   <= next_data;
      out_lane_q   <= next_lane;
      out_vertex_q <= next_vertex;
    end
  end

  assign out_valid  = out_valid_q;
  assign out_data   = out_data_q;
  assign out_lane   = out_lane_q;
  assign out_last   = out_last_q;
  assign out_vertex = out_vertex_q;

  // Write every arriving row, and keep it only when it cannot leave at once
  always_ff @(posedge fifo_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (row_valid && write_q == AW'(i)) begin
        fifo_data_q[i]   <= row_data;
        fifo_lane_q[i]   <= row_lane;
        fifo_last_q[i]   <= row_last;
        fifo_vertex_q[i] <= row_vertex;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (fifo_write) begin
        write_q <= next_index(write_q);
      end
      if (from_fifo) begin
        read_q <= next_index(read_q);
      end
      if (fifo_write != from_fifo) begin
        count_q <= fifo_write ? count_q + (AW+1)'(1) : count_q - (AW+1)'(1);
      end
    end
  end

  // Count the rows and waves that leave
  // The counters are read over AXI at the far edge of the die, but they sit here, beside
  // out_ready, which arrives late in the cycle and enables them.
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_out_q  <= '0;
      waves_out_q <= '0;
    end else if (out_transfer) begin
      rows_out_q <= increment(rows_out_q);
      if (out_last_q) begin
        waves_out_q <= increment(waves_out_q);
      end
    end
  end

  assign rows_out  = rows_out_q;
  assign waves_out = waves_out_q;

  // The credits keep the FIFO from overflowing
  assert property (@(posedge clk) disable iff (rst) fifo_write |-> count_q != (AW+1)'(DEPTH));

endmodule
