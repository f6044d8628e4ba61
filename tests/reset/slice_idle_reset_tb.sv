// Slice idle reset from a random state

`timescale 1ns/1ps

module slice_idle_reset_tb;

    localparam real PERIOD_NS   = 1.0;
    localparam int  IDLE_CYCLES = 40;
    localparam int  WAIT_LIMIT  = 40;
    localparam int  SLOT        = 5;
    localparam int  OUTPUT_BITS = 168;

    // Rows of the wave: lane, row within the lane
    localparam int ROWS = 4;
    localparam int ROW_LANE [ROWS] = '{0, 0, 2, 31};
    localparam int ROW_ROW  [ROWS] = '{0, 1, 0, 0};

    logic         clk;
    logic         rst;
    logic         wr_valid;
    wire          wr_ready;
    logic [2:0]   wr_slot;
    logic [4:0]   wr_lane;
    logic [2:0]   wr_row;
    logic [127:0] wr_data;
    logic         cnt_valid;
    wire          cnt_ready;
    logic [2:0]   cnt_slot;
    logic [127:0] cnt_data;
    wire          rel_valid;
    wire  [2:0]   rel_slot;
    logic         ord_valid;
    logic [2:0]   ord_slot;
    wire          wave_valid;
    wire  [3:0]   wave_skips;
    wire  [8:0]   wave_rows;
    logic         drn_pull;
    logic [3:0]   drn_skip;
    wire          drn_valid;
    wire  [127:0] drn_data;
    wire  [8:0]   drn_index;
    wire  [4:0]   drn_lane;
    wire          drn_last;
    wire          err_write;
    wire          err_count;
    logic         scan_en;
    logic [1:0]   scan_in;
    wire  [1:0]   scan_out;

    int reset_cycles;
    int failures;
    int cycle;

    gsob_slice u_dut (.*);

    initial clk = 1'b0;
    always #(PERIOD_NS / 2) clk = ~clk;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic logic [127:0] row_data(input int index);
        return {32'(index) * 32'h9e37_79b9, 32'hc0de_0000 | 32'(index), ~32'(index), 32'(index) * 32'd977 + 32'd1};
    endfunction

    task automatic fail(input string category, input string message);
        failures++;
        $display("RESET FAIL %s: %s (cycle %0d)", category, message, cycle);
    endtask

    // Compare every output with its reset value, just before an edge
    task automatic check_idle_outputs(input string when);
        if (wr_ready !== 1'b1)
            fail("reset_value", $sformatf("wr_ready is %b %s", wr_ready, when));
        if (cnt_ready !== 1'b1)
            fail("reset_value", $sformatf("cnt_ready is %b %s", cnt_ready, when));
        if (rel_valid !== 1'b0 || rel_slot !== 3'd0)
            fail("reset_value", $sformatf("rel_valid %b rel_slot %b %s", rel_valid, rel_slot, when));
        if (wave_valid !== 1'b0 || wave_skips !== 4'd0 || wave_rows !== 9'd0)
            fail("reset_value", $sformatf("wave_valid %b wave_skips %b wave_rows %b %s",
                                          wave_valid, wave_skips, wave_rows, when));
        if (drn_valid !== 1'b0 || drn_lane !== 5'd0 || drn_index !== 9'd0 || drn_last !== 1'b0)
            fail("reset_value", $sformatf("drn_valid %b drn_lane %b drn_index %b drn_last %b %s",
                                          drn_valid, drn_lane, drn_index, drn_last, when));
        if (err_write !== 1'b0 || err_count !== 1'b0)
            fail("reset_value", $sformatf("err_write %b err_count %b %s", err_write, err_count, when));
        if (scan_out !== 2'b00)
            fail("reset_value", $sformatf("scan_out %b %s", scan_out, when));
    endtask

    // Flag an error pulse in any cycle after reset
    always @(negedge clk) begin
        if (!rst && (err_write !== 1'b0 || err_count !== 1'b0))
            fail("error_pulse", $sformatf("err_write %b err_count %b", err_write, err_count));
    end

    initial begin
        logic [127:0] counts;
        int           report_cycle;
        int           release_count;
        int           total;

        failures = 0;
        cycle = 0;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            $display("RESET FAIL setup: +reset_cycles is needed");
            $fatal(1);
        end

        // Hold reset from time zero with every request low
        rst = 1'b1;
        wr_valid = 1'b0;
        wr_slot = '0;
        wr_lane = '0;
        wr_row = '0;
        wr_data = '0;
        cnt_valid = 1'b0;
        cnt_slot = '0;
        cnt_data = '0;
        ord_valid = 1'b0;
        ord_slot = '0;
        drn_pull = 1'b0;
        drn_skip = '0;
        scan_en = 1'b0;
        scan_in = '0;
        $display("RESET holding rst for %0d cycles with no request", reset_cycles);

        // Report the start state that the outputs show before the first edge
        #(PERIOD_NS / 4);
        begin
            logic [OUTPUT_BITS-1:0] outputs;
            int           high;
            int           unknown;
            outputs = {wr_ready, cnt_ready, rel_valid, rel_slot, wave_valid, wave_skips, wave_rows, drn_valid,
                       drn_data, drn_index, drn_lane, drn_last, err_write, err_count, scan_out};
            high = 0;
            unknown = 0;
            for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
                if (outputs[bit_index] === 1'b1)
                    high++;
                else if (outputs[bit_index] !== 1'b0)
                    unknown++;
            end
            $display("RESET START %0d of %0d output bits high, %0d unknown", high, OUTPUT_BITS, unknown);
        end
        repeat (reset_cycles) @(posedge clk);
        #(PERIOD_NS / 4) rst = 1'b0;

        // The registered outputs settle one edge after the release
        @(negedge clk);
        @(negedge clk);
        check_idle_outputs("after reset");
        $display("RESET idle for %0d cycles", IDLE_CYCLES);
        repeat (IDLE_CYCLES) begin
            @(negedge clk);
            check_idle_outputs("while idle");
        end

        // Push the token, write the rows and send the count word
        $display("RESET wave of %0d rows in slot %0d", ROWS, SLOT);
        ord_valid = 1'b1;
        ord_slot = 3'(SLOT);
        @(negedge clk);
        ord_valid = 1'b0;
        for (int index = ROWS - 1; index >= 0; index--) begin
            wr_valid = 1'b1;
            wr_slot = 3'(SLOT);
            wr_lane = 5'(ROW_LANE[index]);
            wr_row = 3'(ROW_ROW[index]);
            wr_data = row_data(index);
            @(negedge clk);
            if (wr_ready !== 1'b1)
                fail("write", "wr_ready low during the wave");
        end
        wr_valid = 1'b0;
        counts = '0;
        for (int index = 0; index < ROWS; index++)
            counts[ROW_LANE[index] * 4 +: 4] += 4'd1;
        cnt_valid = 1'b1;
        cnt_slot = 3'(SLOT);
        cnt_data = counts;
        @(negedge clk);
        cnt_valid = 1'b0;
        cnt_data = '0;

        // Wait for the report
        report_cycle = -1;
        for (int wait_cycle = 0; wait_cycle < WAIT_LIMIT && report_cycle < 0; wait_cycle++) begin
            if (wave_valid === 1'b1) begin
                report_cycle = cycle;
                total = wave_rows;
                if (wave_skips !== 4'd0 || wave_rows !== 9'(ROWS))
                    fail("report", $sformatf("report of %0d skips and %0d rows, expected 0 and %0d",
                                             wave_skips, wave_rows, ROWS));
            end
            @(negedge clk);
            if (wave_valid === 1'b1 && report_cycle >= 0)
                fail("report", "wave_valid longer than one cycle");
        end
        if (report_cycle < 0) begin
            fail("report", $sformatf("no wave report within %0d cycles", WAIT_LIMIT));
        end else begin
            $display("RESET wave reported with %0d rows", total);

            // Pull the rows one per cycle, well after the promised edges
            repeat (4) @(negedge clk);
            for (int index = 0; index < ROWS; index++) begin
                drn_pull = 1'b1;
                @(negedge clk);
                drn_pull = 1'b0;
                if (drn_valid !== 1'b1)
                    fail("drain", $sformatf("no row for pull %0d", index));
                else if (drn_data !== row_data(index) || drn_lane !== 5'(ROW_LANE[index])
                         || drn_index !== 9'(index) || drn_last !== (index == ROWS - 1))
                    fail("drain", $sformatf("row %0d: lane %0d index %0d last %b data %h", index,
                                            drn_lane, drn_index, drn_last, drn_data));
            end
        end

        // Expect exactly one release of the slot, then idle again
        release_count = 0;
        repeat (WAIT_LIMIT) begin
            @(negedge clk);
            if (drn_valid !== 1'b0 || wave_valid !== 1'b0)
                fail("idle", $sformatf("drn_valid %b wave_valid %b after the wave", drn_valid, wave_valid));
            if (rel_valid === 1'b1) begin
                release_count++;
                if (rel_slot !== 3'(SLOT))
                    fail("release", $sformatf("release of slot %0d, expected %0d", rel_slot, SLOT));
            end else if (rel_valid !== 1'b0) begin
                fail("release", $sformatf("rel_valid is %b", rel_valid));
            end
        end
        if (release_count != 1)
            fail("release", $sformatf("%0d releases of slot %0d, expected one", release_count, SLOT));
        else
            $display("RESET wave drained and slot %0d released", SLOT);

        if (failures == 0)
            $display("RESET PASS");
        else
            $display("RESET FAIL %0d checks failed", failures);
        $finish;
    end

endmodule
