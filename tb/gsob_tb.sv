// Top-level testbench of the output buffer

`timescale 1ns/1ps

// Results of the slice watches
package gsob_watch_pkg;

    localparam int SLICES      = 8;
    localparam int OPEN_CYCLES = 4;

    int unsigned clock_edges  [SLICES] = '{default: 0};
    bit          clock_found  [SLICES] = '{default: 0};
    bit          watched      [SLICES] = '{default: 0};
    int          clock_cycles [SLICES] = '{default: 0};
    int          clock_stops  [SLICES] = '{default: 0};
    int          clock_starts [SLICES] = '{default: 0};
    int          drain_holds  [SLICES] = '{default: 0};
    int          drain_pulls  [SLICES] = '{default: 0};
    int          errors = 0;

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 40)
            $display("BENCH ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    // Take the slice number from the first u_slice<N> in an instance path
    function automatic int slice_of(input string path);
        for (int i = 0; i + 7 < path.len(); i++)
            if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "7")
                return int'(path[i + 7] - "0");
        return -1;
    endfunction

endpackage

module gsob_tb #(
    parameter int WAVE_SLOTS = 8
);

    localparam int CORES      = 8;
    localparam int SLOTS      = WAVE_SLOTS;
    localparam int SW         = $clog2(WAVE_SLOTS);
    localparam int WAVE_RING  = 4096;
    localparam int NEVER      = 32'h3fff_ffff;

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CTRL        = 12'h004;
    localparam logic [11:0] ADDR_VERTEX_BASE = 12'h008;
    localparam logic [11:0] ADDR_STATUS      = 12'h00c;
    localparam logic [11:0] ADDR_ERR         = 12'h010;
    localparam logic [11:0] ADDR_ROWS_OUT    = 12'h014;
    localparam logic [11:0] ADDR_WAVES_OUT   = 12'h018;

    typedef struct packed {
        logic [SW-1:0] slot;
        logic [4:0]   lane;
        logic [2:0]   row;
        logic [127:0] data;
        int           wave;
        int           hold;
    } beat_t;

    typedef struct packed {
        logic [SW-1:0] slot;
        logic [127:0] data;
        int           wave;
        bit           with_last;
    } count_t;

    typedef struct packed {
        logic [2:0]   slice;
        logic [SW-1:0] slot;
        int           after_wave;
        int           hold;
    } token_t;

    typedef struct packed {
        bit           write;
        logic [11:0]  addr;
        logic [31:0]  data;
        logic [3:0]   strb;
        int           w_delay;
        int           hold;
    } axi_op_t;

    // Ports
    logic                clk;
    logic                rst_n;
    logic                s_axi_aclk;
    logic                s_axi_aresetn;

    logic [7:0]          wr_valid;
    wire  [7:0]          wr_ready;
    logic [7:0][SW-1:0]  wr_slot;
    logic [7:0][4:0]     wr_lane;
    logic [7:0][2:0]     wr_row;
    logic [7:0][127:0]   wr_data;
    logic [7:0]          cnt_valid;
    wire  [7:0]          cnt_ready;
    logic [7:0][SW-1:0]  cnt_slot;
    logic [7:0][127:0]   cnt_data;
    wire  [7:0]          rel_valid;
    wire  [7:0][SW-1:0]  rel_slot;

    logic                ord_valid;
    wire                 ord_ready;
    logic [2:0]          ord_slice;
    logic [SW-1:0]       ord_slot;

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

    gsob_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .s_axi_aclk      (s_axi_aclk),
        .s_axi_aresetn   (s_axi_aresetn),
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
        .ord_valid       (ord_valid),
        .ord_ready       (ord_ready),
        .ord_slice       (ord_slice),
        .ord_slot        (ord_slot),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .out_lane        (out_lane),
        .out_last        (out_last),
        .out_vertex      (out_vertex),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Reference model and port checks
    int  model_errors;
    int  model_open_tokens;
    int  model_open_rows;
    int  model_idle_cycles;
    int  model_max_latency;
    int  model_latency_waves;
    int  model_rows;
    int  model_waves;
    int  model_error_events;
    int  model_reads;
    bit  model_quiet;
    int  port_errors;
    int  core_ready_edges;
    int  axi_ready_edges;

    gsob_model #(
        .SLOTS (WAVE_SLOTS)
    ) model (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axi_aclk     (s_axi_aclk),
        .s_axi_aresetn  (s_axi_aresetn),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_slot        (wr_slot),
        .wr_lane        (wr_lane),
        .wr_row         (wr_row),
        .wr_data        (wr_data),
        .cnt_valid      (cnt_valid),
        .cnt_ready      (cnt_ready),
        .cnt_slot       (cnt_slot),
        .cnt_data       (cnt_data),
        .rel_valid      (rel_valid),
        .rel_slot       (rel_slot),
        .ord_valid      (ord_valid),
        .ord_ready      (ord_ready),
        .ord_slice      (ord_slice),
        .ord_slot       (ord_slot),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_lane       (out_lane),
        .out_last       (out_last),
        .out_vertex     (out_vertex),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .errors         (model_errors),
        .open_tokens    (model_open_tokens),
        .open_rows      (model_open_rows),
        .idle_cycles    (model_idle_cycles),
        .max_latency    (model_max_latency),
        .latency_waves  (model_latency_waves),
        .rows_seen      (model_rows),
        .waves_seen     (model_waves),
        .error_events   (model_error_events),
        .reads_checked  (model_reads),
        .quiet          (model_quiet)
    );

    gsob_port_checks #(
        .SW (SW)
    ) checks (
        .clk              (clk),
        .rst_n            (rst_n),
        .s_axi_aclk       (s_axi_aclk),
        .s_axi_aresetn    (s_axi_aresetn),
        .wr_valid         (wr_valid),
        .wr_ready         (wr_ready),
        .cnt_valid        (cnt_valid),
        .cnt_ready        (cnt_ready),
        .rel_valid        (rel_valid),
        .rel_slot         (rel_slot),
        .ord_valid        (ord_valid),
        .ord_ready        (ord_ready),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .out_data         (out_data),
        .out_lane         (out_lane),
        .out_last         (out_last),
        .out_vertex       (out_vertex),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .errors           (port_errors),
        .core_ready_edges (core_ready_edges),
        .axi_ready_edges  (axi_ready_edges)
    );

    // Run settings
    real   period_ns;
    string test_name;
    int    seed;
    int    bench_errors;
    int    cycle;
    int unsigned rng;

    // Traffic knobs, in percent
    bit       traffic_on;
    bit [7:0] traffic_cores;
    int       traffic_budget;
    int       backlog_limit;
    int       pct_dispatch;
    int       pct_write;
    int       pct_token;
    int       pct_ready;
    int       ready_burst;
    int       pct_empty_wave;
    int       pct_one_row;
    int       pct_full_wave;
    int       pct_empty_lane;
    int       max_lane_rows;
    int       pct_token_late;
    int       pct_shuffle;
    int       pct_rewrite;
    int       pct_extra;
    int       pct_holes;
    int       pct_same_cycle;
    int       pct_interleave;
    int       pct_bready;
    int       pct_rready;
    bit       axi_poll;

    // Queues of the drivers
    beat_t    write_q [CORES][$];
    count_t   count_q [CORES][$];
    token_t   token_q [$];
    axi_op_t  axi_q [$];

    int       writes_left [WAVE_RING];
    int       count_hold  [WAVE_RING];
    bit       counted     [WAVE_RING];
    int       count_cycle [WAVE_RING];
    int       next_wave;
    bit       slot_busy   [CORES][SLOTS];
    bit       slot_parked [CORES][SLOTS];
    int       release_cycle [CORES][SLOTS];
    int       waves_queued;
    int       releases_seen;
    int       token_cycle   [CORES][SLOTS];

    // Early tokens for the top slot
    bit           early_armed  [CORES];
    int           early_cycle  [CORES];

    // Slots that a case refills in the cycle after their release
    bit           reuse_armed  [CORES][SLOTS];
    logic [127:0] reuse_counts [CORES][SLOTS];
    int           reuse_cycle  [CORES][SLOTS];

    // Cycles of the rows that a case watches on out_
    bit           row_log;
    int           row_cycles [$];
    logic [4:0]   row_lanes  [$];
    logic [127:0] row_data   [$];

    // Loop bounds kept in variables so that the simulator does not unroll them
    int       lane_total = 32;
    int       row_total  = 8;
    int       core_total = CORES;
    int       slot_total = SLOTS;

    // AXI driver state
    int          axi_state;
    axi_op_t     axi_current;
    int          axi_w_wait;
    bit          axi_aw_done;
    bit          axi_w_done;
    int          axi_issued;
    int          axi_done;
    int          axi_aborted;
    logic [31:0] axi_last_rdata;
    int          axi_accept_cycle;
    int          ctrl_writes;
    int          other_writes;
    bit          core_flushed;
    int          count_pick [CORES];
    int          ready_run;

    // Power windows
    real full_start_ns;
    real full_end_ns;
    real idle_start_ns;
    real idle_end_ns;

    logic [127:0] case_counts [0:63];

    // Assert both resets just after time zero, so that the asynchronous
    // synchronizers see a falling edge whatever state a random start left
    initial begin
        #0.001;
        rst_n = 0;
        s_axi_aresetn = 0;
    end

    // Drive the clocks, s_axi_aclk rising with every second edge of clk
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        clk = 0;
        s_axi_aclk = 0;
        forever begin
            #(period_ns / 2.0);
            s_axi_aclk = ~s_axi_aclk;
            clk = 1;
            #(period_ns / 2.0);
            clk = 0;
        end
    end

    // Draw random numbers, the same in every simulator
    function automatic int unsigned rand32();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        return rng;
    endfunction

    function automatic int below(input int n);
        return (n <= 1) ? 0 : int'(rand32() % n);
    endfunction

    function automatic bit chance(input int percent);
        return int'(rand32() % 100) < percent;
    endfunction

    function automatic logic [127:0] random_row();
        return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    function automatic void bench_fail(input string text);
        bench_errors = bench_errors + 1;
        if (bench_errors <= 40)
            $display("BENCH ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    // Draw wave shapes
    function automatic logic [127:0] one_row_counts(input int lane);
        logic [127:0] counts;
        counts = '0;
        counts[4 * lane +: 4] = 4'd1;
        return counts;
    endfunction

    function automatic logic [127:0] lane_rows(input int lane, input int rows);
        logic [127:0] counts;
        counts = '0;
        counts[4 * lane +: 4] = 4'(rows);
        return counts;
    endfunction

    function automatic int wave_rows(input logic [127:0] counts);
        int total;
        total = 0;
        for (int lane = 0; lane < lane_total; lane++)
            total = total + ((counts[4 * lane +: 4] > 8) ? 8 : int'(counts[4 * lane +: 4]));
        return total;
    endfunction

    // Fill most lanes, so that every list position sees lane numbers of many patterns
    function automatic logic [127:0] dense_counts(input int shape);
        logic [127:0] counts;
        int gap;
        counts = '0;
        gap = (shape * 7) % 32;
        for (int lane = 0; lane < lane_total; lane++)
            case (shape % 6)
                0: counts[4 * lane +: 4] = 4'd1;
                1: counts[4 * lane +: 4] = (lane <= shape % 4) ? 4'd0 : 4'd1;
                2: counts[4 * lane +: 4] = (lane == gap) ? 4'd0 : 4'(1 + lane % 2);
                3: counts[4 * lane +: 4] = (lane % 2 == (shape / 6) % 2) ? 4'd1 : 4'd0;
                4: counts[4 * lane +: 4] = chance(85) ? 4'(1 + below(2)) : 4'd0;
                default: counts[4 * lane +: 4] = lane[shape % 5] ? 4'd0 : 4'd2;
            endcase
        return counts;
    endfunction

    function automatic logic [127:0] random_counts();
        logic [127:0] counts;
        counts = '0;
        if (chance(pct_empty_wave))
            return counts;
        if (chance(pct_one_row))
            return one_row_counts(below(32));
        if (chance(pct_full_wave)) begin
            for (int lane = 0; lane < lane_total; lane++)
                counts[4 * lane +: 4] = 4'd8;
            return counts;
        end
        for (int lane = 0; lane < lane_total; lane++)
            if (!chance(pct_empty_lane))
                counts[4 * lane +: 4] = 4'(1 + below(max_lane_rows));
        return counts;
    endfunction

    // Queue the rows, count word and token of one wave
    function automatic int queue_wave(input int core, input int slot, input logic [127:0] counts,
                                      input int token_mode, input int hold_count = 0,
                                      input bit shuffle = 0, input bit rewrite = 0, input bit extra = 0,
                                      input bit holes = 0, input bit with_last = 0, input bit interleave = 0);
        int id;
        int rows;
        int pick;
        int at;
        beat_t beats[$];
        beat_t beat;
        count_t count;
        token_t token;

        id = next_wave % WAVE_RING;
        next_wave = next_wave + 1;

        // List the rows, row by row across the lanes as a shader emits them
        for (int row = 0; row < row_total; row++)
            for (int lane = 0; lane < lane_total; lane++) begin
                rows = counts[4 * lane +: 4];
                if (row < rows && !(holes && chance(4))) begin
                    beat.slot = SW'(slot);
                    beat.lane = 5'(lane);
                    beat.row  = 3'(row);
                    beat.data = random_row();
                    beat.wave = id;
                    beat.hold = 0;
                    beats.push_back(beat);
                end
            end
        if (shuffle)
            for (int i = beats.size() - 1; i > 0; i--) begin
                pick = below(i + 1);
                beat = beats[i];
                beats[i] = beats[pick];
                beats[pick] = beat;
            end
        if (extra) begin
            pick = below(32);
            if (counts[4 * pick +: 4] < 8) begin
                beat.slot = SW'(slot);
                beat.lane = 5'(pick);
                beat.row  = 3'(counts[4 * pick +: 4]);
                beat.data = random_row();
                beat.wave = id;
                beat.hold = 0;
                beats.push_back(beat);
            end
        end
        if (rewrite && beats.size() > 0) begin
            beat = beats[below(beats.size())];
            beat.data = random_row();
            beats.push_back(beat);
        end

        // Interleave with the rows already waiting on this core
        writes_left[id] = beats.size();
        foreach (beats[i]) begin
            if (interleave && write_q[core].size() > 1) begin
                at = 1 + below(write_q[core].size());
                write_q[core].insert(at, beats[i]);
            end else begin
                write_q[core].push_back(beats[i]);
            end
        end

        count.slot      = SW'(slot);
        count.data      = counts;
        count.wave      = id;
        count.with_last = with_last;
        count_hold[id]  = hold_count;
        counted[id]     = 0;
        count_cycle[id] = NEVER;
        count_q[core].push_back(count);
        slot_busy[core][slot] = 1;
        waves_queued = waves_queued + 1;

        if (token_mode != 0) begin
            token.slice      = 3'(core);
            token.slot       = SW'(slot);
            token.after_wave = (token_mode == 2) ? id : -1;
            token.hold       = 0;
            token_q.push_back(token);
        end
        return id;
    endfunction

    function automatic void queue_token(input int core, input int slot, input int hold = 0);
        token_t token;
        token.slice      = 3'(core);
        token.slot       = SW'(slot);
        token.after_wave = -1;
        token.hold       = hold;
        token_q.push_back(token);
    endfunction

    function automatic int free_slot(input int core);
        int start;
        start = below(SLOTS);
        for (int i = 0; i < slot_total; i++)
            if (!slot_busy[core][(start + i) % SLOTS])
                return (start + i) % SLOTS;
        return -1;
    endfunction

    // Dispatch waves to the cores with free slots
    function automatic void dispatch();
        int start;
        int core;
        int slot;
        start = below(CORES);
        for (int i = 0; i < core_total; i++) begin
            core = (start + i) % CORES;
            if (traffic_budget <= 0 || !traffic_cores[core] || write_q[core].size() >= backlog_limit)
                continue;
            if (!chance(pct_dispatch))
                continue;
            slot = free_slot(core);
            if (slot < 0)
                continue;
            void'(queue_wave(core, slot, random_counts(), chance(pct_token_late) ? 2 : 1, 0,
                             chance(pct_shuffle), chance(pct_rewrite), chance(pct_extra), chance(pct_holes),
                             chance(pct_same_cycle), chance(pct_interleave)));
            traffic_budget = traffic_budget - 1;
        end
    endfunction

    // Drop every wave at a core reset
    function automatic void flush_core();
        for (int c = 0; c < core_total; c++) begin
            write_q[c].delete();
            count_q[c].delete();
            for (int s = 0; s < slot_total; s++) begin
                slot_busy[c][s] = 0;
                slot_parked[c][s] = 0;
                reuse_armed[c][s] = 0;
            end
        end
        token_q.delete();
    endfunction

    // Note reset pulses that fall between two edges
    bit core_pulse = 0;
    bit axi_pulse  = 0;

    always @(negedge rst_n)
        core_pulse = 1;

    always @(negedge s_axi_aresetn)
        axi_pulse = 1;

    // Drive the ports and follow the transfers
    always @(posedge clk) begin
        bit axi_edge;
        bit flushed;
        bit hold;
        int offered_wave [CORES];
        beat_t beat;
        count_t count;
        token_t token;
        bit ok;

        cycle = cycle + 1;
        axi_edge = s_axi_aclk;
        flushed = 0;

        if (!rst_n || core_pulse) begin
            if (!core_flushed) begin
                flush_core();
                flushed = 1;
            end
            core_flushed = rst_n ? 0 : 1;
            core_pulse = 0;
        end else begin
            core_flushed = 0;

            // Follow the transfers of this edge
            for (int c = 0; c < core_total; c++) begin
                if (wr_valid[c] && wr_ready[c] && write_q[c].size() > 0) begin
                    beat = write_q[c].pop_front();
                    if (beat.wave >= 0)
                        writes_left[beat.wave] = writes_left[beat.wave] - 1;
                end
                if (cnt_valid[c] && cnt_ready[c] && count_pick[c] < count_q[c].size()) begin
                    count = count_q[c][count_pick[c]];
                    count_q[c].delete(count_pick[c]);
                    counted[count.wave] = 1;
                    count_cycle[count.wave] = cycle;
                end
                if (rel_valid[c]) begin
                    slot_busy[c][rel_slot[c]] = 0;
                    release_cycle[c][rel_slot[c]] = cycle;
                    releases_seen = releases_seen + 1;
                end
            end
            if (ord_valid && ord_ready && token_q.size() > 0) begin
                token = token_q.pop_front();
                token_cycle[token.slice][token.slot] = cycle;
            end
            if (row_log && out_valid && out_ready) begin
                row_cycles.push_back(cycle);
                row_lanes.push_back(out_lane);
                row_data.push_back(out_data);
            end

            // Send the top slot's next token after the first release
            for (int c = 0; c < core_total; c++)
                if (rel_valid[c] && early_armed[c]) begin
                    early_armed[c] = 0;
                    early_cycle[c] = rel_slot[c] == 0 ? cycle : NEVER;
                    queue_token(c, SLOTS - 1, cycle + 1);
                end

            // Refill an armed slot at once, as the interface allows
            for (int c = 0; c < core_total; c++)
                if (rel_valid[c] && reuse_armed[c][rel_slot[c]]) begin
                    reuse_armed[c][rel_slot[c]] = 0;
                    reuse_cycle[c][rel_slot[c]] = cycle;
                    void'(queue_wave(c, rel_slot[c], reuse_counts[c][rel_slot[c]], 1));
                end

            if (traffic_on)
                dispatch();
        end

        // Offer writes and count words
        for (int c = 0; c < core_total; c++) begin
            hold = wr_valid[c] && !(wr_ready[c] && rst_n) && !flushed;
            offered_wave[c] = -1;
            if (hold) begin
                offered_wave[c] = write_q[c][0].wave;
            end else if (write_q[c].size() > 0 && cycle + 1 >= write_q[c][0].hold && chance(pct_write)) begin
                beat = write_q[c][0];
                wr_valid[c] <= 1;
                wr_slot[c]  <= beat.slot;
                wr_lane[c]  <= beat.lane;
                wr_row[c]   <= beat.row;
                wr_data[c]  <= beat.data;
                offered_wave[c] = beat.wave;
            end else begin
                wr_valid[c] <= 0;
            end

            // Offer the first count word whose rows are written
            hold = cnt_valid[c] && !(cnt_ready[c] && rst_n) && !flushed;
            if (!hold) begin
                ok = 0;
                for (int i = 0; i < count_q[c].size() && !ok; i++) begin
                    count = count_q[c][i];
                    ok = cycle + 1 >= count_hold[count.wave]
                         && (writes_left[count.wave] == 0
                             || (count.with_last && writes_left[count.wave] == 1 && offered_wave[c] == count.wave));
                    if (ok)
                        count_pick[c] = i;
                end
                if (ok) begin
                    cnt_valid[c] <= 1;
                    cnt_slot[c]  <= count.slot;
                    cnt_data[c]  <= count.data;
                end else begin
                    cnt_valid[c] <= 0;
                end
            end
        end

        // Offer order tokens
        hold = ord_valid && !(ord_ready && rst_n) && !flushed;
        if (!hold) begin
            ok = 0;
            if (token_q.size() > 0) begin
                token = token_q[0];
                ok = cycle + 1 >= token.hold && (token.after_wave < 0 || counted[token.after_wave]) && chance(pct_token);
            end
            if (ok) begin
                ord_valid <= 1;
                ord_slice <= token.slice;
                ord_slot  <= token.slot;
            end else begin
                ord_valid <= 0;
            end
        end

        // Apply back-pressure on the stream
        if (ready_run > 0) begin
            ready_run = ready_run - 1;
        end else begin
            out_ready <= chance(pct_ready);
            ready_run = below(ready_burst);
        end

        if (axi_edge)
            axi_step();
    end

    // Drive the AXI master, one transfer at a time
    task automatic axi_step();
        if (!s_axi_aresetn || axi_pulse) begin
            axi_pulse = 0;
            if (axi_state != 0) begin
                axi_done    = axi_done + 1;
                axi_aborted = axi_aborted + 1;
            end
            axi_state = 0;
            ctrl_writes  = 0;
            other_writes = 0;
            s_axi_awvalid <= 0;
            s_axi_wvalid  <= 0;
            s_axi_arvalid <= 0;
            return;
        end

        case (axi_state)
            1: begin
                if (s_axi_awvalid && s_axi_awready) begin
                    axi_aw_done = 1;
                    axi_accept_cycle = cycle;
                    s_axi_awvalid <= 0;
                    if (axi_current.addr == ADDR_CTRL)
                        ctrl_writes = ctrl_writes + 1;
                    else if (axi_current.addr == ADDR_VERTEX_BASE || axi_current.addr == ADDR_ERR)
                        other_writes = other_writes + 1;
                end
                if (s_axi_wvalid && s_axi_wready) begin
                    axi_w_done = 1;
                    s_axi_wvalid <= 0;
                end
                if (axi_aw_done && axi_w_done) begin
                    axi_state = 2;
                end else if (!axi_w_done && !s_axi_wvalid) begin
                    if (axi_w_wait > 0)
                        axi_w_wait = axi_w_wait - 1;
                    else
                        s_axi_wvalid <= 1;
                end
            end
            2: begin
                if (s_axi_bvalid && s_axi_bready) begin
                    axi_state = 0;
                    axi_done  = axi_done + 1;
                end
            end
            3: begin
                if (s_axi_arvalid && s_axi_arready) begin
                    axi_accept_cycle = cycle;
                    s_axi_arvalid <= 0;
                    axi_state = 4;
                end
            end
            4: begin
                if (s_axi_rvalid && s_axi_rready) begin
                    axi_last_rdata = s_axi_rdata;
                    axi_state = 0;
                    axi_done  = axi_done + 1;
                end
            end
            default: ;
        endcase

        if (axi_state == 0 && axi_q.size() > 0 && cycle + 2 >= axi_q[0].hold) begin
            axi_current = axi_q.pop_front();
            if (axi_current.write) begin
                s_axi_awvalid <= 1;
                s_axi_awaddr  <= axi_current.addr;
                s_axi_wdata   <= axi_current.data;
                s_axi_wstrb   <= axi_current.strb;
                s_axi_wvalid  <= (axi_current.w_delay == 0);
                axi_w_wait  = axi_current.w_delay - 1;
                axi_aw_done = 0;
                axi_w_done  = 0;
                axi_state = 1;
            end else begin
                s_axi_arvalid <= 1;
                s_axi_araddr  <= axi_current.addr;
                axi_state = 3;
            end
        end else if (axi_state == 0 && axi_poll) begin
            axi_current.write = 0;
            case (below(6))
                0: axi_current.addr = ADDR_ROWS_OUT;
                1: axi_current.addr = ADDR_WAVES_OUT;
                2: axi_current.addr = ADDR_STATUS;
                3: axi_current.addr = ADDR_ERR;
                4: axi_current.addr = ADDR_CTRL;
                default: axi_current.addr = ADDR_ID;
            endcase
            s_axi_arvalid <= 1;
            s_axi_araddr  <= axi_current.addr;
            axi_issued = axi_issued + 1;
            axi_state = 3;
        end

        s_axi_bready <= chance(pct_bready);
        s_axi_rready <= chance(pct_rready);
    endtask

    // Test steps
    task automatic wait_cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic axi_wait(input int target);
        int limit;
        limit = 0;
        while (axi_done < target && limit < 2000) begin
            @(negedge clk);
            limit = limit + 1;
        end
        if (axi_done < target)
            bench_fail("AXI transfer not completed within 2000 cycles");
    endtask

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                             input int w_delay = 0, input int hold = 0);
        axi_op_t op;
        op.write   = 1;
        op.addr    = addr;
        op.data    = data;
        op.strb    = strb;
        op.w_delay = w_delay;
        op.hold    = hold;
        axi_q.push_back(op);
        axi_issued = axi_issued + 1;
        axi_wait(axi_issued);
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
        axi_op_t op;
        op.write   = 0;
        op.addr    = addr;
        op.data    = '0;
        op.strb    = '0;
        op.w_delay = 0;
        op.hold    = 0;
        axi_q.push_back(op);
        axi_issued = axi_issued + 1;
        axi_wait(axi_issued);
        data = axi_last_rdata;
    endtask

    task automatic read_all();
        logic [31:0] data;
        axi_read(ADDR_ID, data);
        axi_read(ADDR_CTRL, data);
        axi_read(ADDR_VERTEX_BASE, data);
        axi_read(ADDR_STATUS, data);
        axi_read(ADDR_ERR, data);
        axi_read(ADDR_ROWS_OUT, data);
        axi_read(ADDR_WAVES_OUT, data);
    endtask

    task automatic stop_polling();
        axi_poll = 0;
        axi_wait(axi_issued);
    endtask

    function automatic bit bench_idle();
        for (int c = 0; c < core_total; c++) begin
            if (write_q[c].size() > 0 || count_q[c].size() > 0)
                return 0;
            for (int s = 0; s < slot_total; s++)
                if (slot_busy[c][s] && !slot_parked[c][s])
                    return 0;
        end
        return token_q.size() == 0 && model_open_tokens == 0;
    endfunction

    // Wait until every queued wave has left and been released
    task automatic wait_drained(input int limit = 20000);
        int waited;
        waited = 0;
        while (!bench_idle() && waited < limit) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!bench_idle()) begin
            bench_fail($sformatf("traffic not drained after %0d cycles: %0d tokens and %0d rows open in the model, %0d tokens waiting",
                                 limit, model_open_tokens, model_open_rows, token_q.size()));
            for (int c = 0; c < core_total; c++)
                for (int s = 0; s < slot_total; s++)
                    if (slot_busy[c][s] && !slot_parked[c][s])
                        $display("BENCH   core %0d slot %0d not released", c, s);
        end
        wait_cycles(20);
    endtask

    task automatic wait_slot(input int core, input int slot);
        int waited;
        waited = 0;
        while (slot_busy[core][slot] && waited < 5000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (slot_busy[core][slot])
            bench_fail($sformatf("core %0d slot %0d never released", core, slot));
    endtask

    task automatic wait_counted(input int wave);
        int waited;
        waited = 0;
        while (!counted[wave] && waited < 5000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!counted[wave])
            bench_fail($sformatf("count word of wave %0d never accepted", wave));
    endtask

    // Assert and release the resets between clock edges
    task automatic reset_both(input int cycles);
        repeat (cycles) @(posedge clk);
        #(period_ns * 0.37);
        s_axi_aresetn = 1;
        #(period_ns * 0.3);
        rst_n = 1;
        wait_cycles(20);
    endtask

    task automatic assert_core_reset(input real offset);
        @(negedge clk);
        #(period_ns * offset);
        rst_n = 0;
        $display("BENCH core reset at %0.1f ns", $realtime);
        @(posedge clk);
        @(negedge clk);
    endtask

    task automatic release_core_reset(input int cycles, input real offset);
        repeat (cycles) @(posedge clk);
        #(period_ns * offset);
        rst_n = 1;
        $display("BENCH core reset released at %0.1f ns", $realtime);
    endtask

    task automatic assert_axi_reset(input real offset);
        @(negedge clk);
        #(period_ns * offset);
        s_axi_aresetn = 0;
        $display("BENCH AXI reset at %0.1f ns", $realtime);
        repeat (4) @(posedge clk);
        @(negedge clk);
    endtask

    task automatic release_axi_reset(input int cycles, input real offset);
        repeat (2 * cycles) @(posedge clk);
        #(period_ns * offset);
        s_axi_aresetn = 1;
        $display("BENCH AXI reset released at %0.1f ns", $realtime);
    endtask

    // Knob sets
    task automatic knobs_plain();
        traffic_on      = 0;
        traffic_cores   = 8'hff;
        traffic_budget  = 0;
        backlog_limit   = 64;
        pct_dispatch    = 100;
        pct_write       = 100;
        pct_token       = 100;
        pct_ready       = 100;
        ready_burst     = 1;
        pct_empty_wave  = 0;
        pct_one_row     = 0;
        pct_full_wave   = 0;
        pct_empty_lane  = 25;
        max_lane_rows   = 4;
        pct_token_late  = 0;
        pct_shuffle     = 0;
        pct_rewrite     = 0;
        pct_extra       = 0;
        pct_holes       = 0;
        pct_same_cycle  = 0;
        pct_interleave  = 0;
        pct_bready      = 100;
        pct_rready      = 100;
        axi_poll        = 0;
    endtask

    task automatic knobs_random();
        knobs_plain();
        traffic_cores   = 8'hff;
        backlog_limit   = 16 + below(64);
        pct_dispatch    = 5 + below(40);
        pct_write       = 40 + below(61);
        pct_token       = 50 + below(51);
        pct_ready       = 30 + below(61);
        ready_burst     = 1 + below(12);
        pct_empty_wave  = 5 + below(20);
        pct_one_row     = 5 + below(20);
        pct_full_wave   = below(4);
        pct_empty_lane  = below(80);
        max_lane_rows   = 1 + below(8);
        pct_token_late  = below(40);
        pct_shuffle     = 50;
        pct_rewrite     = 15;
        pct_extra       = 15;
        pct_holes       = 10;
        pct_same_cycle  = 30;
        pct_interleave  = 30;
        pct_bready      = 30 + below(71);
        pct_rready      = 30 + below(71);
        axi_poll        = 1;
    endtask

    task automatic start_traffic(input int waves);
        traffic_budget = waves;
        traffic_on = 1;
    endtask

    task automatic finish_traffic(input int limit = 40000);
        int waited;
        waited = 0;
        while (traffic_budget > 0 && waited < limit) begin
            @(negedge clk);
            waited = waited + 1;
        end
        traffic_on = 0;
        wait_drained();
    endtask

    // One wave at the head of an empty queue, counted last
    task automatic head_wave(input int core, input int slot, input logic [127:0] counts);
        int id;
        id = queue_wave(core, slot, counts, 1, NEVER);
        wait_cycles(40);
        count_hold[id] = 0;
        wait_drained();
    endtask

    // Queue several waves, count every one but the first, then the first
    task automatic burst(input int cores[$], input int slots[$], input logic [127:0] counts[$], input int gap = 30);
        int ids[$];
        foreach (cores[i])
            ids.push_back(queue_wave(cores[i], slots[i], counts[i], 1, (i == 0) ? NEVER : 0));
        for (int i = 1; i < ids.size(); i++)
            wait_counted(ids[i]);
        wait_cycles(gap);
        count_hold[ids[0]] = 0;
        wait_drained();
    endtask

    // Log the rows that leave on out_
    function automatic void start_row_log();
        row_cycles.delete();
        row_lanes.delete();
        row_data.delete();
        row_log = 1;
    endfunction

    // Collect a wave's unwritten rows in output order
    function automatic void wave_data(input int core, input int wave, ref logic [127:0] data[$]);
        for (int lane = 0; lane < lane_total; lane++)
            for (int row = 0; row < row_total; row++)
                foreach (write_q[core][i])
                    if (write_q[core][i].wave == wave && write_q[core][i].lane == lane && write_q[core][i].row == row)
                        data.push_back(write_q[core][i].data);
    endfunction

    // Compare the logged rows, with row k due on out_ at edge first + k after edge0
    function automatic void check_rows(input string what, input logic [4:0] lanes[$], input logic [127:0] data[$],
                                       input int edge0, input int first);
        if (row_cycles.size() != lanes.size()) begin
            bench_fail($sformatf("%s: %0d rows left, expected %0d", what, row_cycles.size(), lanes.size()));
            return;
        end
        foreach (lanes[k]) begin
            if (row_lanes[k] !== lanes[k] || row_data[k] !== data[k]) begin
                bench_fail($sformatf("%s: row %0d left with lane %0d and data %h, expected lane %0d and data %h",
                                     what, k, row_lanes[k], row_data[k], lanes[k], data[k]));
                return;
            end
            if (row_cycles[k] - 1 - edge0 != first + k) begin
                bench_fail($sformatf("%s: row %0d on out_ from edge %0d, expected edge %0d",
                                     what, k, row_cycles[k] - 1 - edge0, first + k));
                return;
            end
        end
    endfunction

    // Check that the stimulus of a timed case met its edges
    function automatic void check_edge(input string what, input int seen, input int edge0, input int due);
        if (seen != edge0 + due)
            bench_fail($sformatf("%s taken at edge %0d, not at edge %0d as the case needs", what, seen - edge0, due));
    endfunction

    // Run a burst and require its rows to leave with no idle cycle
    task automatic unbroken_burst(input string what, input int cores[$], input int slots[$], input logic [127:0] counts[$]);
        int rows;
        rows = 0;
        foreach (counts[i])
            rows = rows + wave_rows(counts[i]);
        start_row_log();
        burst(cores, slots, counts);
        row_log = 0;
        if (row_cycles.size() != rows) begin
            bench_fail($sformatf("%s: %0d rows left, expected %0d", what, row_cycles.size(), rows));
        end else begin
            for (int i = 1; i < rows; i++)
                if (row_cycles[i] != row_cycles[i - 1] + 1) begin
                    bench_fail($sformatf("%s: %0d idle cycles before row %0d", what, row_cycles[i] - row_cycles[i - 1] - 1, i));
                    break;
                end
        end
    endtask

    function automatic void check_ctrl(input logic [31:0] data, input bit expected, input string when);
        if (data !== 32'(expected))
            bench_fail($sformatf("CTRL read 0x%08h %s, expected 0x%08h", data, when, 32'(expected)));
    endfunction

    // Queue a wave in every slice and an empty wave, and see whether the drain takes them
    task automatic check_drain(input bit drain, input string when);
        int rows_before;
        int releases_before;
        int rows_expected;
        logic [127:0] counts;
        rows_before = model_rows;
        releases_before = releases_seen;
        rows_expected = 0;
        for (int c = 0; c < CORES; c++) begin
            counts = lane_rows(c, 3) | lane_rows(31 - c, 1 + below(3));
            if (chance(50))
                counts = counts | lane_rows(8 + 2 * c, 1 + below(2));
            rows_expected = rows_expected + wave_rows(counts);
            void'(queue_wave(c, 0, counts, 1));
            if (c % 3 == 1)
                void'(queue_wave(c, 1, '0, 1));
        end
        wait_cycles(120);
        if (!drain) begin
            if (model_rows != rows_before || releases_seen != releases_before)
                bench_fail($sformatf("%0d rows and %0d releases with DRAIN_EN low %s",
                                     model_rows - rows_before, releases_seen - releases_before, when));
            axi_write(ADDR_CTRL, 32'h1);
        end else if (model_rows - rows_before != rows_expected) begin
            bench_fail($sformatf("%0d of %0d rows left within 120 cycles with DRAIN_EN high %s",
                                 model_rows - rows_before, rows_expected, when));
        end
        wait_drained();
    endtask

    // Reset one domain alone with the CTRL toggle at a given value and check the control it keeps
    task automatic toggle_reset(input bit core_side, input int parity, input bit drain);
        logic [31:0] data;
        string side;
        string when;
        side = "AXI";
        if (core_side)
            side = "core";
        when = $sformatf("after the %s reset with the toggle at %0d", side, parity);
        wait_drained();

        // Move the vertex base, leaving an even number of other core register writes
        axi_write(ADDR_VERTEX_BASE, 32'h0100_0000 + 32'(below(65536)));
        if (other_writes % 2 != 0)
            axi_write(ADDR_VERTEX_BASE, 32'h0200_0000 + 32'(below(65536)));
        head_wave(below(CORES), 6, lane_rows(below(32), 3));

        // Program DRAIN_EN with the number of CTRL writes of the wanted parity
        axi_write(ADDR_CTRL, 32'(drain));
        if (ctrl_writes % 2 != parity)
            axi_write(ADDR_CTRL, 32'(drain));
        axi_read(ADDR_CTRL, data);
        check_ctrl(data, drain, "before the reset");
        $display("BENCH %s reset alone after %0d CTRL writes, DRAIN_EN %0d", side, ctrl_writes, drain);

        if (core_side) begin
            assert_core_reset(0.2 + 0.01 * below(60));
            release_core_reset(2 + below(10), 0.15 + 0.01 * below(70));
        end else begin
            assert_axi_reset(0.2 + 0.01 * below(60));
            release_axi_reset(1 + below(4), 0.15 + 0.01 * below(70));
        end
        wait_cycles(24);
        axi_read(ADDR_CTRL, data);
        check_ctrl(data, drain, when);
        check_drain(drain, when);
    endtask

    // Reset the AXI domain and then the core with no CTRL write between
    task automatic axi_then_core_reset();
        logic [31:0] data;
        wait_drained();
        axi_write(ADDR_CTRL, 32'h0);
        $display("BENCH AXI reset, then core reset, with DRAIN_EN 0 and no CTRL write between");
        assert_axi_reset(0.4);
        release_axi_reset(2, 0.3);
        wait_cycles(10);
        axi_read(ADDR_CTRL, data);
        check_ctrl(data, 0, "after the AXI reset");
        assert_core_reset(0.6);
        release_core_reset(5, 0.2);
        wait_cycles(24);
        axi_read(ADDR_CTRL, data);
        check_ctrl(data, 1, "after a core reset that followed an AXI reset");
        check_drain(1, "after a core reset that followed an AXI reset");
    endtask

    //
    // Runs
    //

    task automatic run_workload();
        logic [31:0] data;
        knobs_plain();

        // Measure the latency from every slice at the head
        $display("BENCH latency probes");
        for (int s = 0; s < CORES; s++)
            head_wave(s, s, random_counts());
        for (int s = 0; s < CORES; s++)
            head_wave(s, 7 - s, one_row_counts(31 - s));

        // Stream from all eight cores
        $display("BENCH full load");
        pct_empty_wave = 5;
        pct_one_row    = 5;
        pct_empty_lane = 20;
        max_lane_rows  = 4;
        backlog_limit  = 96;
        start_traffic(260);
        wait_cycles(400);
        full_start_ns = $realtime;
        for (int i = 0; i < 8; i++) begin
            wait_cycles(900);
            axi_read(ADDR_ROWS_OUT, data);
            axi_read(ADDR_WAVES_OUT, data);
        end
        while (traffic_budget > 0)
            @(negedge clk);
        full_end_ns = $realtime;
        traffic_on = 0;
        wait_drained();
        $display("BENCH %0d rows, %0d waves out", model_rows, model_waves);
        read_all();

        // Idle with no wave resident and both clocks running
        wait_cycles(100);
        idle_start_ns = $realtime;
        wait_cycles(int'(2200.0 / period_ns));
        idle_end_ns = $realtime;
    endtask

    task automatic run_random();
        logic [31:0] data;
        knobs_random();
        $display("BENCH random traffic: ready %0d%%, dispatch %0d%%, write %0d%%, empty waves %0d%%, late tokens %0d%%",
                 pct_ready, pct_dispatch, pct_write, pct_empty_wave, pct_token_late);
        start_traffic(250);
        for (int phase = 0; phase < 4; phase++) begin
            wait_cycles(300 + below(600));
            case (below(3))
                0: begin
                    $display("BENCH drain disabled");
                    axi_write(ADDR_CTRL, 32'h0);
                    wait_cycles(100 + below(300));
                    axi_write(ADDR_CTRL, 32'h1);
                end
                1: begin
                    $display("BENCH vertex base written while quiet");
                    traffic_on = 0;
                    wait_drained();
                    axi_write(ADDR_VERTEX_BASE, rand32(), (below(3) == 0) ? 4'(rand32()) : 4'hf);
                    axi_read(ADDR_VERTEX_BASE, data);
                    traffic_on = 1;
                end
                default: begin
                    axi_write(ADDR_ERR, 32'h1ffff, 4'hf, below(3));
                end
            endcase
        end
        finish_traffic();
        stop_polling();
        read_all();
    endtask

    task automatic run_core_reset();
        int id;
        logic [31:0] data;
        real offsets [3] = '{0.3, 0.71, 0.45};
        int lengths [3] = '{2, 6, 13};
        knobs_random();
        pct_ready = 80;
        axi_write(ADDR_VERTEX_BASE, 32'h0010_0000);

        for (int i = 0; i < 3; i++) begin
            $display("BENCH traffic before core reset %0d", i);
            knobs_random();
            start_traffic(1000);
            wait_cycles(400 + below(400));
            traffic_on = 0;
            pct_write = 100;
            pct_token = 100;

            assert_core_reset(offsets[i]);

            // Program the registers during the reset
            if (i == 0) begin
                stop_polling();
                axi_write(ADDR_CTRL, 32'h0);
                axi_write(ADDR_VERTEX_BASE, 32'h5555_0000);
            end

            // Offer a wave through the reset, to be taken at the first ready edge
            id = queue_wave(3, i, one_row_counts(9 + i), 1, 0, 0, 0, 0, 0, 1);
            void'(queue_wave(0, 0, random_counts(), 1));
            for (int c = 1; c < CORES; c++)
                if (c != 3)
                    void'(queue_wave(c, 5, lane_rows(below(32), 2 + below(6)) | lane_rows(below(32), 1), 1));
            release_core_reset(lengths[i], offsets[2 - i]);
            wait_cycles(20);
            if (!counted[id] || count_cycle[id] > cycle - 20 + 17)
                bench_fail("wave offered through the core reset not taken in time");
            if (i == 0) begin
                wait_cycles(100);
                read_all();
                axi_write(ADDR_CTRL, 32'h1);
            end
            wait_drained();
            axi_poll = 0;
            stop_polling();
            read_all();
        end

        // Reset the core alone with the CTRL toggle at 1 and at 0
        knobs_plain();
        for (int drain = 0; drain < 2; drain++)
            for (int parity = 1; parity >= 0; parity--)
                toggle_reset(1, parity, drain);

        // Reset the core between two edges
        core_reset_pulse();
        read_all();
    endtask

    task automatic run_axi_reset();
        logic [31:0] data;
        knobs_random();
        pct_ready = 90;
        axi_write(ADDR_VERTEX_BASE, 32'h1000_0000);
        start_traffic(1000);

        // Hit a waiting read response with the reset
        for (int i = 0; i < 3; i++) begin
            wait_cycles(300 + below(300));
            axi_poll = 0;
            stop_polling();
            if (i == 2) begin
                axi_write(ADDR_CTRL, 32'h0);
                wait_cycles(40);
            end
            pct_rready = 0;
            axi_q.push_back('{write: 0, addr: ADDR_ROWS_OUT, data: 0, strb: 0, w_delay: 0, hold: 0});
            axi_issued = axi_issued + 1;
            wait_cycles(12);
            assert_axi_reset(0.3 + 0.17 * i);
            axi_wait(axi_issued);
            pct_rready = 100;

            // Offer a read from the first edge after the reset
            axi_q.push_back('{write: 0, addr: (i == 2) ? ADDR_CTRL : ADDR_WAVES_OUT, data: 0, strb: 0, w_delay: 0, hold: 0});
            axi_issued = axi_issued + 1;
            release_axi_reset(2 + i, 0.55 - 0.1 * i);
            axi_wait(axi_issued);
            read_all();
            if (i == 2) begin
                wait_cycles(200);
                axi_read(ADDR_CTRL, data);
                axi_write(ADDR_CTRL, 32'h1);
            end
            axi_poll = 1;
        end
        finish_traffic();
        stop_polling();
        read_all();

        // Reset the AXI domain alone with the CTRL toggle at 1 and at 0
        knobs_plain();
        for (int drain = 0; drain < 2; drain++)
            for (int parity = 1; parity >= 0; parity--)
                toggle_reset(0, parity, drain);
        axi_then_core_reset();

        // Reset the AXI domain between edges and before a partial CTRL write
        partial_ctrl_after_axi_reset();
        axi_reset_pulse();
        read_all();
    endtask

    task automatic run_empty();
        int cores[$];
        int slots[$];
        logic [127:0] counts[$];

        // Start from reset with an empty run behind a full schedule, the scenario that
        // +test=full_skips runs alone, so that the sign-off's list of runs holds it too
        run_full_skips();
        knobs_plain();

        // Place sixteen empty waves across slices between two one-row waves
        $display("BENCH empty waves across slices");
        cores = '{0}; slots = '{0}; counts = '{one_row_counts(4)};
        for (int i = 0; i < 16; i++) begin
            cores.push_back(1 + i % 7);
            slots.push_back(1 + i / 7);
            counts.push_back('0);
        end
        cores.push_back(3); slots.push_back(0); counts.push_back(one_row_counts(20));
        burst(cores, slots, counts);

        // Place empty waves between non-empty waves in one slice
        for (int s = 0; s < CORES; s++) begin
            $display("BENCH empty waves in slice %0d", s);
            cores = '{s, s, s, s, s, (s + 4) % 8, (s + 4) % 8, (s + 4) % 8, s};
            slots = '{0, 1, 2, 3, 4, 0, 1, 2, 5};
            counts = '{one_row_counts(0), '0, '0, '0, random_counts(), '0, '0, one_row_counts(31), one_row_counts(7)};
            burst(cores, slots, counts);
        end

        // Pop an empty run across two slices with the last row of the wave before it
        for (int s = 0; s < CORES; s++) begin
            $display("BENCH A and E1 in slice %0d, E2 and B in slice %0d, counted before A", s, (s + 1) % CORES);
            cores = '{s, s, (s + 1) % CORES, (s + 1) % CORES};
            slots = '{0, 1, 0, 1};
            counts = '{lane_rows(s, 2), '0, '0, one_row_counts(31 - s)};
            unbroken_burst("empty run across two slices", cores, slots, counts);
        end

        // Pull the last row of a wave and skip the empty wave behind it in the same slice
        for (int s = 0; s < CORES; s++)
            for (int v = 0; v < 2; v++) begin
                int a_slot;
                int e_slot;
                int lower;
                int higher;
                a_slot = v ? 4 : 0;
                e_slot = v ? 3 : 1;
                lower  = v ? e_slot : a_slot;
                higher = v ? a_slot : e_slot;
                $display("BENCH slice %0d: A in slot %0d, E in slot %0d, then B, counted before A", s, a_slot, e_slot);
                cores = '{s, s, s};
                slots = '{a_slot, e_slot, 2 + 3 * v};
                counts = '{lane_rows(31 - s, 2), '0, lane_rows(s, 1) | lane_rows(20, 2)};
                release_cycle[s][a_slot] = 0;
                release_cycle[s][e_slot] = 0;
                unbroken_burst("last pull and skip in one slice", cores, slots, counts);
                if (release_cycle[s][lower] >= release_cycle[s][higher])
                    bench_fail($sformatf("slice %0d released slot %0d at cycle %0d, not before slot %0d at cycle %0d",
                                         s, lower, release_cycle[s][lower], higher, release_cycle[s][higher]));
            end

        // Report an empty run alone while the slice's schedule is full
        for (int s = 0; s < CORES; s++) begin
            $display("BENCH slice %0d: empty run behind three long waves", s);
            cores = '{(s + 1) % CORES, s, s, s, s, s, s};
            slots = '{2, 0, 1, 2, 3, 4, 5};
            counts = '{one_row_counts(s), lane_rows(0, 6) | lane_rows(9, 6), lane_rows(3, 8) | lane_rows(30, 4),
                       lane_rows(17, 7) | lane_rows(18, 5), '0, '0, lane_rows(s, 2)};
            burst(cores, slots, counts);
        end

        // Report an empty run alone while the wave behind it is not counted
        for (int s = 0; s < CORES; s++) begin
            int x;
            int b;
            $display("BENCH slice %0d: empty run ahead of an uncounted wave", s);
            x = queue_wave((s + 7) % CORES, 3, lane_rows(s, 3), 1, NEVER);
            void'(queue_wave(s, 0, '0, 1));
            void'(queue_wave(s, 1, '0, 1));
            b = queue_wave(s, 2, one_row_counts(31 - s), 1, NEVER);
            wait_cycles(40);
            count_hold[x] = 0;
            wait_cycles(30);
            count_hold[b] = 0;
            wait_drained();
        end

        // Count W0 last, with W1 to W6 empty and W7 one row
        for (int s = 0; s < CORES; s++) begin
            $display("BENCH slice %0d order W0 to W7, W0 counted last", s);
            cores.delete(); slots.delete(); counts.delete();
            for (int w = 0; w < 8; w++) begin
                cores.push_back(s);
                slots.push_back(w);
                counts.push_back((w == 0 || w == 7) ? one_row_counts(w * 4) : '0);
            end
            burst(cores, slots, counts);
        end

        // Stream empty waves only
        $display("BENCH all waves empty");
        pct_empty_wave = 100;
        pct_dispatch = 50;
        start_traffic(400);
        finish_traffic();

        // Stream mostly empty waves
        $display("BENCH mostly empty waves");
        pct_empty_wave = 70;
        pct_one_row = 50;
        pct_dispatch = 30;
        start_traffic(400);
        finish_traffic();

        // Keep one-row waves back to back around an empty wave
        one_row_waves_around_empty();
        read_all();
    endtask

    task automatic run_full_skips();
        int cores[$];
        int slots[$];
        logic [127:0] counts[$];
        int long_rows[3] = '{5, 8, 12};
        knobs_plain();

        // Fill the schedule ahead of an empty run and a one-row wave
        // The two one-row waves bring the last pull of the third list close to the report
        // that the run's wave gets when the first list frees.
        for (int s = 0; s < CORES; s++)
            foreach (long_rows[k]) begin
                $display("BENCH slice %0d: %0d rows, two one-row waves, %0d empty waves and a one-row wave",
                         s, long_rows[k], k < 2 ? 2 : 1);
                cores = '{s, s, s, s};
                slots = '{0, 1, 2, 3};
                counts = '{lane_rows(s, 4) | lane_rows(31 - s, long_rows[k] - 4), one_row_counts(k),
                           one_row_counts(31 - k), '0};
                if (k < 2) begin
                    cores.push_back(s);
                    slots.push_back(4);
                    counts.push_back('0);
                end
                cores.push_back(s);
                slots.push_back(5);
                counts.push_back(one_row_counts(16 + s));
                unbroken_burst("one-row wave behind an empty run", cores, slots, counts);
            end

        // Put a one-row wave of the next slice behind the run
        for (int s = 0; s < CORES; s++) begin
            $display("BENCH slice %0d: the same with a one-row wave of slice %0d after the empty run",
                     s, (s + 1) % CORES);
            cores = '{s, s, s, s, (s + 1) % CORES, s};
            slots = '{0, 1, 2, 3, 6, 4};
            counts = '{lane_rows(s, 8), one_row_counts(2), one_row_counts(29), '0,
                       one_row_counts(s), lane_rows(31 - s, 2)};
            unbroken_burst("one-row wave of another slice behind an empty run", cores, slots, counts);
        end
        read_all();
    endtask

    task automatic run_single();
        int cores[$];
        int slots[$];
        logic [127:0] counts[$];
        int order[8] = '{0, 4, 3, 7, 1, 5, 2, 6};
        knobs_plain();

        // Measure the latency at the head for each slice
        $display("BENCH one-row latency per slice");
        for (int s = 0; s < CORES; s++)
            head_wave(s, 0, one_row_counts(s == 3 ? 31 : 0));
        head_wave(0, 1, one_row_counts(31));
        head_wave(1, 1, random_counts());
        head_wave(2, 1, one_row_counts(31));
        head_wave(3, 1, random_counts());
        head_wave(4, 1, random_counts());
        head_wave(5, 1, one_row_counts(0));
        head_wave(6, 1, random_counts());
        head_wave(7, 1, one_row_counts(0));

        // Stream one-row waves back to back in one slice
        foreach (order[k]) begin
            int s;
            s = order[k];
            $display("BENCH one-row waves back to back in slice %0d", s);
            cores.delete(); slots.delete(); counts.delete();
            for (int w = 0; w < 8; w++) begin
                cores.push_back(s);
                slots.push_back(w);
                counts.push_back(one_row_counts(below(32)));
            end
            burst(cores, slots, counts);
        end

        // Stream them across slices, alternating columns 0 and 3
        $display("BENCH one-row waves back to back across slices");
        for (int round = 0; round < 2; round++) begin
            cores.delete(); slots.delete(); counts.delete();
            for (int w = 0; w < 32; w++) begin
                cores.push_back(round == 0 ? order[w % 8] : order[7 - w % 8]);
                slots.push_back(w / 8);
                counts.push_back(one_row_counts(w));
            end
            burst(cores, slots, counts);
        end

        // Sustain a stream of one-row waves
        $display("BENCH sustained one-row waves");
        pct_one_row = 100;
        start_traffic(600);
        finish_traffic();
        read_all();
    endtask

    task automatic run_errors();
        int held [CORES];
        int id;
        int base;
        logic [31:0] data;
        int outcome [$];
        int offset [$];
        knobs_plain();

        // Hold slot 7 of every core with a wave counted without a token
        for (int c = 0; c < CORES; c++) begin
            held[c] = queue_wave(c, 7, one_row_counts(c), 0);
            slot_parked[c][7] = 1;
        end
        for (int c = 0; c < CORES; c++)
            wait_counted(held[c]);
        axi_read(ADDR_ERR, data);

        // Write to counted slots, on odd and even cycles
        $display("BENCH writes and count words to counted slots");
        base = cycle + 20;
        for (int c = 0; c < CORES; c++)
            write_q[c].push_back('{slot: 7, lane: 5'(c), row: 0, data: random_row(), wave: -1, hold: base + c});
        wait_cycles(60);
        axi_read(ADDR_ERR, data);
        axi_write(ADDR_ERR, 32'h0000_00ff);
        axi_read(ADDR_ERR, data);

        // Send count words for counted slots
        base = cycle + 20;
        for (int c = 0; c < CORES; c++) begin
            id = next_wave % WAVE_RING;
            next_wave = next_wave + 1;
            writes_left[id] = 0;
            count_hold[id] = base + c;
            count_q[c].push_back('{slot: 7, data: one_row_counts(9), wave: id, with_last: 0});
        end
        wait_cycles(60);
        axi_read(ADDR_ERR, data);
        axi_write(ADDR_ERR, 32'h1ffff);
        axi_read(ADDR_ERR, data);

        // Send lane counts above 8
        $display("BENCH lane counts above 8");
        begin
            logic [127:0] counts;
            counts = one_row_counts(0);
            counts[4 * 3 +: 4] = 4'd12;
            counts[4 * 7 +: 4] = 4'd15;
            counts[4 * 31 +: 4] = 4'd9;
            void'(queue_wave(5, 0, counts, 1));
        end
        wait_drained();
        axi_read(ADDR_ERR, data);

        // Send lane counts of exactly 8, which raise no error, in every slice
        $display("BENCH lane counts of 8, then 9 to 15, in every slice");
        axi_write(ADDR_ERR, 32'h1ffff);
        wait_cycles(20);
        for (int c = 0; c < CORES; c++)
            void'(queue_wave(c, 1, lane_rows(c, 8) | lane_rows(31 - c, 8) | lane_rows(16, 3), 1));
        wait_drained();
        axi_read(ADDR_ERR, data);
        if (data[15:8] !== 8'h00)
            bench_fail($sformatf("count error bits 0x%02h after lane counts of 8", data[15:8]));

        // Send one lane count above 8 per slice, each on its own lane
        axi_write(ADDR_ERR, 32'h1ffff);
        wait_cycles(20);
        for (int c = 0; c < CORES; c++)
            void'(queue_wave(c, 2, lane_rows((5 * c + 3) % 32, 9 + c % 7) | lane_rows((5 * c + 20) % 32, 2), 1));
        wait_drained();
        axi_read(ADDR_ERR, data);
        if (data[15:8] !== 8'hff)
            bench_fail($sformatf("count error bits 0x%02h after one lane count above 8 in every slice", data[15:8]));

        // Send lane counts of 9 to 15 on every lane of every slice, with all eight rows of those lanes written
        axi_write(ADDR_ERR, 32'h1ffff);
        wait_cycles(20);
        for (int w = 0; w < 4; w++)
            for (int c = 0; c < CORES; c++) begin
                logic [127:0] counts;
                counts = lane_rows((4 * c + w + 2) % 32, 1);
                for (int lane = w; lane < 32; lane += 4)
                    counts = counts | lane_rows(lane, 9 + (lane / 4 + c + w) % 7);
                void'(queue_wave(c, 3 + w, counts, 1));
            end
        wait_drained();
        axi_read(ADDR_ERR, data);
        if (data[15:8] !== 8'hff)
            bench_fail($sformatf("count error bits 0x%02h after lane counts of 9 to 15 in every slice", data[15:8]));

        // Send a duplicate token
        $display("BENCH duplicate token");
        id = queue_wave(1, 3, one_row_counts(2), 1, NEVER);
        queue_token(1, 3);
        wait_cycles(40);
        axi_read(ADDR_ERR, data);
        axi_read(ADDR_STATUS, data);
        count_hold[id] = 0;
        wait_drained();
        axi_read(ADDR_ERR, data);
        axi_write(ADDR_ERR, 32'hffff_ffff);
        axi_read(ADDR_ERR, data);

        // Sweep a clear across the cycles around a new error
        $display("BENCH ERR clear against new errors");
        for (int d = -8; d <= 8; d++) begin
            base = cycle + 30;
            base = base + (base % 2);
            axi_q.push_back('{write: 1, addr: ADDR_ERR, data: 32'h1, strb: 4'hf, w_delay: 0, hold: base});
            axi_issued = axi_issued + 1;
            write_q[0].push_back('{slot: 7, lane: 0, row: 0, data: random_row(), wave: -1, hold: base + 3 + d});
            axi_wait(axi_issued);
            offset.push_back(base + 3 + d - axi_accept_cycle);
            wait_cycles(40);
            axi_read(ADDR_ERR, data);
            outcome.push_back(data[0]);
            axi_write(ADDR_ERR, 32'h1);
            wait_cycles(30);
        end
        for (int i = 1; i < outcome.size(); i++)
            if (outcome[i] < outcome[i - 1])
                bench_fail($sformatf("error %0d cycles after the clear was lost, one %0d cycles after was kept",
                                     offset[i], offset[i - 1]));
        $write("BENCH ERR bit 0 after a clear, by error cycle minus clear cycle:");
        foreach (outcome[i])
            $write(" %0d:%0d", offset[i], outcome[i]);
        $display("");

        // Release the held waves
        for (int c = 0; c < CORES; c++) begin
            queue_token(c, 7);
            slot_parked[c][7] = 0;
        end
        wait_drained();
        axi_write(ADDR_ERR, 32'h1ffff);

        // Write the vertex base while one-row waves stream
        $display("BENCH vertex base written while last rows update it");
        for (int i = 0; i < 12; i++) begin
            int cores[$];
            int slots[$];
            logic [127:0] counts[$];
            int ids[$];
            for (int w = 0; w < 40; w++)
                ids.push_back(queue_wave(w % 8, w / 8, one_row_counts(w % 32), 1, (w == 0) ? NEVER : 0));
            for (int w = 1; w < 40; w++)
                wait_counted(ids[w]);
            wait_cycles(20);
            count_hold[ids[0]] = 0;
            base = cycle + 2;
            axi_q.push_back('{write: 1, addr: ADDR_VERTEX_BASE, data: 32'h8000_0000 + 32'(i * 4096), strb: 4'hf,
                              w_delay: 0, hold: base + 8 + 2 * i});
            axi_issued = axi_issued + 1;
            axi_wait(axi_issued);
            axi_read(ADDR_ROWS_OUT, data);
            axi_read(ADDR_WAVES_OUT, data);
            axi_read(ADDR_ROWS_OUT, data);
            wait_drained();
            axi_read(ADDR_VERTEX_BASE, data);
        end

        // Write the vertex base inside a 256-row wave, moving the write towards its last row
        $display("BENCH vertex base written inside long waves");
        for (int i = 0; i < 14; i++) begin
            int leads [14] = '{1, 9, 40, 120, 200, 228, 236, 241, 245, 248, 250, 252, 254, 256};
            int rows_before;
            int waited;
            int ids[$];
            logic [127:0] full;
            full = '0;
            for (int lane = 0; lane < lane_total; lane++)
                full[4 * lane +: 4] = 4'd8;
            pct_ready = (i % 3 == 2) ? 60 : 100;
            ready_burst = (i % 3 == 2) ? 4 : 1;
            rows_before = model_rows;
            ids.push_back(queue_wave(i % CORES, 0, full, 1, NEVER));
            ids.push_back(queue_wave((i + 3) % CORES, 1, lane_rows(i, 3) | lane_rows(31 - i, 2), 1));
            ids.push_back(queue_wave((i + 5) % CORES, 2, one_row_counts(i), 1));
            wait_counted(ids[1]);
            wait_counted(ids[2]);
            count_hold[ids[0]] = 0;
            waited = 0;
            while (model_rows < rows_before + leads[i] && waited < 5000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            axi_write(ADDR_VERTEX_BASE, 32'hc000_0000 + 32'(i * 65536));
            axi_read(ADDR_VERTEX_BASE, data);
            $display("BENCH   write after row %0d of 256, VERTEX_BASE read 0x%08h", leads[i], data);
            wait_drained();
            axi_read(ADDR_VERTEX_BASE, data);
        end
        pct_ready = 100;
        ready_burst = 1;

        // Disable the drain with waves waiting
        $display("BENCH drain disabled and enabled");
        pct_full_wave = 100;
        start_traffic(6);
        wait_cycles(150);
        axi_write(ADDR_CTRL, 32'h0);
        wait_cycles(300);
        axi_read(ADDR_STATUS, data);
        axi_read(ADDR_CTRL, data);
        axi_read(ADDR_ROWS_OUT, data);
        axi_write(ADDR_CTRL, 32'h1);
        finish_traffic();
        pct_full_wave = 0;

        // Write read-only and unmapped addresses, and partial strobes
        $display("BENCH read-only, unmapped and partial writes");
        axi_write(ADDR_ID, 32'h0);
        axi_write(ADDR_STATUS, 32'hffff_ffff);
        axi_write(ADDR_ROWS_OUT, 32'h0);
        axi_write(ADDR_WAVES_OUT, 32'h0);
        axi_write(12'h01c, 32'hffff_ffff);
        axi_write(12'hffc, 32'hffff_ffff);
        axi_write(ADDR_CTRL, 32'h0, 4'he);
        axi_write(ADDR_VERTEX_BASE, 32'h1234_5678, 4'b0101, 3);
        read_all();
        axi_read(12'h01c, data);
        axi_read(12'h100, data);
        axi_read(12'hffc, data);

        // Write and read addresses whose low bits are set, which are unmapped
        $display("BENCH misaligned addresses");
        void'(queue_wave(4, 3, lane_rows(2, 9) | lane_rows(5, 1), 1));
        wait_drained();
        axi_read(ADDR_ERR, data);
        if (data[12] !== 1'b1)
            bench_fail($sformatf("ERR read 0x%08h after a lane count above 8 in slice 4", data));
        for (int low = 1; low < 4; low++) begin
            axi_write(ADDR_CTRL | 12'(low), 32'h0);
            axi_write(ADDR_VERTEX_BASE | 12'(low), 32'h7777_0000 + 32'(low));
            axi_write(ADDR_ERR | 12'(low), 32'hffff_ffff);
            for (int word = 0; word < 7; word++)
                axi_read(12'(4 * word + low), data);
        end
        axi_read(ADDR_ERR, data);
        if (data[12] !== 1'b1)
            bench_fail($sformatf("ERR read 0x%08h after misaligned writes to ERR", data));
        read_all();
        head_wave(2, 2, random_counts());
        axi_read(ADDR_VERTEX_BASE, data);
        for (int c = 0; c < 3; c++)
            void'(queue_wave(c, 0, one_row_counts(c), 1));
        wait_cycles(2);
        for (int c = 0; c < 3; c++)
            write_q[c].push_back('{slot: 0, lane: 5'(c), row: 0, data: random_row(), wave: -1, hold: 0});
        wait_drained();
        axi_write(ADDR_ERR, 32'hffff_ffff, 4'b0001);
        axi_read(ADDR_ERR, data);
        axi_write(ADDR_ERR, 32'hffff_ffff, 4'b0110, 2);
        axi_read(ADDR_ERR, data);

        // Check slot tags against the slot count
        slot_tags();
        read_all();
    endtask

    task automatic run_directed();
        int x;
        int a;
        int a2;
        int waited;
        int cases;
        logic [31:0] data;
        knobs_plain();

        // Hold the slot of a finished wave until its row has left
        $display("BENCH slot reuse behind an uncounted wave");
        x = queue_wave(1, 0, one_row_counts(0) | one_row_counts(1) | one_row_counts(2), 1, NEVER);
        a = queue_wave(0, 0, one_row_counts(5), 1);
        wait_counted(a);
        wait_cycles(80);
        axi_read(ADDR_STATUS, data);
        if (!slot_busy[0][0])
            bench_fail("core 0 slot 0 released while the earlier wave is not counted");
        count_hold[x] = 0;
        wait_counted(x);
        wait_slot(0, 0);
        if (release_cycle[0][0] <= count_cycle[x])
            bench_fail("core 0 slot 0 released before the earlier wave was counted");
        a2 = queue_wave(0, 0, 128'h3, 1);
        wait_drained();
        read_all();

        // Repeat with the slot reused at once
        x = queue_wave(2, 4, random_counts(), 1, NEVER);
        a = queue_wave(0, 1, one_row_counts(17), 1);
        wait_counted(a);
        wait_cycles(40);
        count_hold[x] = 0;
        wait_slot(0, 1);
        a2 = queue_wave(0, 1, 128'h3, 1);
        wait_drained();

        // Run the compaction cases
        $display("BENCH compaction cases");
        for (int i = 0; i < 64; i++)
            case_counts[i] = '1;
        $readmemh("tests/cases/compaction.hex", case_counts);
        cases = 0;
        for (int i = 0; i < 64 && case_counts[i] !== '1 && !$isunknown(case_counts[i]); i++) begin
            void'(queue_wave(i % CORES, (i / CORES) % SLOTS, case_counts[i], 1, 0, i % 3 == 1, 0, 0, 0, i % 2));
            cases = cases + 1;
        end
        if (cases == 0)
            bench_fail("no compaction case read from tests/cases/compaction.hex");
        wait_drained();
        for (int i = 0; i < cases; i++)
            head_wave(i % CORES, 7, case_counts[i]);

        // Send the token of a reused slot in the cycle after the slot's release
        for (int s = 0; s < CORES; s++) begin
            $display("BENCH slice %0d: tokens for reused slots in the cycle after the release", s);
            reuse_counts[s][0] = lane_rows(2 * s, 3);
            reuse_counts[s][1] = '0;
            for (int slot = 0; slot < 2; slot++) begin
                reuse_armed[s][slot] = 1;
                reuse_cycle[s][slot] = NEVER;
            end
            a = queue_wave(s, 0, lane_rows(31 - s, 2), 1, NEVER);
            void'(queue_wave(s, 1, '0, 1));
            void'(queue_wave((s + 3) % CORES, 2, lane_rows(s, 6), 1));
            wait_cycles(30);
            count_hold[a] = 0;
            wait_drained();
            for (int slot = 0; slot < 2; slot++)
                if (reuse_cycle[s][slot] == NEVER)
                    bench_fail($sformatf("core %0d slot %0d was never released for reuse", s, slot));
                else if (token_cycle[s][slot] != reuse_cycle[s][slot] + 1)
                    bench_fail($sformatf("token for reused core %0d slot %0d taken at cycle %0d, release at %0d",
                                         s, slot, token_cycle[s][slot], reuse_cycle[s][slot]));
        end

        // Hold three lane lists in every slice while out_ready is low
        $display("BENCH full schedules under back-pressure");
        for (int round = 0; round < 3; round++) begin
            int ids[$];
            pct_ready = 0;
            for (int w = 0; w < 5; w++)
                for (int c = 0; c < CORES; c++)
                    ids.push_back(queue_wave(c, w, dense_counts(6 * round + w + c), 1));
            foreach (ids[i])
                wait_counted(ids[i]);
            wait_cycles(40);
            pct_ready = 100;
            wait_drained();
        end

        // Mix same-cycle count words, rewrites and rows never counted or written
        $display("BENCH write and count in one cycle, rewrites, uncounted rows");
        for (int i = 0; i < 24; i++)
            void'(queue_wave(i % CORES, i / CORES, random_counts(), 1, 0, 1, 1, 1, i % 4 == 0, 1));
        wait_drained();

        // Time the first rows against an empty head and a reused slot
        empty_head_beside_report();
        early_token();
        read_all();
    endtask

    //
    // Port cases
    //

    // Count an empty head wave one edge before the wave behind it in another slice
    task automatic empty_head_beside_report();
        int edge0;
        int id;
        int other;
        string what;
        logic [127:0] data[$];
        logic [4:0] lanes[$];
        knobs_plain();

        // Turn the design's assertions off for this case. A pull from an empty output FIFO stops
        // the simulator at the slice's assertion, and the rows that then leave are judged here.
        $assertoff;
        for (int s = 0; s < CORES; s++) begin
            other = (s == 3) ? 7 : 3;
            what = $sformatf("empty head in slice %0d, four rows in slice %0d", other, s);
            $display("BENCH slice %0d slot 3 empty at the head, then four rows of lane 5 in slice %0d counted one edge later",
                     other, s);
            wait_drained();

            // Place the tokens at edges -3 and -2 and the count words at -1 and 0
            edge0 = cycle + 40;
            id = queue_wave(s, 3, lane_rows(5, 4), 0, edge0);
            void'(queue_wave(other, 3, '0, 0, edge0 - 1));
            queue_token(other, 3, edge0 - 3);
            queue_token(s, 3, edge0 - 2);
            data.delete();
            wave_data(s, id, data);
            lanes = '{5, 5, 5, 5};

            start_row_log();
            wait_drained(3000);
            row_log = 0;
            check_edge($sformatf("token {%0d,3}", other), token_cycle[other][3], edge0, -3);
            check_edge($sformatf("token {%0d,3}", s), token_cycle[s][3], edge0, -2);
            check_edge($sformatf("count word of slice %0d slot 3", s), count_cycle[id], edge0, 0);
            check_rows(what, lanes, data, edge0, 12);
        end
        $asserton;
    endtask

    // Send two one-row waves with an empty wave of the first one's slice between them
    task automatic one_row_waves_around_empty();
        int edge0;
        int first;
        int second;
        int t;
        string what;
        logic [127:0] data[$];
        logic [4:0] lanes[$];
        knobs_plain();
        for (int s = 0; s < CORES; s++) begin
            t = (s + 7) % CORES;
            what = $sformatf("one-row waves of slices %0d and %0d around an empty wave", s, t);
            $display("BENCH tokens {%0d,7} {%0d,1} {%0d,5}: one row, empty, one row, the first counted last", s, s, t);
            wait_drained();

            // Count everything but the first wave 30 edges ahead of it
            edge0 = cycle + 60;
            queue_token(s, 7, edge0 - 40);
            queue_token(s, 1, edge0 - 39);
            queue_token(t, 5, edge0 - 38);
            void'(queue_wave(s, 1, '0, 0, edge0 - 30));
            second = queue_wave(t, 5, one_row_counts(20), 0, edge0 - 30);
            first = queue_wave(s, 7, one_row_counts(17), 0, edge0);
            data.delete();
            wave_data(s, first, data);
            wave_data(t, second, data);
            lanes = '{17, 20};

            start_row_log();
            wait_drained(3000);
            row_log = 0;
            check_edge($sformatf("count word of slice %0d slot 7", s), count_cycle[first], edge0, 0);
            check_rows(what, lanes, data, edge0, 12);
        end
    endtask

    // Send the token of a slot's next wave before the slot's release
    task automatic early_token();
        logic [31:0] data;
        logic [127:0] expected[$];
        logic [4:0] lanes[$];
        knobs_plain();
        for (int c = 0; c < CORES; c++) begin
            int ids[$];
            int next;
            int first_release;
            int late;
            $display("BENCH slice %0d: %0d empty waves held by DRAIN_EN, then the token of slot %0d's next wave after the first release",
                     c, SLOTS, SLOTS - 1);
            wait_drained();
            axi_write(ADDR_ERR, 32'h1ffff);

            // Queue a token and an empty count word per slot, highest slot first
            axi_write(ADDR_CTRL, 32'h0);
            for (int slot = SLOTS - 1; slot >= 0; slot--)
                ids.push_back(queue_wave(c, slot, '0, 1));
            foreach (ids[i])
                wait_counted(ids[i]);
            wait_cycles(20);

            // Enable the drain and send the token one cycle after the first release
            for (int slot = 0; slot < SLOTS; slot++)
                release_cycle[c][slot] = NEVER;
            token_cycle[c][SLOTS - 1] = NEVER;
            early_cycle[c] = NEVER;
            early_armed[c] = 1;
            axi_write(ADDR_CTRL, 32'h1);
            wait_slot(c, SLOTS - 1);
            first_release = release_cycle[c][0];
            late = 0;
            for (int slot = 1; slot < SLOTS; slot++)
                if (release_cycle[c][slot] != first_release + slot)
                    late = slot;
            if (early_cycle[c] != first_release || first_release == NEVER)
                bench_fail($sformatf("core %0d: first release was not slot 0", c));
            else if (late != 0)
                bench_fail($sformatf("core %0d: slot %0d released at cycle %0d, slot 0 at %0d", c, late,
                                     release_cycle[c][late], first_release));
            if (token_cycle[c][SLOTS - 1] != first_release + 1)
                bench_fail($sformatf("token {%0d,%0d} taken at cycle %0d, first release at %0d",
                                     c, SLOTS - 1, token_cycle[c][SLOTS - 1], first_release));

            // Write and count the new wave once its slot is free
            next = queue_wave(c, SLOTS - 1, lane_rows(c, 2) | one_row_counts(31 - c), 0);
            expected.delete();
            wave_data(c, next, expected);
            lanes = '{5'(c), 5'(c), 5'(31 - c)};
            start_row_log();
            wait_drained(3000);
            row_log = 0;
            if (!counted[next])
                bench_fail($sformatf("count word of the wave behind the early token {%0d,%0d} not taken", c, SLOTS - 1));
            check_rows($sformatf("wave behind the early token {%0d,%0d}", c, SLOTS - 1), lanes, expected,
                       count_cycle[next], row_cycles.size() > 0 ? row_cycles[0] - 1 - count_cycle[next] : 0);
            axi_read(ADDR_ERR, data);
            if (data[16:0] !== '0)
                bench_fail($sformatf("ERR read 0x%08h after the early token {%0d,%0d}", data, c, SLOTS - 1));
        end
    endtask

    // Check slots above 7 and tags of S and above
    task automatic slot_tags();
        logic [31:0] data;
        knobs_plain();
        wait_drained();

        if (SLOTS <= 8) begin
            $display("BENCH slot tags: no slot above 7 at %0d slots", SLOTS);
        end else begin
            int low[$];
            int high[$];
            logic [127:0] expected[$];
            logic [4:0] lanes[$];
            $display("BENCH core 1 slots 8 to %0d with tokens, counted beside slots 0 to %0d without", SLOTS - 1, SLOTS - 9);
            axi_write(ADDR_ERR, 32'h1ffff);
            start_row_log();
            for (int k = 8; k < SLOTS; k++) begin
                low.push_back(queue_wave(1, k - 8, one_row_counts(6), 0));
                high.push_back(queue_wave(1, k, one_row_counts(6), 1));
                wave_data(1, high[$], expected);
                lanes.push_back(6);
            end
            foreach (low[i])
                wave_data(1, low[i], expected);
            foreach (low[i]) begin
                wait_counted(low[i]);
                wait_counted(high[i]);
            end
            for (int k = 8; k < SLOTS; k++)
                wait_slot(1, k);
            wait_cycles(20);
            for (int k = 0; k < SLOTS - 8; k++)
                if (!slot_busy[1][k])
                    bench_fail($sformatf("core 1 slot %0d released before its token was sent", k));
            if (row_cycles.size() != SLOTS - 8)
                bench_fail($sformatf("%0d rows left for the tokens of slots 8 to %0d, expected %0d",
                                     row_cycles.size(), SLOTS - 1, SLOTS - 8));

            // Send the tokens of the low slots
            for (int k = 0; k < SLOTS - 8; k++) begin
                queue_token(1, k);
                lanes.push_back(6);
            end
            wait_drained(3000);
            row_log = 0;
            foreach (lanes[k])
                if (k >= row_cycles.size() || row_lanes[k] !== lanes[k] || row_data[k] !== expected[k]) begin
                    bench_fail($sformatf("core 1 row %0d of slots 8 to %0d, then 0 to %0d: %0s", k, SLOTS - 1, SLOTS - 9,
                                         k >= row_cycles.size() ? "missing" : "wrong lane or data"));
                    break;
                end
            axi_read(ADDR_ERR, data);
            if (data[16:0] !== '0)
                bench_fail($sformatf("ERR read 0x%08h after slots 8 to %0d were used", data, SLOTS - 1));
        end

        if (SLOTS == (1 << SW))
            $display("BENCH slot tags: every %0d-bit tag is a slot at %0d slots", SW, SLOTS);
        for (int tag = SLOTS; tag < (1 << SW); tag++) begin
            int id;
            int slot;
            $display("BENCH core 2 write and count word with slot tag %0d", tag);
            axi_write(ADDR_ERR, 32'h1ffff);
            wait_cycles(20);

            // Offer the write, then the count word of the same tag
            write_q[2].push_back('{slot: SW'(tag), lane: 3, row: 0, data: random_row(), wave: -1, hold: 0});
            id = next_wave % WAVE_RING;
            next_wave = next_wave + 1;
            writes_left[id] = 0;
            count_hold[id]  = cycle + 4;
            counted[id]     = 0;
            count_cycle[id] = NEVER;
            count_q[2].push_back('{slot: SW'(tag), data: one_row_counts(3), wave: id, with_last: 0});
            wait_counted(id);
            wait_cycles(20);
            axi_read(ADDR_ERR, data);
            if (data[16:0] !== 17'h00404)
                bench_fail($sformatf("ERR read 0x%08h after a write and count word with slot tag %0d in core 2, expected 0x00000404",
                                     data, tag));

            // Use the slot that the tag would reach with its top bit cut
            slot = (tag % 8 < SLOTS) ? tag % 8 : tag - SLOTS;
            axi_write(ADDR_ERR, 32'h1ffff);
            void'(queue_wave(2, slot, lane_rows(3, 1) | lane_rows(30, 2), 1));
            wait_drained(3000);
            axi_read(ADDR_ERR, data);
            if (data[16:0] !== '0)
                bench_fail($sformatf("ERR read 0x%08h after a wave in core 2 slot %0d, behind the dropped tag %0d",
                                     data, slot, tag));
        end
        read_all();
    endtask

    // Write CTRL without byte 0 after an AXI reset alone with DRAIN_EN 0
    task automatic partial_ctrl_after_axi_reset();
        logic [31:0] data;
        string when;
        knobs_plain();
        wait_drained();
        $display("BENCH AXI reset alone with DRAIN_EN 0, then a CTRL write with byte 0 left out");
        axi_write(ADDR_CTRL, 32'h0);
        assert_axi_reset(0.35);
        release_axi_reset(2, 0.4);
        wait_cycles(10);
        axi_read(ADDR_CTRL, data);
        check_ctrl(data, 0, "after the AXI reset alone");
        axi_write(ADDR_CTRL, 32'h0000_0100, 4'b0010);
        wait_cycles(10);
        when = "after a CTRL write with strobes 4'b0010 that followed an AXI reset";
        axi_read(ADDR_CTRL, data);
        check_ctrl(data, 0, when);
        check_drain(0, when);
    endtask

    // Pulse rst_n between two clk edges while a row waits on out_ and a write is offered
    task automatic core_reset_pulse();
        int id;
        int waited;
        knobs_plain();
        wait_drained();
        $display("BENCH rst_n pulse of 0.9 cycles between two edges, a row waiting on out_");

        // Hold a row on out_
        pct_ready = 0;
        wait_cycles(2);
        id = queue_wave(2, 0, lane_rows(9, 2), 1);
        waited = 0;
        while (out_valid !== 1'b1 && waited < 100) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (out_valid !== 1'b1)
            bench_fail("no row waiting on out_ before the rst_n pulse");

        // Offer a write and raise out_ready for the edge after the pulse
        pct_ready = 100;
        write_q[5].push_back('{slot: 1, lane: 3, row: 0, data: random_row(), wave: -1, hold: cycle + 2});
        @(posedge clk);
        #(period_ns * 0.05);
        rst_n = 0;
        $display("BENCH core reset pulse at %0.2f ns", $realtime);
        #(period_ns * 0.9);
        rst_n = 1;
        $display("BENCH core reset pulse released at %0.2f ns", $realtime);

        // Expect nothing from the discarded wave, and out_last low before the next row
        wait_cycles(30);
        if (out_valid !== 1'b0 || out_last !== 1'b0)
            bench_fail($sformatf("out_valid %b out_last %b 30 cycles after the rst_n pulse, with no wave queued",
                                 out_valid, out_last));
        check_drain(1, "after the rst_n pulse");
    endtask

    // Pulse s_axi_aresetn between two s_axi_aclk edges while a write response waits
    task automatic axi_reset_pulse();
        knobs_plain();
        wait_drained();
        $display("BENCH s_axi_aresetn pulse of 0.9 ns between two s_axi_aclk edges, a write response waiting");
        pct_bready = 0;
        wait_cycles(4);
        axi_q.push_back('{write: 1, addr: ADDR_ID, data: 32'h0, strb: 4'hf, w_delay: 0, hold: 0});
        axi_issued = axi_issued + 1;
        for (int waited = 0; waited < 40 && s_axi_bvalid !== 1'b1; waited++)
            @(negedge clk);
        wait_cycles(3);
        if (s_axi_bvalid !== 1'b1)
            bench_fail("no write response waiting before the s_axi_aresetn pulse");

        // Pulse inside one s_axi_aclk cycle, then take responses again
        @(posedge s_axi_aclk);
        #(period_ns * 0.3);
        s_axi_aresetn = 0;
        $display("BENCH AXI reset pulse at %0.2f ns", $realtime);
        #(period_ns * 0.9);
        s_axi_aresetn = 1;
        $display("BENCH AXI reset pulse released at %0.2f ns", $realtime);
        pct_bready = 100;
        axi_wait(axi_issued);
        wait_cycles(12);
        if (s_axi_bvalid !== 1'b0)
            bench_fail("s_axi_bvalid high after the s_axi_aresetn pulse, with no write accepted since");
        read_all();
    endtask

    // Run the selected test
    initial begin
        logic [31:0] data;
        bench_errors  = 0;
        cycle         = 0;
        next_wave     = 0;
        waves_queued  = 0;
        releases_seen = 0;
        axi_state     = 0;
        axi_issued    = 0;
        axi_done      = 0;
        axi_aborted   = 0;
        axi_last_rdata = '0;
        axi_accept_cycle = 0;
        ctrl_writes   = 0;
        other_writes  = 0;
        row_log       = 0;
        axi_w_wait    = 0;
        axi_aw_done   = 0;
        axi_w_done    = 0;
        core_flushed  = 0;
        ready_run     = 0;
        full_start_ns = 0;
        full_end_ns   = 0;
        idle_start_ns = 0;
        idle_end_ns   = 0;
        for (int i = 0; i < WAVE_RING; i++) begin
            writes_left[i] = 0;
            count_hold[i]  = 0;
            counted[i]     = 0;
            count_cycle[i] = NEVER;
        end
        for (int c = 0; c < CORES; c++) begin
            count_pick[c] = 0;
            early_armed[c] = 0;
            early_cycle[c] = NEVER;
            for (int s = 0; s < SLOTS; s++) begin
                slot_busy[c][s] = 0;
                slot_parked[c][s] = 0;
                release_cycle[c][s] = 0;
                token_cycle[c][s] = 0;
                reuse_armed[c][s] = 0;
                reuse_counts[c][s] = '0;
                reuse_cycle[c][s] = NEVER;
            end
        end
        knobs_plain();

        rst_n         = 1;
        s_axi_aresetn = 1;
        wr_valid      = '0;
        wr_slot       = '0;
        wr_lane       = '0;
        wr_row        = '0;
        wr_data       = '0;
        cnt_valid     = '0;
        cnt_slot      = '0;
        cnt_data      = '0;
        ord_valid     = 0;
        ord_slice     = '0;
        ord_slot      = '0;
        out_ready     = 0;
        s_axi_awvalid = 0;
        s_axi_awaddr  = '0;
        s_axi_wvalid  = 0;
        s_axi_wdata   = '0;
        s_axi_wstrb   = '0;
        s_axi_bready  = 0;
        s_axi_arvalid = 0;
        s_axi_araddr  = '0;
        s_axi_rready  = 0;
        scan_en       = 0;
        scan_in       = '0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
        for (int i = 0; i < test_name.len(); i++)
            rng = (rng ^ 32'(test_name[i])) * 32'h0100_0193 + 1;
        if (rng == 0)
            rng = 1;
        $display("BENCH test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        // Hold the design's assertions off until both resets have acted. From a random start
        // the slices' reset registers are set only at the first clk edge, where the slice
        // assertions still sample the start values.
        $assertoff;
        reset_both(12);
        $asserton;
        axi_read(ADDR_ID, data);
        read_all();

        case (test_name)
            "workload":   run_workload();
            "random":     run_random();
            "core_reset": run_core_reset();
            "axi_reset":  run_axi_reset();
            "empty":      run_empty();
            "single":     run_single();
            "errors":     run_errors();
            "directed":   run_directed();
            "full_skips": run_full_skips();
            "slot_tags":   slot_tags();
            "early_token": early_token();
            default:      bench_fail($sformatf("unknown test %s", test_name));
        endcase

        finish_run();
    end

    // Report the slice watches
    // The sign-off builds the bench without the watch file, and a build that flattens the
    // slices has no gsob_slice to watch. Both say so here.
    function automatic void report_slice_watch();
        int slices;
        slices = 0;
        for (int n = 0; n < gsob_watch_pkg::SLICES; n++) begin
            if (!gsob_watch_pkg::watched[n])
                continue;
            slices = slices + 1;
            if (!gsob_watch_pkg::clock_found[n])
                gsob_watch_pkg::fail($sformatf("slice %0d SRAM clock pins not found, so its root clock was not checked", n));
            else
                $display("BENCH slice %0d root clock, read inside the slice at its SRAM clock pins: %0d cycles checked, %0d stops within %0d idle cycles, %0d restarts",
                         n, gsob_watch_pkg::clock_cycles[n], gsob_watch_pkg::clock_stops[n], gsob_watch_pkg::OPEN_CYCLES,
                         gsob_watch_pkg::clock_starts[n]);
            $display("BENCH slice %0d drain port: %0d rows pulled, %0d cycles held between pulls",
                     n, gsob_watch_pkg::drain_pulls[n], gsob_watch_pkg::drain_holds[n]);
        end
        if (slices == 0)
            $display("BENCH slice watch not run: it is not compiled into this build, or the build has no gsob_slice module");
        $display("BENCH %0d slice watch errors", gsob_watch_pkg::errors);
    endfunction

    task automatic finish_run();
        int total;
        wait_cycles(10);
        $display("BENCH %0d waves queued, %0d releases, %0d rows out, %0d register reads checked, %0d error events",
                 waves_queued, releases_seen, model_rows, model_reads, model_error_events);
        $display("BENCH core ready rose %0d cycles after rst_n, AXI ready %0d cycles after s_axi_aresetn, %0d AXI transfers cut by a reset",
                 core_ready_edges, axi_ready_edges, axi_aborted);
        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE stream_idle_cycles %0d", model_idle_cycles);
        $display("FIGURE count_to_row_cycles %0d", model_max_latency);
        $display("FIGURE count_to_row_waves %0d", model_latency_waves);
        if (test_name == "workload") begin
            $display("FIGURE full_start_ns %0d", int'(full_start_ns));
            $display("FIGURE full_end_ns %0d", int'(full_end_ns));
            $display("FIGURE idle_start_ns %0d", int'(idle_start_ns));
            $display("FIGURE idle_end_ns %0d", int'(idle_end_ns));
        end
        report_slice_watch();
        total = model_errors + port_errors + bench_errors + gsob_watch_pkg::errors;
        $display("BENCH %0d model errors, %0d port errors, %0d bench errors", model_errors, port_errors, bench_errors);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Stop a run that hangs
    initial begin
        int limit;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        limit = 400000;
        #(period_ns * limit);
        $display("BENCH watchdog: run not finished after %0d cycles", limit);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
