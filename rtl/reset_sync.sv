// Reset synchronizer

module reset_sync #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WAVE_SLOTS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stage_q;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign rst = !stage_q[1];

endmodule
