// Slice scan shift bench

`timescale 1ns/1ps

module slice_scan_tb;

    logic       clk;
    logic       scan_en;
    logic [1:0] scan_in;
    wire  [1:0] scan_out;

    scan_driver #(
        .WIDTH (2)
    ) u_driver (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Leave the functional inputs open, since shift mode ignores them
    gsob_slice u_dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
