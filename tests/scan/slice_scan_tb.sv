// Slice scan shift bench

`timescale 1ns/1ps

module slice_scan_tb;

    logic       clk;
    logic       scan_en;
    logic [1:0] scan_in;
    wire  [1:0] scan_out;
    int         strobe;
    logic       finished;

    scan_driver #(
        .WIDTH (2)
    ) u_driver (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .strobe   (strobe),
        .finished (finished)
    );

    // Keep the slice out of reset with every request idle
    // The hold phases run functional clocks, so the inputs are tied to keep
    // the flops at known levels instead of filling them with X.
    gsob_slice u_dut (
        .clk       (clk),
        .rst       (1'b0),
        .wr_valid  (1'b0),
        .wr_slot   (3'd0),
        .wr_lane   (5'd0),
        .wr_row    (3'd0),
        .wr_data   (128'd0),
        .cnt_valid (1'b0),
        .cnt_slot  (3'd0),
        .cnt_data  (128'd0),
        .ord_valid (1'b0),
        .ord_slot  (3'd0),
        .drn_pull  (1'b0),
        .drn_skip  (4'd0),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Outputs and gated inputs that must stay low
    scan_hold_check #(.WIDTH(2), .LABEL("scan_out")) u_out_check (
        .strobe   (strobe),
        .finished (finished),
        .value    (scan_out)
    );

    scan_hold_check #(.WIDTH(2), .LABEL("scan_in_gated")) u_gated_check (
        .strobe   (strobe),
        .finished (finished),
        .value    ({u_dut.scan_in_gated_1, u_dut.scan_in_gated_0})
    );

    // Stimulus and chain ends that must be seen high
    scan_hold_check #(.WIDTH(2), .LABEL("scan_in")) u_in_check (
        .strobe   (strobe),
        .finished (finished),
        .value    (scan_in)
    );

    scan_hold_check #(.WIDTH(2), .LABEL("chain_end")) u_end_check (
        .strobe   (strobe),
        .finished (finished),
        .value    ({u_dut.scan_out_gate_1.A, u_dut.scan_out_gate_0.A})
    );

endmodule
