// Top scan shift bench

`timescale 1ns/1ps

module top_scan_tb;

    logic        clk;
    logic        scan_en;
    logic [17:0] scan_in;
    wire  [17:0] scan_out;
    int          strobe;
    logic        finished;

    scan_driver #(
        .WIDTH (18)
    ) u_driver (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .strobe   (strobe),
        .finished (finished)
    );

    // Run both clocks from the shift clock, with the resets released and every valid and ready low
    // The data inputs stay open, since no valid takes them in during the hold phases.
    gsob_top u_dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .s_axi_aclk      (clk),
        .s_axi_aresetn   (1'b1),
        .core0_wr_valid  (1'b0),
        .core0_cnt_valid (1'b0),
        .core1_wr_valid  (1'b0),
        .core1_cnt_valid (1'b0),
        .core2_wr_valid  (1'b0),
        .core2_cnt_valid (1'b0),
        .core3_wr_valid  (1'b0),
        .core3_cnt_valid (1'b0),
        .core4_wr_valid  (1'b0),
        .core4_cnt_valid (1'b0),
        .core5_wr_valid  (1'b0),
        .core5_cnt_valid (1'b0),
        .core6_wr_valid  (1'b0),
        .core6_cnt_valid (1'b0),
        .core7_wr_valid  (1'b0),
        .core7_cnt_valid (1'b0),
        .ord_valid       (1'b0),
        .out_ready       (1'b0),
        .s_axi_awvalid   (1'b0),
        .s_axi_wvalid    (1'b0),
        .s_axi_bready    (1'b0),
        .s_axi_arvalid   (1'b0),
        .s_axi_rready    (1'b0),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Outputs and gated inputs that must stay low
    // The slices are stand-ins here, so their pins show the top's wiring of
    // scan_en and scan_out, and the slice bench covers the gates inside.
    scan_hold_check #(.WIDTH(18), .LABEL("scan_out")) u_out_check (
        .strobe   (strobe),
        .finished (finished),
        .value    (scan_out)
    );

    scan_hold_check #(.WIDTH(2), .LABEL("scan_in_gated")) u_gated_check (
        .strobe   (strobe),
        .finished (finished),
        .value    ({u_dut.scan_in_gated_1, u_dut.scan_in_gated_0})
    );

    scan_hold_check #(.WIDTH(16), .LABEL("slice_scan_out")) u_slice_out_check (
        .strobe   (strobe),
        .finished (finished),
        .value    ({u_dut.u_slice7.scan_out, u_dut.u_slice6.scan_out, u_dut.u_slice5.scan_out,
                    u_dut.u_slice4.scan_out, u_dut.u_slice3.scan_out, u_dut.u_slice2.scan_out,
                    u_dut.u_slice1.scan_out, u_dut.u_slice0.scan_out})
    );

    // Stimulus and chain ends that must be seen high
    scan_hold_check #(.WIDTH(18), .LABEL("scan_in")) u_in_check (
        .strobe   (strobe),
        .finished (finished),
        .value    (scan_in)
    );

    scan_hold_check #(.WIDTH(2), .LABEL("chain_end")) u_end_check (
        .strobe   (strobe),
        .finished (finished),
        .value    ({u_dut.scan_out_gate_1.A, u_dut.scan_out_gate_0.A})
    );

    scan_hold_check #(.WIDTH(16), .LABEL("slice_chain_end")) u_slice_end_check (
        .strobe   (strobe),
        .finished (finished),
        .value    ({u_dut.u_slice7.chain_end, u_dut.u_slice6.chain_end, u_dut.u_slice5.chain_end,
                    u_dut.u_slice4.chain_end, u_dut.u_slice3.chain_end, u_dut.u_slice2.chain_end,
                    u_dut.u_slice1.chain_end, u_dut.u_slice0.chain_end})
    );

endmodule
