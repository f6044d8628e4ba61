// Slice root clock gate

module slice_clock_ctrl (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic wake,
    output logic gated_clk
);

    localparam logic [2:0] HOLD_CYCLES = 3'd4;

    logic [2:0] hold_count;
    logic       gate_enable;

    // Keep the gate open for a few cycles after the last activity
    always_ff @(posedge clk) begin
        if (rst || wake)
            hold_count <= HOLD_CYCLES;
        else if (hold_count != 3'd0)
            hold_count <= hold_count - 3'd1;
    end

    assign gate_enable = rst | scan_en | wake | (hold_count != 3'd0);

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

endmodule
