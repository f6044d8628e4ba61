// Top clocks and resets

module top_clock_reset #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WAVE_SLOTS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       s_axi_aclk,
  input  logic       s_axi_aresetn,
  input  logic       scan_en,
  input  logic       datapath_enable,
  output logic       core_rst,
  output logic       axi_rst,
  output logic [7:0] slice_rst,
  output logic       core_ready,
  output logic       datapath_clk
);

  localparam int HOLD_CYCLES = 8;

  logic [3:0] hold_q;
  logic [7:0] slice_rst_q;
  logic       core_ready_q;
  logic       hold_done;

  // Synchronize each reset in its own domain
  reset_sync #(
    .WAVE_SLOTS(WAVE_SLOTS)
  ) u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (core_rst)
  );

  reset_sync #(
    .WAVE_SLOTS(WAVE_SLOTS)
  ) u_axi_reset_sync (
    .clk  (s_axi_aclk),
    .rst_n(s_axi_aresetn),
    .rst  (axi_rst)
  );

  // Hold the slices in reset with the clock running
  assign hold_done = hold_q == 4'(HOLD_CYCLES);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_q <= '0;
    end else if (!hold_done) begin
      hold_q <= hold_q + 4'd1;
    end
  end

  // Drive one reset register per slice
  // Each register drives its slice's pin and nothing else, so that it can be placed beside
  // the slice. The core reset sets them at once, so that no slice runs a clock edge from an
  // unknown start while the reset is asserted; they release on a clock edge once the hold
  // count is done.
  always_ff @(posedge clk or posedge core_rst) begin
    if (core_rst) begin
      slice_rst_q <= '1;
    end else begin
      slice_rst_q <= {8{!hold_done}};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || core_ready_q != hold_done) begin
      core_ready_q <= !core_rst && hold_done;
    end
  end

  assign slice_rst  = slice_rst_q;
  assign core_ready = core_ready_q;

  // Stop the row datapath while no row is in flight
  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_enable || core_rst),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

endmodule
