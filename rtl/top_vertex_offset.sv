// Running vertex offset

module top_vertex_offset #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WAVE_SLOTS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        s_axi_aclk,
  input  logic        row_valid,
  input  logic [8:0]  row_index,
  input  logic        row_last,
  input  logic        write_load,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        write_pulse,
  output logic [31:0] row_vertex,
  output logic [31:0] base_value
);

  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [31:0] base_q;
  logic [31:0] pending_q;
  logic        pending_valid_q;
  logic        wave_open_q;
  logic        base_moved_q;
  logic [31:0] base_read_q;
  logic [31:0] current_base;
  logic [31:0] merged;
  logic [31:0] next_base;
  logic        wave_end;

  // Keep the written base beside the adder
  // The AXI registers sit at the far edge of the die, and their copy of the write data
  // arrived too late for the pulse cycle. This copy is loaded by the same accepted write.
  always_ff @(posedge s_axi_aclk) begin
    if (write_load) begin
      write_data_q   <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end
  end

  // Merge the written bytes into the visible base
  assign current_base = pending_valid_q ? pending_q : base_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = write_strobe_q[b] ? write_data_q[8*b +: 8] : current_base[8*b +: 8];
    end
  end

  // Add the row index to the base of its wave
  assign row_vertex = base_q + 32'(row_index);
  assign next_base  = base_q + 32'({1'b0, row_index} + 10'd1);
  assign wave_end   = row_valid && row_last;

  // Advance the base at each last row
  always_ff @(posedge clk) begin
    if (rst) begin
      base_q          <= '0;
      pending_valid_q <= 1'b0;
    end else if (wave_end) begin
      if (write_pulse) begin
        base_q <= merged;
      end else if (pending_valid_q) begin
        base_q <= pending_q;
      end else begin
        base_q <= next_base;
      end
      pending_valid_q <= 1'b0;
    end else if (write_pulse) begin
      if (wave_open_q || row_valid) begin
        pending_valid_q <= 1'b1;
      end else begin
        base_q <= merged;
      end
    end
  end

  // Hold a write made inside a wave for the next wave
  always_ff @(posedge clk) begin
    if (write_pulse && !wave_end && (wave_open_q || row_valid)) begin
      pending_q <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wave_open_q <= 1'b0;
    end else if (row_valid) begin
      wave_open_q <= !row_last;
    end
  end

  // Register the visible base for the AXI read
  // The read mux sits at the far edge of the die, so it reads this copy, which follows the
  // base one cycle later.
  always_ff @(posedge clk) begin
    base_moved_q <= rst || wave_end || write_pulse;
  end

  always_ff @(posedge clk) begin
    if (base_moved_q) begin
      base_read_q <= current_base;
    end
  end

  assign base_value = base_read_q;

endmodule
