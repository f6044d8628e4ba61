// Scan shift driver

`timescale 1ns/1ps

module scan_driver #(
    parameter int WIDTH      = 2,
    parameter int MAX_CYCLES = 16384
) (
    output logic             clk,
    output logic             scan_en,
    output logic [WIDTH-1:0] scan_in,
    input  logic [WIDTH-1:0] scan_out,
    output int               strobe,
    output logic             finished
);

    localparam real PERIOD_NS = 10.0;
    localparam real SETTLE_NS = 0.1;
    localparam real CHANGE_NS = 2.5;

    logic [WIDTH-1:0] stimulus [MAX_CYCLES];
    string            stimulus_file;
    string            response_file;
    int               cycles;
    int               response;
    int               load_cycles;
    int               hold_cycles;
    int               hold_seed;

    initial clk = 1'b0;
    always #(PERIOD_NS / 2) clk = ~clk;

    // Let the netlist settle, then call for a check
    // Each count of strobe is one check with scan_en low, and nothing changes
    // for another settling time, so the checkers never race the next change.
    task automatic check_after_settle();
        #(SETTLE_NS);
        strobe++;
        #(SETTLE_NS);
    endtask

    task automatic change_inputs();
        scan_in = WIDTH'({$urandom, $urandom});
        check_after_settle();
    endtask

    // Shift one level into every flop of the longest chain
    // Each flop's SI takes the previous flop's QN, so the input alternates to
    // leave every flop at the same level.
    task automatic load_constant(string name, logic level);
        scan_en = 1'b1;
        for (int cycle = 0; cycle < load_cycles; cycle++) begin
            scan_in = {WIDTH{level ^ ((load_cycles - 1 - cycle) % 2 == 1)}};
            @(negedge clk);
        end
        $display("SCAN HOLD load %s left scan_out %b with scan_en high", name, scan_out);
    endtask

    // Drop scan_en at a falling edge and run functional clocks
    // The first cycle drives ones on every scan input, the others random bits.
    task automatic hold_low(string name);
        scan_en = 1'b0;
        check_after_settle();
        for (int cycle = 0; cycle < hold_cycles; cycle++) begin
            #(CHANGE_NS - 2 * SETTLE_NS);
            if (cycle == 0) begin
                scan_in = '1;
                check_after_settle();
            end else begin
                change_inputs();
            end
            @(posedge clk);
            check_after_settle();
            #(CHANGE_NS - 2 * SETTLE_NS);
            change_inputs();
            @(negedge clk);
            check_after_settle();
        end
        $display("SCAN HOLD held %s contents for %0d cycles, %0d checks so far", name, hold_cycles, strobe);
    endtask

    initial begin
        strobe   = 0;
        finished = 1'b0;
        if (!$value$plusargs("stimulus=%s", stimulus_file)
            || !$value$plusargs("response=%s", response_file)
            || !$value$plusargs("cycles=%d", cycles)
            || !$value$plusargs("load_cycles=%d", load_cycles)
            || !$value$plusargs("hold_cycles=%d", hold_cycles)
            || !$value$plusargs("hold_seed=%d", hold_seed)) begin
            $display("SCAN ERROR: +stimulus, +response, +cycles, +load_cycles, +hold_cycles and +hold_seed are needed");
            $fatal(1);
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $display("SCAN ERROR: %0d cycles, the bench takes 1 to %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
        if (load_cycles < 1 || hold_cycles < 1) begin
            $display("SCAN ERROR: %0d load and %0d hold cycles, both must be positive", load_cycles, hold_cycles);
            $fatal(1);
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $display("SCAN ERROR: cannot write %s", response_file);
            $fatal(1);
        end
        void'($urandom(hold_seed));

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

        // Hold the random contents that the shift left behind
        $display("SCAN HOLD load random left scan_out %b with scan_en high", scan_out);
        hold_low("random");

        // Hold every flop at one, then at zero
        load_constant("ones", 1'b1);
        hold_low("ones");
        load_constant("zeros", 1'b0);
        hold_low("zeros");

        // Let the checkers report before the end
        finished = 1'b1;
        #(PERIOD_NS);
        $display("SCAN HOLD DONE %0d checks in 3 loads", strobe);
        $finish;
    end

endmodule

module scan_hold_check #(
    parameter int    WIDTH = 1,
    parameter string LABEL = "scan_out"
) (
    input int               strobe,
    input logic             finished,
    input logic [WIDTH-1:0] value
);

    int  checks;
    int  high [WIDTH];
    int  unknown [WIDTH];
    real first [WIDTH];

    initial begin
        checks = 0;
        for (int index = 0; index < WIDTH; index++) begin
            high[index] = 0;
            unknown[index] = 0;
            first[index] = -1.0;
        end
    end

    // Count each bit that is not low at a check
    always @(strobe) begin
        checks++;
        for (int index = 0; index < WIDTH; index++) begin
            if (value[index] !== 1'b0 && first[index] < 0.0)
                first[index] = $realtime;
            if (value[index] === 1'b1)
                high[index]++;
            else if (value[index] !== 1'b0)
                unknown[index]++;
        end
    end

    always @(posedge finished) begin
        for (int index = 0; index < WIDTH; index++)
            $display("SCAN HOLD BIT %s %0d checks %0d high %0d unknown %0d first %0.1f", LABEL, index, checks,
                     high[index], unknown[index], first[index]);
    end

endmodule
