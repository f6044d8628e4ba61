// Port release register

module port_release #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WAVE_SLOTS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst,
  output logic enable
);

  logic open_q;

  // Open a group of valid and ready ports on the edge after the logic behind them leaves reset
  // The synchronized reset clears the register at once, and the pin closes the ports through
  // logic alone, so a pulse on the pin with no clock edge in it leaves them closed until the
  // logic has been reset. Each group of ports has a register of its own beside its pins, and
  // the synchronized reset reaches registers alone, which synthesis needs in order to take it
  // as a reset when it puts clock gates on the registers' enables.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open_q <= 1'b0;
    end else begin
      open_q <= 1'b1;
    end
  end

  assign enable = rst_n && open_q;

endmodule
