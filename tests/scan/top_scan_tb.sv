// Top scan shift bench

`timescale 1ns/1ps

module top_scan_tb;

    logic        clk;
    logic        scan_en;
    logic [17:0] scan_in;
    wire  [17:0] scan_out;

    scan_driver #(
        .WIDTH (18)
    ) u_driver (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Run both clocks from the shift clock and leave the functional inputs open
    gsob_top u_dut (
        .clk        (clk),
        .s_axi_aclk (clk),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
