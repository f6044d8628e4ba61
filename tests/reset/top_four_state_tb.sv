// Top four-state reset bench

`timescale 1ns/1ps

module top_four_state_tb;

    localparam int  IDLE_CYCLES   = 300;
    localparam int  WAIT_LIMIT    = 200;
    localparam int  REPORT_LIMIT  = 5;
    localparam real CORE_RELEASE  = 20.3;
    localparam real AXI_RELEASE   = 23.7;

    localparam int  WAVE_CORE     = 2;
    localparam int  WAVE_SLOT     = 1;
    localparam int  EMPTY_CORE    = 6;
    localparam int  EMPTY_SLOT    = 0;
    localparam int  ROWS          = 3;
    localparam int  ROW_LANE [ROWS] = '{0, 0, 5};
    localparam int  ROW_ROW  [ROWS] = '{0, 1, 0};
    localparam logic [31:0] VERTEX_BASE = 32'h100;

    logic                clk;
    logic                rst_n;
    logic                s_axi_aclk;
    logic                s_axi_aresetn;

    logic [7:0]          wr_valid;
    wire  [7:0]          wr_ready;
    logic [7:0][2:0]     wr_slot;
    logic [7:0][4:0]     wr_lane;
    logic [7:0][2:0]     wr_row;
    logic [7:0][127:0]   wr_data;
    logic [7:0]          cnt_valid;
    wire  [7:0]          cnt_ready;
    logic [7:0][2:0]     cnt_slot;
    logic [7:0][127:0]   cnt_data;
    wire  [7:0]          rel_valid;
    wire  [7:0][2:0]     rel_slot;

    logic                ord_valid;
    wire                 ord_ready;
    logic [2:0]          ord_slice;
    logic [2:0]          ord_slot;

    wire                 out_valid;
    logic                out_ready;
    wire  [127:0]        out_data;
    wire  [4:0]          out_lane;
    wire                 out_last;
    wire  [31:0]         out_vertex;

    logic                s_axi_awvalid;
    wire                 s_axi_awready;
    logic [11:0]         s_axi_awaddr;
    logic                s_axi_wvalid;
    wire                 s_axi_wready;
    logic [31:0]         s_axi_wdata;
    logic [3:0]          s_axi_wstrb;
    wire                 s_axi_bvalid;
    logic                s_axi_bready;
    wire  [1:0]          s_axi_bresp;
    logic                s_axi_arvalid;
    wire                 s_axi_arready;
    logic [11:0]         s_axi_araddr;
    wire                 s_axi_rvalid;
    logic                s_axi_rready;
    wire  [31:0]         s_axi_rdata;
    wire  [1:0]          s_axi_rresp;

    logic                scan_en;
    logic [17:0]         scan_in;
    wire  [17:0]         scan_out;

    gsob_top u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axi_aclk        (s_axi_aclk),
        .s_axi_aresetn     (s_axi_aresetn),
        .core0_wr_valid  (wr_valid[0]),
        .core0_wr_ready  (wr_ready[0]),
        .core0_wr_slot   (wr_slot[0]),
        .core0_wr_lane   (wr_lane[0]),
        .core0_wr_row    (wr_row[0]),
        .core0_wr_data   (wr_data[0]),
        .core0_cnt_valid (cnt_valid[0]),
        .core0_cnt_ready (cnt_ready[0]),
        .core0_cnt_slot  (cnt_slot[0]),
        .core0_cnt_data  (cnt_data[0]),
        .core0_rel_valid (rel_valid[0]),
        .core0_rel_slot  (rel_slot[0]),
        .core1_wr_valid  (wr_valid[1]),
        .core1_wr_ready  (wr_ready[1]),
        .core1_wr_slot   (wr_slot[1]),
        .core1_wr_lane   (wr_lane[1]),
        .core1_wr_row    (wr_row[1]),
        .core1_wr_data   (wr_data[1]),
        .core1_cnt_valid (cnt_valid[1]),
        .core1_cnt_ready (cnt_ready[1]),
        .core1_cnt_slot  (cnt_slot[1]),
        .core1_cnt_data  (cnt_data[1]),
        .core1_rel_valid (rel_valid[1]),
        .core1_rel_slot  (rel_slot[1]),
        .core2_wr_valid  (wr_valid[2]),
        .core2_wr_ready  (wr_ready[2]),
        .core2_wr_slot   (wr_slot[2]),
        .core2_wr_lane   (wr_lane[2]),
        .core2_wr_row    (wr_row[2]),
        .core2_wr_data   (wr_data[2]),
        .core2_cnt_valid (cnt_valid[2]),
        .core2_cnt_ready (cnt_ready[2]),
        .core2_cnt_slot  (cnt_slot[2]),
        .core2_cnt_data  (cnt_data[2]),
        .core2_rel_valid (rel_valid[2]),
        .core2_rel_slot  (rel_slot[2]),
        .core3_wr_valid  (wr_valid[3]),
        .core3_wr_ready  (wr_ready[3]),
        .core3_wr_slot   (wr_slot[3]),
        .core3_wr_lane   (wr_lane[3]),
        .core3_wr_row    (wr_row[3]),
        .core3_wr_data   (wr_data[3]),
        .core3_cnt_valid (cnt_valid[3]),
        .core3_cnt_ready (cnt_ready[3]),
        .core3_cnt_slot  (cnt_slot[3]),
        .core3_cnt_data  (cnt_data[3]),
        .core3_rel_valid (rel_valid[3]),
        .core3_rel_slot  (rel_slot[3]),
        .core4_wr_valid  (wr_valid[4]),
        .core4_wr_ready  (wr_ready[4]),
        .core4_wr_slot   (wr_slot[4]),
        .core4_wr_lane   (wr_lane[4]),
        .core4_wr_row    (wr_row[4]),
        .core4_wr_data   (wr_data[4]),
        .core4_cnt_valid (cnt_valid[4]),
        .core4_cnt_ready (cnt_ready[4]),
        .core4_cnt_slot  (cnt_slot[4]),
        .core4_cnt_data  (cnt_data[4]),
        .core4_rel_valid (rel_valid[4]),
        .core4_rel_slot  (rel_slot[4]),
        .core5_wr_valid  (wr_valid[5]),
        .core5_wr_ready  (wr_ready[5]),
        .core5_wr_slot   (wr_slot[5]),
        .core5_wr_lane   (wr_lane[5]),
        .core5_wr_row    (wr_row[5]),
        .core5_wr_data   (wr_data[5]),
        .core5_cnt_valid (cnt_valid[5]),
        .core5_cnt_ready (cnt_ready[5]),
        .core5_cnt_slot  (cnt_slot[5]),
        .core5_cnt_data  (cnt_data[5]),
        .core5_rel_valid (rel_valid[5]),
        .core5_rel_slot  (rel_slot[5]),
        .core6_wr_valid  (wr_valid[6]),
        .core6_wr_ready  (wr_ready[6]),
        .core6_wr_slot   (wr_slot[6]),
        .core6_wr_lane   (wr_lane[6]),
        .core6_wr_row    (wr_row[6]),
        .core6_wr_data   (wr_data[6]),
        .core6_cnt_valid (cnt_valid[6]),
        .core6_cnt_ready (cnt_ready[6]),
        .core6_cnt_slot  (cnt_slot[6]),
        .core6_cnt_data  (cnt_data[6]),
        .core6_rel_valid (rel_valid[6]),
        .core6_rel_slot  (rel_slot[6]),
        .core7_wr_valid  (wr_valid[7]),
        .core7_wr_ready  (wr_ready[7]),
        .core7_wr_slot   (wr_slot[7]),
        .core7_wr_lane   (wr_lane[7]),
        .core7_wr_row    (wr_row[7]),
        .core7_wr_data   (wr_data[7]),
        .core7_cnt_valid (cnt_valid[7]),
        .core7_cnt_ready (cnt_ready[7]),
        .core7_cnt_slot  (cnt_slot[7]),
        .core7_cnt_data  (cnt_data[7]),
        .core7_rel_valid (rel_valid[7]),
        .core7_rel_slot  (rel_slot[7]),
        .ord_valid         (ord_valid),
        .ord_ready         (ord_ready),
        .ord_slice         (ord_slice),
        .ord_slot          (ord_slot),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_lane          (out_lane),
        .out_last          (out_last),
        .out_vertex        (out_vertex),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    bit checking;
    int failures;
    int unknown_count [string];
    int cycle;
    int rows_seen;
    int releases [8];
    int release_slot [8];
    logic [127:0] rows_data [$];
    logic [4:0]   rows_lane [$];
    logic         rows_last [$];
    logic [31:0]  rows_vertex [$];

    // Clocks with rising edges aligned, the AXI clock at half rate
    initial begin
        clk = 1'b0;
        s_axi_aclk = 1'b0;
        #0.5;
        forever begin
            clk = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            #0.5 clk = 1'b0;
            #0.5;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    function automatic logic [127:0] row_data(input int index);
        return {32'(index) * 32'h9e37_79b9, 32'hfeed_0000 | 32'(index), ~32'(index), 32'(index) * 32'd977 + 32'd1};
    endfunction

    task automatic fail(input string category, input string message);
        failures++;
        $display("FOUR-STATE FAIL %s: %s (cycle %0d, %0.1f ns)", category, message, cycle, $realtime);
    endtask

    // Count an unknown control output and report its first few edges
    task automatic check_known(input string name, input logic [2:0] value, input string edge_name,
                               input int width = 1);
        logic [2:0] mask;
        string      text;
        mask = 3'((1 << width) - 1);
        if ($isunknown(value & mask)) begin
            if (!unknown_count.exists(name))
                unknown_count[name] = 0;
            unknown_count[name]++;
            text = $sformatf("%b", value);
            if (unknown_count[name] <= REPORT_LIMIT)
                fail($sformatf("unknown %s", name), $sformatf("%s at a %s clk edge", text.substr(3 - width, 2),
                                                              edge_name));
        end
    endtask

    task automatic check_controls(input string edge_name);
        for (int core = 0; core < 8; core++) begin
            check_known($sformatf("core%0d_wr_ready", core), 3'(wr_ready[core]), edge_name);
            check_known($sformatf("core%0d_cnt_ready", core), 3'(cnt_ready[core]), edge_name);
            check_known($sformatf("core%0d_rel_valid", core), 3'(rel_valid[core]), edge_name);
            check_known($sformatf("core%0d_rel_slot", core), rel_slot[core], edge_name, 3);
        end
        check_known("ord_ready", 3'(ord_ready), edge_name);
        check_known("out_valid", 3'(out_valid), edge_name);
        check_known("out_last", 3'(out_last), edge_name);
        check_known("s_axi_awready", 3'(s_axi_awready), edge_name);
        check_known("s_axi_wready", 3'(s_axi_wready), edge_name);
        check_known("s_axi_bvalid", 3'(s_axi_bvalid), edge_name);
        check_known("s_axi_bresp", 3'(s_axi_bresp), edge_name, 2);
        check_known("s_axi_arready", 3'(s_axi_arready), edge_name);
        check_known("s_axi_rvalid", 3'(s_axi_rvalid), edge_name);
        check_known("s_axi_rresp", 3'(s_axi_rresp), edge_name, 2);
    endtask

    always @(posedge clk) if (checking) check_controls("rising");
    always @(negedge clk) if (checking) check_controls("falling");

    // Collect the rows and the releases
    always @(negedge clk) begin
        if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
            rows_data.push_back(out_data);
            rows_lane.push_back(out_lane);
            rows_last.push_back(out_last);
            rows_vertex.push_back(out_vertex);
        end
        for (int core = 0; core < 8; core++) begin
            if (checking && rel_valid[core] === 1'b1) begin
                releases[core]++;
                release_slot[core] = rel_slot[core];
            end
        end
    end

    // Step to the next falling clk edge ahead of a rising AXI edge
    task automatic axi_slot();
        do
            @(negedge clk);
        while (s_axi_aclk !== 1'b0);
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        axi_slot();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        waited = 0;
        while (s_axi_awready !== 1'b1 && waited < WAIT_LIMIT) begin
            axi_slot();
            waited++;
        end
        @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        if (waited == WAIT_LIMIT) begin
            fail("axi", $sformatf("write to %h not accepted", address));
            return;
        end
        waited = 0;
        do begin
            axi_slot();
            waited++;
        end while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT);
        if (s_axi_bvalid !== 1'b1)
            fail("axi", $sformatf("no write response for %h", address));
        else if (s_axi_bresp !== 2'b00)
            fail("axi", $sformatf("write response %b for %h", s_axi_bresp, address));
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        axi_slot();
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        waited = 0;
        while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT) begin
            axi_slot();
            waited++;
        end
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        data = 'x;
        if (waited == WAIT_LIMIT) begin
            fail("axi", $sformatf("read of %h not accepted", address));
            return;
        end
        waited = 0;
        do begin
            axi_slot();
            waited++;
        end while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT);
        if (s_axi_rvalid !== 1'b1) begin
            fail("axi", $sformatf("no read response for %h", address));
            return;
        end
        data = s_axi_rdata;
        if ($isunknown(s_axi_rdata))
            fail("unknown s_axi_rdata", $sformatf("%h read from %h", s_axi_rdata, address));
        if (s_axi_rresp !== 2'b00)
            fail("axi", $sformatf("read response %b for %h", s_axi_rresp, address));
    endtask

    task automatic push_token(input int slice, input int slot);
        int waited;
        @(negedge clk);
        ord_valid = 1'b1;
        ord_slice = 3'(slice);
        ord_slot = 3'(slot);
        waited = 0;
        while (ord_ready !== 1'b1 && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        @(negedge clk);
        ord_valid = 1'b0;
        if (waited == WAIT_LIMIT)
            fail("transfer", $sformatf("token for slice %0d not accepted", slice));
    endtask

    task automatic write_row(input int core, input int slot, input int index);
        int waited;
        @(negedge clk);
        wr_valid[core] = 1'b1;
        wr_slot[core] = 3'(slot);
        wr_lane[core] = 5'(ROW_LANE[index]);
        wr_row[core] = 3'(ROW_ROW[index]);
        wr_data[core] = row_data(index);
        waited = 0;
        while (wr_ready[core] !== 1'b1 && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        @(negedge clk);
        wr_valid[core] = 1'b0;
        wr_data[core] = 'x;
        if (waited == WAIT_LIMIT)
            fail("transfer", $sformatf("row %0d of core %0d not accepted", index, core));
    endtask

    task automatic count_word(input int core, input int slot, input logic [127:0] counts);
        int waited;
        @(negedge clk);
        cnt_valid[core] = 1'b1;
        cnt_slot[core] = 3'(slot);
        cnt_data[core] = counts;
        waited = 0;
        while (cnt_ready[core] !== 1'b1 && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        @(negedge clk);
        cnt_valid[core] = 1'b0;
        cnt_data[core] = 'x;
        if (waited == WAIT_LIMIT)
            fail("transfer", $sformatf("count word of core %0d not accepted", core));
    endtask

    initial begin
        logic [31:0]  value;
        logic [127:0] counts;

        failures = 0;
        cycle = 0;
        checking = 1'b0;

        // Hold both resets from time zero, every input known but the data
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        wr_valid = '0;
        wr_slot = '0;
        wr_lane = '0;
        wr_row = '0;
        wr_data = 'x;
        cnt_valid = '0;
        cnt_slot = '0;
        cnt_data = 'x;
        ord_valid = 1'b0;
        ord_slice = '0;
        ord_slot = '0;
        out_ready = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        $display("FOUR-STATE both resets asserted from time zero");

        #(CORE_RELEASE) rst_n = 1'b1;
        $display("FOUR-STATE core reset released at %0.1f ns", $realtime);
        #(AXI_RELEASE - CORE_RELEASE) s_axi_aresetn = 1'b1;
        $display("FOUR-STATE AXI reset released at %0.1f ns, checking every clk edge from here", $realtime);
        checking = 1'b1;

        $display("FOUR-STATE idle for %0d cycles", IDLE_CYCLES);
        repeat (IDLE_CYCLES) @(negedge clk);

        // Register accesses
        axi_read(12'h000, value);
        if (value !== 32'h4753_0008)
            fail("register", $sformatf("ID reads %h", value));
        axi_write(12'h004, 32'h1);
        axi_write(12'h008, VERTEX_BASE);
        $display("FOUR-STATE register accesses done");

        // A wave of three rows and an empty wave
        push_token(WAVE_CORE, WAVE_SLOT);
        push_token(EMPTY_CORE, EMPTY_SLOT);
        for (int index = 0; index < ROWS; index++)
            write_row(WAVE_CORE, WAVE_SLOT, index);
        counts = '0;
        for (int index = 0; index < ROWS; index++)
            counts[ROW_LANE[index] * 4 +: 4] += 4'd1;
        count_word(WAVE_CORE, WAVE_SLOT, counts);
        count_word(EMPTY_CORE, EMPTY_SLOT, '0);
        $display("FOUR-STATE two waves sent");
        repeat (60) @(negedge clk);

        if (rows_data.size() != ROWS) begin
            fail("transfer", $sformatf("%0d rows on out_, expected %0d", rows_data.size(), ROWS));
        end else begin
            for (int index = 0; index < ROWS; index++) begin
                if (rows_data[index] !== row_data(index) || rows_lane[index] !== 5'(ROW_LANE[index])
                    || rows_last[index] !== (index == ROWS - 1) || rows_vertex[index] !== VERTEX_BASE + 32'(index))
                    fail("transfer", $sformatf("row %0d: lane %0d last %b vertex %h data %h", index,
                                               rows_lane[index], rows_last[index], rows_vertex[index],
                                               rows_data[index]));
            end
        end
        if (releases[WAVE_CORE] != 1 || release_slot[WAVE_CORE] != WAVE_SLOT)
            fail("transfer", $sformatf("core %0d: %0d releases, last of slot %0d", WAVE_CORE,
                                       releases[WAVE_CORE], release_slot[WAVE_CORE]));
        if (releases[EMPTY_CORE] != 1 || release_slot[EMPTY_CORE] != EMPTY_SLOT)
            fail("transfer", $sformatf("core %0d: %0d releases, last of slot %0d", EMPTY_CORE,
                                       releases[EMPTY_CORE], release_slot[EMPTY_CORE]));
        $display("FOUR-STATE %0d rows out, releases on core %0d and core %0d", rows_data.size(), WAVE_CORE,
                 EMPTY_CORE);

        // Counters and status after the waves
        axi_read(12'h014, value);
        if (value !== 32'(ROWS))
            fail("register", $sformatf("ROWS_OUT reads %h", value));
        axi_read(12'h018, value);
        if (value !== 32'd1)
            fail("register", $sformatf("WAVES_OUT reads %h", value));
        axi_read(12'h00c, value);
        if (value !== 32'h100)
            fail("register", $sformatf("STATUS reads %h", value));

        repeat (100) @(negedge clk);
        foreach (unknown_count[name])
            $display("FOUR-STATE %s unknown at %0d edges", name, unknown_count[name]);
        if (failures == 0)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL %0d checks failed", failures);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #100us;
        $display("FOUR-STATE FAIL timeout: the run did not finish");
        $finish;
    end

endmodule
