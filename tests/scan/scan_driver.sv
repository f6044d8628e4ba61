// Scan shift driver

`timescale 1ns/1ps

module scan_driver #(
    parameter int WIDTH      = 2,
    parameter int MAX_CYCLES = 16384
) (
    output logic             clk,
    output logic             scan_en,
    output logic [WIDTH-1:0] scan_in,
    input  logic [WIDTH-1:0] scan_out
);

    localparam real PERIOD_NS = 10.0;

    logic [WIDTH-1:0] stimulus [MAX_CYCLES];
    string            stimulus_file;
    string            response_file;
    int               cycles;
    int               response;

    initial clk = 1'b0;
    always #(PERIOD_NS / 2) clk = ~clk;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file)
            || !$value$plusargs("response=%s", response_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN ERROR: +stimulus, +response and +cycles are needed");
            $fatal(1);
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $display("SCAN ERROR: %0d cycles, the bench takes 1 to %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $display("SCAN ERROR: cannot write %s", response_file);
            $fatal(1);
        end

        // Shift from the first edge on, with inputs changed on falling edges
        scan_en = 1'b1;
        scan_in = '0;
        @(negedge clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = stimulus[cycle];
            @(negedge clk);
            $fwrite(response, "%b\n", scan_out);
            if ((cycle + 1) % 1000 == 0)
                $display("SCAN shifted %0d of %0d cycles", cycle + 1, cycles);
        end
        $fclose(response);
        $display("SCAN DONE %0d cycles", cycles);

        // Leave shift mode, where the gated chain ends must hold the outputs low
        scan_en = 1'b0;
        #(PERIOD_NS / 4);
        $display("SCAN FUNCTIONAL scan_out %b", scan_out);
        $finish;
    end

endmodule
