// Slice-level testbench

`timescale 1ns/1ps

module gsob_slice_tb;

    localparam int SLOTS         = 8;
    localparam int SLOT_BITS     = $clog2(SLOTS);
    localparam int SKIP_BITS     = $clog2(SLOTS + 1);
    localparam int LANES         = 32;
    localparam int RING          = 1024;
    localparam int PLAN_SIZE     = 512;
    localparam int WATCHDOG      = 300000;
    localparam int STALL_LIMIT   = 2000;
    localparam int ERROR_LIMIT   = 8;
    localparam int RELEASE_LIMIT = 16;
    localparam int PULSE_LIMIT   = 4;
    localparam int QUIET_CYCLES  = 40;

    localparam int FREE    = 0;
    localparam int WRITING = 1;
    localparam int COUNTED = 2;
    localparam int RETIRED = 3;

    localparam int LATENCY_CASES = 12;

    // Ports
    logic                 clk;
    logic                 rst;
    logic                 wr_valid;
    wire                  wr_ready;
    logic [SLOT_BITS-1:0] wr_slot;
    logic [4:0]           wr_lane;
    logic [2:0]           wr_row;
    logic [127:0]         wr_data;
    logic                 cnt_valid;
    wire                  cnt_ready;
    logic [SLOT_BITS-1:0] cnt_slot;
    logic [127:0]         cnt_data;
    wire                  rel_valid;
    wire  [SLOT_BITS-1:0] rel_slot;
    logic                 ord_valid;
    logic [SLOT_BITS-1:0] ord_slot;
    wire                  wave_valid;
    wire  [SKIP_BITS-1:0] wave_skips;
    wire  [8:0]           wave_rows;
    logic                 drn_pull;
    logic [SKIP_BITS-1:0] drn_skip;
    wire                  drn_valid;
    wire  [127:0]         drn_data;
    wire  [4:0]           drn_lane;
    wire  [8:0]           drn_index;
    wire                  drn_last;
    wire                  err_write;
    wire                  err_count;
    logic                 scan_en;
    logic [1:0]           scan_in;
    wire  [1:0]           scan_out;

    gsob_slice dut (
        .clk        (clk),
        .rst        (rst),
        .wr_valid   (wr_valid),
        .wr_ready   (wr_ready),
        .wr_slot    (wr_slot),
        .wr_lane    (wr_lane),
        .wr_row     (wr_row),
        .wr_data    (wr_data),
        .cnt_valid  (cnt_valid),
        .cnt_ready  (cnt_ready),
        .cnt_slot   (cnt_slot),
        .cnt_data   (cnt_data),
        .rel_valid  (rel_valid),
        .rel_slot   (rel_slot),
        .ord_valid  (ord_valid),
        .ord_slot   (ord_slot),
        .wave_valid (wave_valid),
        .wave_skips (wave_skips),
        .wave_rows  (wave_rows),
        .drn_pull   (drn_pull),
        .drn_skip   (drn_skip),
        .drn_valid  (drn_valid),
        .drn_data   (drn_data),
        .drn_lane   (drn_lane),
        .drn_index  (drn_index),
        .drn_last   (drn_last),
        .err_write  (err_write),
        .err_count  (err_count),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Run settings
    string test_name;
    int    seed;
    int    column;
    real   period_ns;
    bit    trace;
    int    wave_target;
    int    create_percent;
    int    token_delay_max;
    int    token_after_count_percent;
    int    write_gap_percent;
    int    count_gap_percent;
    int    pull_gap_percent;
    int    pause_percent;
    int    pause_max;
    int    skip_alone_percent;
    int    trail_percent;
    int    empty_percent;
    int    small_percent;
    int    rewrite_percent;
    int    extra_row_percent;
    int    unwritten_percent;
    int    same_cycle_percent;
    int    error_percent;
    int    clamp_percent;
    int    reset_interval;
    bit    stream_mode;
    bit    latency_mode;

    // Waves, indexed by ring position
    int         wave_number     [RING];
    int         wave_slot       [RING];
    int         wave_count      [RING][LANES];
    logic [3:0] wave_raw        [RING][LANES];
    int         wave_total      [RING];
    bit         wave_counted    [RING];
    bit         wave_count_sent [RING];
    int         wave_count_edge [RING];
    int         wave_token_step [RING];
    int         wave_token_edge [RING];
    bit         wave_token_after_count [RING];
    int         wave_report_step[RING];
    int         wave_report_due [RING];
    int         wave_top_pulled [RING];
    int         wave_lane       [RING];
    int         wave_row        [RING];
    int         wave_index      [RING];
    int         wave_profile    [RING];

    // Slot states at the slice, and the core's view of each slot
    int           slot_state        [SLOTS];
    int           slot_owner        [SLOTS];
    int           slot_retire_edge  [SLOTS];
    bit           slot_pending      [SLOTS];
    bit           slot_unpopped     [SLOTS];
    int           slot_token_ok     [SLOTS];
    bit           slot_core_free    [SLOTS];
    int           slot_data_wave    [SLOTS];
    int           slot_waiting_wave [SLOTS];
    logic [127:0] memory_data       [SLOTS][256];
    bit           memory_known      [SLOTS][256];
    int           plan_address      [SLOTS][PLAN_SIZE];
    int           plan_length       [SLOTS];
    int           plan_next         [SLOTS];

    // Order at the slice, the top's list and the dispatcher's queue
    int order_list[$];
    int top_list[$];
    int dispatch_list[$];

    // Top decisions on their way to the slice, by sample edge
    int line_edge [8];
    bit line_pull [8];
    int line_skip [8];
    int line_wave [8];
    int retire_wave[$];
    int retire_edge[$];

    // Expected drain row for the next cycle
    int           expect_step;
    int           expect_lane;
    int           expect_index;
    bit           expect_last;
    logic [127:0] expect_data;
    bit           expect_known;
    int           expect_wave;

    // Drain outputs held since the last pull
    bit           hold_valid;
    logic [127:0] hold_data;
    logic [4:0]   hold_lane;
    logic [8:0]   hold_index;
    logic         hold_last;

    // Error events waiting for their pulses
    int write_error_edge[$];
    int count_error_edge[$];
    int write_error_latency;
    int count_error_latency;

    // Drivers
    int write_wave;
    bit write_from_plan;
    int count_wave;
    int ord_wave;
    logic         next_rst;
    logic         next_wr_valid;
    logic [2:0]   next_wr_slot;
    logic [4:0]   next_wr_lane;
    logic [2:0]   next_wr_row;
    logic [127:0] next_wr_data;
    logic         next_cnt_valid;
    logic [2:0]   next_cnt_slot;
    logic [127:0] next_cnt_data;
    logic         next_ord_valid;
    logic [2:0]   next_ord_slot;
    logic         next_drn_pull;
    logic [3:0]   next_drn_skip;

    // Run state
    int cycle;
    int errors;
    bit finished;
    int next_wave;
    int created_total;
    int live_waves;
    int released_total;
    int rows_pulled;
    int reports_seen;
    int write_errors_seen;
    int count_errors_seen;
    int resets_done;
    int last_progress;
    int quiet_since;
    bit reset_seen;
    bit rst_previous;
    int reset_left;
    int next_reset_cycle;
    int create_hold_until;
    int pause_left;
    bit top_paused;
    bit burst_active;
    int burst_last_wave;
    int burst_created;
    int bursts_done;
    int stream_phase;
    int fill_done_step;
    int latency_case;
    int latency_wave;
    int idle_cycles_in_stream;
    int head_step;
    int rows_owed;
    int drained_step;

    // Cases reached, for the summary
    int runs_alone;
    int runs_with_wave;
    int skips_with_pull;
    int skips_after_pull;
    int skips_alone;
    int tokens_before_retire;
    int tokens_before_release;
    int counts_with_last_row;
    int counts_clamped;

    // Use a generator of the bench's own, so that a seed gives the same run
    // in every simulator
    int unsigned random_state;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1)
            return 0;
        return int'(random_word() % limit);
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    function automatic logic [127:0] random_row();
        return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // Report a failed check and stop after a few
    task automatic fail(string message);
        if (finished)
            return;
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= ERROR_LIMIT)
            finish_run();
    endtask

    task automatic finish_run();
        if (finished)
            return;
        finished = 1;
        $display("bench: %s column %0d ended at cycle %0d: %0d waves, %0d reports, %0d rows, %0d releases, %0d write errors, %0d count errors, %0d resets",
                 test_name, column, cycle, created_total, reports_seen, rows_pulled, released_total,
                 write_errors_seen, count_errors_seen, resets_done);
        $display("bench: runs reported alone %0d, with their wave %0d; skips with a first pull %0d, after a last pull %0d, alone %0d",
                 runs_alone, runs_with_wave, skips_with_pull, skips_after_pull, skips_alone);
        $display("bench: tokens before the old wave retired %0d, before its release %0d; count words with the last row %0d, clamped %0d",
                 tokens_before_retire, tokens_before_release, counts_with_last_row, counts_clamped);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    function automatic int wave_label(int wave);
        return wave_number[wave];
    endfunction

    // Choose the settings of each run
    task automatic choose_settings();
        wave_target               = 1200;
        create_percent            = 60;
        token_delay_max           = 12;
        token_after_count_percent = 15;
        write_gap_percent         = 10;
        count_gap_percent         = 20;
        pull_gap_percent          = 25;
        pause_percent             = 2;
        pause_max                 = 40;
        skip_alone_percent        = 30;
        trail_percent             = 40;
        empty_percent             = 20;
        small_percent             = 50;
        rewrite_percent           = 5;
        extra_row_percent         = 5;
        unwritten_percent         = 2;
        same_cycle_percent        = 30;
        error_percent             = 2;
        clamp_percent             = 3;
        reset_interval            = 0;
        stream_mode               = 0;
        latency_mode              = 0;

        if (test_name == "stream") begin
            stream_mode        = 1;
            wave_target        = 1200;
            token_delay_max    = 0;
            token_after_count_percent = 0;
            write_gap_percent  = 0;
            count_gap_percent  = 0;
            pull_gap_percent   = 0;
            pause_percent      = 0;
            skip_alone_percent = 20;
            empty_percent      = 30;
            small_percent      = 80;
            error_percent      = 0;
            clamp_percent      = 0;
        end else if (test_name == "empty") begin
            wave_target        = 1500;
            create_percent     = 80;
            token_delay_max    = 4;
            pull_gap_percent   = 10;
            skip_alone_percent = 50;
            trail_percent      = 50;
            empty_percent      = 70;
            small_percent      = 90;
            error_percent      = 0;
        end else if (test_name == "errors") begin
            wave_target        = 800;
            error_percent      = 15;
            clamp_percent      = 20;
            rewrite_percent    = 15;
            extra_row_percent  = 10;
            unwritten_percent  = 5;
            small_percent      = 70;
        end else if (test_name == "reset") begin
            wave_target        = 1000;
            reset_interval     = 1500;
            error_percent      = 3;
        end else if (test_name == "latency") begin
            latency_mode       = 1;
            wave_target        = LATENCY_CASES + 400;
            token_delay_max    = 0;
            token_after_count_percent = 0;
            write_gap_percent  = 0;
            count_gap_percent  = 0;
            pull_gap_percent   = 0;
            pause_percent      = 0;
            error_percent      = 0;
            clamp_percent      = 0;
            unwritten_percent  = 0;
        end else if (test_name != "random") begin
            $display("bench: unknown test '%s'", test_name);
            errors++;
            finish_run();
        end
    endtask

    // Choose the row counts of a new wave
    task automatic choose_counts(int wave, int profile);
        int kind;
        int lane;
        int rows;
        int density;
        int first;
        int last;

        for (int l = 0; l < LANES; l++)
            wave_raw[wave][l] = 4'd0;

        kind = profile;
        if (kind < 0) begin
            if (chance(empty_percent))
                kind = 100;
            else if (chance(small_percent))
                kind = 101;
            else
                kind = 102 + random_below(6);
        end

        case (kind)
            // Directed cases of the latency run
            0: wave_raw[wave][0] = 4'd1;
            1: wave_raw[wave][31] = 4'd1;
            2: begin
                wave_raw[wave][0] = 4'd1;
                wave_raw[wave][31] = 4'd1;
            end
            3: begin
                wave_raw[wave][1] = 4'd1;
                wave_raw[wave][2] = 4'd1;
            end
            4: for (int l = 0; l < LANES; l++)
                   wave_raw[wave][l] = 4'd8;
            5: ;
            6: wave_raw[wave][5] = 4'd8;
            7: for (int l = 1; l < LANES; l += 2)
                   wave_raw[wave][l] = 4'd3;
            8: begin
                wave_raw[wave][0] = 4'd8;
                wave_raw[wave][31] = 4'd8;
            end
            9: for (int l = 0; l < LANES; l++)
                   wave_raw[wave][l] = 4'(random_below(9));
            10: for (int l = 0; l < LANES; l += 2)
                    wave_raw[wave][l] = 4'(1 + (l % 8));
            11: wave_raw[wave][16] = 4'd2;

            // Empty wave
            100: ;

            // Small waves
            101: begin
                rows = 1 + random_below(6);
                for (int r = 0; r < rows; r++) begin
                    lane = random_below(LANES);
                    if (wave_raw[wave][lane] < 8)
                        wave_raw[wave][lane] = wave_raw[wave][lane] + 4'd1;
                end
            end

            // Sparse lanes
            102: for (int l = 0; l < LANES; l++)
                     if (chance(15))
                         wave_raw[wave][l] = 4'(1 + random_below(8));

            // Dense lanes
            103: for (int l = 0; l < LANES; l++)
                     wave_raw[wave][l] = 4'(random_below(9));

            // Edge lanes
            104: begin
                wave_raw[wave][0] = 4'(random_below(9));
                wave_raw[wave][31] = 4'(1 + random_below(8));
                if (chance(50))
                    wave_raw[wave][random_below(LANES)] = 4'(random_below(9));
            end

            // Any density, so that long moves reach every position
            105: begin
                density = random_below(101);
                for (int l = 0; l < LANES; l++)
                    if (chance(density))
                        wave_raw[wave][l] = 4'(1 + random_below(8));
            end

            // A block of empty lanes among full ones
            106: begin
                first = random_below(LANES);
                last = first + random_below(LANES - first + 1);
                for (int l = 0; l < LANES; l++)
                    if (l < first || l >= last)
                        wave_raw[wave][l] = 4'(1 + random_below(8));
            end

            // One long lane, or a full wave now and then
            default: begin
                if (chance(10)) begin
                    for (int l = 0; l < LANES; l++)
                        wave_raw[wave][l] = 4'd8;
                end else begin
                    wave_raw[wave][random_below(LANES)] = 4'(1 + random_below(8));
                end
            end
        endcase

        // Raise a lane count above 8 now and then
        if (profile < 0 && chance(clamp_percent))
            wave_raw[wave][random_below(LANES)] = 4'(9 + random_below(7));

        for (int l = 0; l < LANES; l++)
            wave_count[wave][l] = (wave_raw[wave][l] > 4'd8) ? 8 : int'(wave_raw[wave][l]);
    endtask

    // Create a wave in a slot whose last token the top has dropped
    task automatic create_wave(int slot, int profile);
        int wave;

        wave = next_wave;
        next_wave = (next_wave + 1) % RING;
        wave_number[wave]     = created_total;
        created_total++;
        live_waves++;
        wave_slot[wave]       = slot;
        wave_profile[wave]    = profile;
        choose_counts(wave, profile);
        wave_total[wave]      = 0;
        wave_counted[wave]    = 0;
        wave_count_sent[wave] = 0;
        wave_count_edge[wave] = -1;
        wave_token_edge[wave] = -1;
        wave_report_step[wave] = -1;
        wave_report_due[wave] = -1;
        wave_top_pulled[wave] = 0;
        wave_index[wave]      = 0;
        wave_token_step[wave] = cycle + random_below(token_delay_max + 1);
        if (wave_token_step[wave] < slot_token_ok[slot])
            wave_token_step[wave] = slot_token_ok[slot];
        wave_token_after_count[wave] = chance(token_after_count_percent);
        slot_unpopped[slot] = 1;
        dispatch_list.push_back(wave);

        if (slot_core_free[slot])
            start_data(wave);
        else
            slot_waiting_wave[slot] = wave;

        if (trace)
            $display("trace %0d: wave %0d created in slot %0d", cycle, wave_label(wave), slot);
    endtask

    // Plan the writes of a wave once its slot is free
    task automatic start_data(int wave);
        int slot;
        int length;
        int pick;
        int swap;

        slot = wave_slot[wave];
        slot_core_free[slot] = 0;
        slot_data_wave[slot] = wave;
        length = 0;

        // List the counted rows and a few that are not counted
        for (int l = 0; l < LANES; l++) begin
            for (int r = 0; r < 8; r++) begin
                if (r < wave_count[wave][l]) begin
                    if (!chance(unwritten_percent)) begin
                        plan_address[slot][length] = l * 8 + r;
                        length++;
                    end
                end else if (chance(extra_row_percent)) begin
                    plan_address[slot][length] = l * 8 + r;
                    length++;
                end
            end
        end

        // Add rewrites
        pick = length;
        for (int i = 0; i < pick; i++) begin
            if (length < PLAN_SIZE && chance(rewrite_percent)) begin
                plan_address[slot][length] = plan_address[slot][random_below(pick)];
                length++;
            end
        end

        // Shuffle into any order
        for (int i = length - 1; i > 0; i--) begin
            pick = random_below(i + 1);
            swap = plan_address[slot][i];
            plan_address[slot][i] = plan_address[slot][pick];
            plan_address[slot][pick] = swap;
        end

        plan_length[slot] = length;
        plan_next[slot] = 0;
    endtask

    // Clear the model at a reset of the slice
    task automatic reset_model();
        order_list.delete();
        top_list.delete();
        dispatch_list.delete();
        retire_wave.delete();
        retire_edge.delete();
        write_error_edge.delete();
        count_error_edge.delete();
        for (int i = 0; i < 8; i++)
            line_edge[i] = -1;
        for (int s = 0; s < SLOTS; s++) begin
            slot_state[s]        = FREE;
            slot_owner[s]        = -1;
            slot_retire_edge[s]  = -1;
            slot_pending[s]      = 0;
            slot_unpopped[s]     = 0;
            slot_token_ok[s]     = 0;
            slot_core_free[s]    = 1;
            slot_data_wave[s]    = -1;
            slot_waiting_wave[s] = -1;
            plan_length[s]       = 0;
            plan_next[s]         = 0;
            for (int a = 0; a < 256; a++)
                memory_known[s][a] = 0;
        end
        expect_step   = -1;
        write_wave    = -1;
        count_wave    = -1;
        ord_wave      = -1;
        live_waves    = 0;
        burst_active  = 0;
        top_paused    = 0;
        stream_phase  = 0;
        latency_wave  = -1;
        pause_left    = 0;
        head_step     = cycle;
        rows_owed     = 0;
        drained_step  = cycle;
    endtask

    // Check ready and the output pulses around rst
    task automatic check_reset_outputs();
        if (rst_previous && rst) begin
            if (wr_ready !== 1'b0 || cnt_ready !== 1'b0)
                fail($sformatf("ready during rst: expected wr_ready 0 cnt_ready 0, seen %b %b", wr_ready, cnt_ready));
        end
        if (!rst_previous && !rst) begin
            if (wr_ready !== 1'b1 || cnt_ready !== 1'b1)
                fail($sformatf("ready out of reset: expected wr_ready 1 cnt_ready 1, seen %b %b", wr_ready, cnt_ready));
        end
        if (rst_previous) begin
            if (wave_valid !== 1'b0 || drn_valid !== 1'b0 || rel_valid !== 1'b0 ||
                err_write !== 1'b0 || err_count !== 1'b0)
                fail($sformatf("pulse after rst: expected none, seen wave_valid %b drn_valid %b rel_valid %b err_write %b err_count %b",
                               wave_valid, drn_valid, rel_valid, err_write, err_count));
        end
    endtask

    // Check the drain outputs against the pulled row or the held one
    task automatic check_drain();
        if (expect_step == cycle) begin
            if (drn_valid !== 1'b1) begin
                fail($sformatf("pull of wave %0d row %0d met an empty FIFO: expected drn_valid 1, seen %b",
                               wave_label(expect_wave), expect_index, drn_valid));
            end else begin
                if (drn_lane !== 5'(expect_lane) || drn_index !== 9'(expect_index) || drn_last !== expect_last)
                    fail($sformatf("row of wave %0d: expected lane %0d index %0d last %0d, seen lane %0d index %0d last %0d",
                                   wave_label(expect_wave), expect_lane, expect_index, expect_last,
                                   drn_lane, drn_index, drn_last));
                if (expect_known && drn_data !== expect_data)
                    fail($sformatf("data of wave %0d index %0d lane %0d: expected %h, seen %h",
                                   wave_label(expect_wave), expect_index, expect_lane, expect_data, drn_data));
            end
            rows_pulled++;
        end else if (drn_valid !== 1'b0 && !rst_previous) begin
            fail($sformatf("drn_valid with no pull: expected 0, seen %b (lane %0d index %0d)", drn_valid, drn_lane, drn_index));
        end

        if (rst_previous) begin
            if (drn_lane !== 5'd0 || drn_index !== 9'd0 || drn_last !== 1'b0)
                fail($sformatf("drain after rst: expected lane 0 index 0 last 0, seen lane %0d index %0d last %b",
                               drn_lane, drn_index, drn_last));
        end else if (expect_step != cycle && hold_valid) begin
            if (drn_data !== hold_data || drn_lane !== hold_lane || drn_index !== hold_index || drn_last !== hold_last)
                fail($sformatf("drain changed between pulls: expected lane %0d index %0d last %b data %h, seen lane %0d index %0d last %b data %h",
                               hold_lane, hold_index, hold_last, hold_data, drn_lane, drn_index, drn_last, drn_data));
        end

        hold_valid = reset_seen;
        hold_data  = drn_data;
        hold_lane  = drn_lane;
        hold_index = drn_index;
        hold_last  = drn_last;
    endtask

    // Check a report against the order list
    task automatic check_report();
        int skips;
        int rows;
        int wave;

        skips = int'(wave_skips);
        rows  = int'(wave_rows);
        reports_seen++;
        last_progress = cycle;
        if (trace)
            $display("trace %0d: report skips %0d rows %0d", cycle, skips, rows);

        if (skips == 0 && rows == 0)
            fail("report with wave_skips 0 and wave_rows 0");
        if (skips > 0 && rows == 0)
            runs_alone++;
        if (skips > 0 && rows > 0)
            runs_with_wave++;
        head_step = cycle;
        rows_owed += rows;

        for (int i = 0; i < skips; i++) begin
            if (order_list.size() == 0) begin
                fail($sformatf("report skips %0d beyond the order list", skips));
                return;
            end
            wave = order_list.pop_front();
            if (!wave_counted[wave] || wave_count_edge[wave] > cycle - 3 || wave_total[wave] != 0)
                fail($sformatf("report skips %0d: wave %0d in slot %0d expected counted empty 3 edges before, seen counted %0d at edge %0d with %0d rows",
                               skips, wave_label(wave), wave_slot[wave], wave_counted[wave], wave_count_edge[wave], wave_total[wave]));
            check_report_due(wave);
            wave_report_step[wave] = cycle;
            top_list.push_back(wave);
        end

        if (rows != 0) begin
            if (order_list.size() == 0) begin
                fail($sformatf("report rows %0d beyond the order list", rows));
                return;
            end
            wave = order_list.pop_front();
            if (!wave_counted[wave] || wave_count_edge[wave] > cycle - 3 || wave_total[wave] != rows)
                fail($sformatf("report rows: wave %0d in slot %0d expected %0d rows counted 3 edges before, seen wave_rows %0d (counted %0d at edge %0d)",
                               wave_label(wave), wave_slot[wave], wave_total[wave], rows, wave_counted[wave], wave_count_edge[wave]));
            check_report_due(wave);
            wave_report_step[wave] = cycle;
            top_list.push_back(wave);
        end else if (order_list.size() > 0) begin
            wave = order_list[0];
            if (wave_counted[wave] && wave_total[wave] == 0 &&
                wave_count_edge[wave] <= cycle - 5 && wave_token_edge[wave] <= cycle - 4)
                fail($sformatf("report skips %0d left out wave %0d in slot %0d, empty and counted at edge %0d",
                               skips, wave_label(wave), wave_slot[wave], wave_count_edge[wave]));
        end
    endtask

    task automatic check_report_due(int wave);
        if (wave_report_due[wave] >= 0 && wave_report_due[wave] != cycle)
            fail($sformatf("report of wave %0d with the pipeline free: expected at cycle %0d, seen at %0d",
                           wave_label(wave), wave_report_due[wave], cycle));
        if (wave == latency_wave)
            latency_wave = -1;
    endtask

    // Check that the head of the order does not wait without cause
    task automatic check_order_head();
        int wave;
        int ready_step;

        if (order_list.size() == 0)
            return;
        wave = order_list[0];
        if (!wave_counted[wave])
            return;
        ready_step = head_step;
        if (wave_count_edge[wave] > ready_step)
            ready_step = wave_count_edge[wave];
        if (wave_token_edge[wave] > ready_step)
            ready_step = wave_token_edge[wave];

        // A run of empty waves never waits for room in the schedule
        if (wave_total[wave] == 0 && cycle > ready_step + 4) begin
            fail($sformatf("empty wave %0d at the head of the order since cycle %0d (counted at edge %0d, token at edge %0d) not reported",
                           wave_label(wave), head_step, wave_count_edge[wave], wave_token_edge[wave]));
            head_step = cycle;
        end

        // With every reported row pulled, the schedule has room
        if (wave_total[wave] > 0 && rows_owed == 0 && cycle > ((drained_step > ready_step) ? drained_step : ready_step) + 4) begin
            fail($sformatf("wave %0d at the head of the order since cycle %0d (counted at edge %0d, token at edge %0d) not reported, with every reported row pulled at edge %0d",
                           wave_label(wave), head_step, wave_count_edge[wave], wave_token_edge[wave], drained_step));
            head_step = cycle;
        end
    endtask

    // Check each release against the retired slots
    task automatic check_release();
        int slot;

        if (rel_valid === 1'b1) begin
            slot = int'(rel_slot);
            last_progress = cycle;
            if (trace)
                $display("trace %0d: release of slot %0d", cycle, slot);
            if (!slot_pending[slot]) begin
                fail($sformatf("release of slot %0d, which is not retired or already released", slot));
            end else begin
                for (int lower = 0; lower < slot; lower++)
                    if (slot_pending[lower] && slot_retire_edge[lower] <= slot_retire_edge[slot])
                        fail($sformatf("release order: slot %0d (retired at edge %0d) released before slot %0d (retired at edge %0d)",
                                       slot, slot_retire_edge[slot], lower, slot_retire_edge[lower]));
                slot_pending[slot] = 0;
                slot_state[slot]   = FREE;
                slot_owner[slot]   = -1;
                slot_core_free[slot] = 1;
                for (int a = 0; a < 256; a++)
                    memory_known[slot][a] = 0;
                released_total++;
                live_waves--;
                if (released_total % 200 == 0)
                    $display("bench: %0d waves released by cycle %0d", released_total, cycle);
                if (slot_waiting_wave[slot] >= 0) begin
                    start_data(slot_waiting_wave[slot]);
                    slot_waiting_wave[slot] = -1;
                end
            end
        end

        for (int s = 0; s < SLOTS; s++)
            if (slot_pending[s] && cycle - slot_retire_edge[s] > RELEASE_LIMIT) begin
                fail($sformatf("release of slot %0d missing: retired at edge %0d", s, slot_retire_edge[s]));
                slot_pending[s] = 0;
            end
    endtask

    // Match the error pulses to the dropped requests
    task automatic check_error_pulse(string name, logic pulse, ref int events[$], ref int latency, ref int seen);
        int delay;

        if (pulse === 1'b1) begin
            seen++;
            if (events.size() == 0) begin
                fail($sformatf("%s pulse with nothing dropped", name));
            end else begin
                delay = cycle - events[0];
                if (latency < 0 && (delay < 1 || delay > PULSE_LIMIT))
                    fail($sformatf("%s pulse %0d cycles after the request at edge %0d, expected 1 to %0d",
                                   name, delay, events[0], PULSE_LIMIT));
                else if (latency >= 0 && delay != latency)
                    fail($sformatf("%s pulse for the request at edge %0d: expected at cycle %0d, seen at %0d",
                                   name, events[0], events[0] + latency, cycle));
                if (latency < 0)
                    latency = delay;
                void'(events.pop_front());
            end
        end

        while (events.size() > 0 && cycle - events[0] >= ((latency < 0) ? PULSE_LIMIT : latency)) begin
            fail($sformatf("%s pulse missing for the request at edge %0d", name, events[0]));
            void'(events.pop_front());
        end
    endtask

    // Take the writes, count words and tokens of this edge
    task automatic take_requests();
        int slot;
        int address;
        int wave;
        bit clamped;

        // Take a write
        if (wr_valid && wr_ready) begin
            slot = int'(wr_slot);
            address = int'({wr_lane, wr_row});
            last_progress = cycle;
            if (slot_state[slot] == FREE || slot_state[slot] == WRITING) begin
                memory_data[slot][address]  = wr_data;
                memory_known[slot][address] = 1;
                slot_state[slot] = WRITING;
            end else begin
                write_error_edge.push_back(cycle);
            end
            if (write_from_plan)
                plan_next[slot]++;
        end

        // Take a count word
        if (cnt_valid && cnt_ready) begin
            slot = int'(cnt_slot);
            last_progress = cycle;
            if (slot_state[slot] == FREE || slot_state[slot] == WRITING) begin
                wave = count_wave;
                if (wave < 0 || wave_slot[wave] != slot) begin
                    fail($sformatf("bench: count word for slot %0d taken with no wave of its own", slot));
                end else begin
                    clamped = 0;
                    wave_total[wave] = 0;
                    for (int l = 0; l < LANES; l++) begin
                        wave_count[wave][l] = (cnt_data[l*4 +: 4] > 4'd8) ? 8 : int'(cnt_data[l*4 +: 4]);
                        if (cnt_data[l*4 +: 4] > 4'd8)
                            clamped = 1;
                        wave_total[wave] += wave_count[wave][l];
                    end
                    wave_counted[wave]    = 1;
                    wave_count_edge[wave] = cycle;
                    if (latency_mode && wave == latency_wave)
                        wave_report_due[wave] = cycle + 4;
                    slot_state[slot] = COUNTED;
                    slot_owner[slot] = wave;
                    slot_data_wave[slot] = -1;
                    if (clamped) begin
                        count_error_edge.push_back(cycle);
                        counts_clamped++;
                    end
                    if (wr_valid && wr_ready && int'(wr_slot) == slot)
                        counts_with_last_row++;
                    if (trace)
                        $display("trace %0d: wave %0d counted in slot %0d with %0d rows",
                                 cycle, wave_label(wave), slot, wave_total[wave]);
                end
            end else begin
                count_error_edge.push_back(cycle);
            end
            count_wave = -1;
        end

        // Take a token
        if (ord_valid) begin
            wave = ord_wave;
            last_progress = cycle;
            if (wave < 0 || int'(ord_slot) != wave_slot[wave]) begin
                fail("bench: token with no wave of its own");
            end else begin
                wave_token_edge[wave] = cycle;
                if (order_list.size() == 0)
                    head_step = cycle;
                order_list.push_back(wave);
                if (slot_state[wave_slot[wave]] == COUNTED && slot_owner[wave_slot[wave]] != wave)
                    tokens_before_retire++;
                else if (slot_state[wave_slot[wave]] == RETIRED)
                    tokens_before_release++;
                if (trace)
                    $display("trace %0d: token of wave %0d for slot %0d", cycle, wave_label(wave), wave_slot[wave]);
            end
        end
    endtask

    // Take the pulls and skips that reach the slice at this edge
    task automatic take_drain_inputs();
        int index;
        int wave;
        int slot;
        bit expected_pull;
        int expected_skip;

        index = cycle % 8;
        expected_pull = (line_edge[index] == cycle) ? line_pull[index] : 1'b0;
        expected_skip = (line_edge[index] == cycle) ? line_skip[index] : 0;
        if (drn_pull !== expected_pull || int'(drn_skip) != expected_skip)
            fail($sformatf("bench: drain inputs pull %b skip %0d, expected %b %0d", drn_pull, drn_skip, expected_pull, expected_skip));

        // Predict the pulled row
        if (expected_pull) begin
            wave = line_wave[index];
            slot = wave_slot[wave];
            if (wave_index[wave] == 0) begin
                wave_lane[wave] = 0;
                while (wave_lane[wave] < LANES && wave_count[wave][wave_lane[wave]] == 0)
                    wave_lane[wave]++;
                wave_row[wave] = 0;
            end
            expect_step  = cycle + 1;
            expect_wave  = wave;
            expect_lane  = wave_lane[wave];
            expect_index = wave_index[wave];
            expect_last  = (wave_index[wave] == wave_total[wave] - 1);
            expect_data  = memory_data[slot][wave_lane[wave] * 8 + wave_row[wave]];
            expect_known = memory_known[slot][wave_lane[wave] * 8 + wave_row[wave]];
            wave_index[wave]++;
            rows_owed--;
            if (rows_owed == 0)
                drained_step = cycle;
            wave_row[wave]++;
            if (wave_row[wave] == wave_count[wave][wave_lane[wave]]) begin
                wave_row[wave] = 0;
                wave_lane[wave]++;
                while (wave_lane[wave] < LANES && wave_count[wave][wave_lane[wave]] == 0)
                    wave_lane[wave]++;
            end
            last_progress = cycle;
        end

        // Retire the pulled and skipped waves
        while (retire_edge.size() > 0 && retire_edge[0] == cycle) begin
            wave = retire_wave.pop_front();
            void'(retire_edge.pop_front());
            slot = wave_slot[wave];
            if (slot_state[slot] != COUNTED || slot_owner[slot] != wave)
                fail($sformatf("bench: wave %0d retired in slot %0d, which is not counted for it", wave_label(wave), slot));
            slot_state[slot]       = RETIRED;
            slot_retire_edge[slot] = cycle;
            slot_pending[slot]     = 1;
            if (trace)
                $display("trace %0d: wave %0d retired in slot %0d", cycle, wave_label(wave), slot);
        end
    endtask

    // Drop a wave from the top's list, with its retirement at the slice
    task automatic pop_wave(int position, int slice_edge);
        int wave;

        wave = top_list[position];
        top_list.delete(position);
        retire_wave.push_back(wave);
        retire_edge.push_back(slice_edge);
        slot_unpopped[wave_slot[wave]] = 0;
        slot_token_ok[wave_slot[wave]] = cycle + 1;
        if (stream_mode && burst_active && wave == burst_last_wave)
            burst_active = 0;
    endtask

    // Decide the top's pull and skip for this cycle
    task automatic decide_top();
        int lead;
        int wave;
        int index;
        int skip;
        int trail;
        int slice_edge;
        int count;
        bit pull;

        pull = 0;
        skip = 0;
        wave = -1;
        slice_edge = cycle + column + 1;

        if (top_paused)
            return;
        if (!burst_active && pause_left > 0) begin
            pause_left--;
            return;
        end
        if (!burst_active && chance(pause_percent)) begin
            pause_left = random_below(pause_max);
            return;
        end

        lead = 0;
        while (lead < top_list.size() && wave_total[top_list[lead]] == 0)
            lead++;

        // Pull the next row, with the empty waves before it
        if (lead < top_list.size()) begin
            wave  = top_list[lead];
            index = wave_top_pulled[wave];
            if (wave_report_step[wave] + 2 + index <= cycle && (burst_active || !chance(pull_gap_percent))) begin
                pull = 1;
                if (index > 0 && lead > 0)
                    fail("bench: empty waves ahead of a wave in mid-pull");
                for (int i = 0; i < lead; i++)
                    pop_wave(0, slice_edge);
                skip = lead;
                if (lead > 0)
                    skips_with_pull++;
                wave_top_pulled[wave]++;
                if (index + 1 == wave_total[wave]) begin
                    pop_wave(0, slice_edge);
                    if (chance(trail_percent)) begin
                        trail = 0;
                        while (trail < top_list.size() && wave_total[top_list[trail]] == 0 &&
                               wave_report_step[top_list[trail]] + 2 <= cycle)
                            trail++;
                        for (int i = 0; i < trail; i++)
                            pop_wave(0, slice_edge);
                        skip += trail;
                        if (trail > 0)
                            skips_after_pull++;
                    end
                end
            end
        end

        // Skip empty waves alone
        if (!pull && lead > 0 && chance(skip_alone_percent)) begin
            count = 0;
            while (count < lead && wave_report_step[top_list[count]] + 2 <= cycle)
                count++;
            if (count > 0) begin
                count = 1 + random_below(count);
                for (int i = 0; i < count; i++)
                    pop_wave(0, slice_edge);
                skip = count;
                skips_alone++;
            end
        end

        if (burst_active && !pull) begin
            idle_cycles_in_stream++;
            fail($sformatf("idle cycle in the stream: next wave %0d reported at cycle %0d, row %0d not yet allowed",
                           (lead < top_list.size()) ? wave_label(top_list[lead]) : -1,
                           (lead < top_list.size()) ? wave_report_step[top_list[lead]] : -1,
                           (lead < top_list.size()) ? wave_top_pulled[top_list[lead]] : -1));
        end

        if (pull || skip > 0) begin
            line_edge[slice_edge % 8] = slice_edge;
            line_pull[slice_edge % 8] = pull;
            line_skip[slice_edge % 8] = skip;
            line_wave[slice_edge % 8] = wave;
        end
    endtask

    // Find a slot that must refuse a request at the next edge
    function automatic int refusing_slot();
        int candidates[$];
        bit blocked;

        for (int s = 0; s < SLOTS; s++) begin
            if (slot_state[s] == COUNTED) begin
                candidates.push_back(s);
            end else if (slot_state[s] == RETIRED && slot_pending[s]) begin
                // Count on a lower slot that retired no later to be released
                // first, because releases go lowest slot first
                blocked = 0;
                for (int lower = 0; lower < s; lower++)
                    if (slot_pending[lower] && slot_retire_edge[lower] <= slot_retire_edge[s])
                        blocked = 1;
                if (blocked)
                    candidates.push_back(s);
            end
        end
        if (candidates.size() == 0)
            return -1;
        return candidates[random_below(candidates.size())];
    endfunction

    // Drive the write port
    task automatic drive_write();
        int slot;
        int address;
        int candidates[$];
        int wave;

        if (wr_valid && !wr_ready && !rst)
            return;
        next_wr_valid   = 0;
        write_from_plan = 0;
        write_wave      = -1;
        if (chance(write_gap_percent))
            return;

        // Send a write that must be dropped, to a row that will be read
        if (error_percent > 0 && chance(error_percent)) begin
            slot = refusing_slot();
            if (slot >= 0) begin
                address = random_below(256);
                wave = slot_owner[slot];
                if (wave >= 0 && wave_total[wave] > 0 && slot_state[slot] == COUNTED) begin
                    for (int l = 0; l < LANES; l++)
                        if (wave_count[wave][l] > 0 && chance(50))
                            address = l * 8 + random_below(wave_count[wave][l]);
                end
                next_wr_valid = 1;
                next_wr_slot  = 3'(slot);
                next_wr_lane  = 5'(address / 8);
                next_wr_row   = 3'(address % 8);
                next_wr_data  = random_row();
                return;
            end
        end

        for (int s = 0; s < SLOTS; s++)
            if (slot_data_wave[s] >= 0 && plan_next[s] < plan_length[s] && !wave_count_sent[slot_data_wave[s]])
                candidates.push_back(s);
        if (candidates.size() == 0)
            return;
        slot = candidates[random_below(candidates.size())];
        address = plan_address[slot][plan_next[slot]];
        next_wr_valid   = 1;
        next_wr_slot    = 3'(slot);
        next_wr_lane    = 5'(address / 8);
        next_wr_row     = 3'(address % 8);
        next_wr_data    = random_row();
        write_from_plan = 1;
        write_wave      = slot_data_wave[slot];
    endtask

    // Drive the count port
    task automatic drive_count();
        int slot;
        int wave;
        int candidates[$];
        bit last_beat_now;

        if (cnt_valid && !cnt_ready && !rst)
            return;
        next_cnt_valid = 0;
        if (chance(count_gap_percent))
            return;

        // Send a count word that must be dropped
        if (error_percent > 0 && chance(error_percent)) begin
            slot = refusing_slot();
            if (slot >= 0) begin
                next_cnt_valid = 1;
                next_cnt_slot  = 3'(slot);
                for (int l = 0; l < LANES; l++)
                    next_cnt_data[l*4 +: 4] = chance(30) ? 4'(random_below(16)) : 4'd0;
                count_wave = -1;
                return;
            end
        end

        for (int s = 0; s < SLOTS; s++) begin
            wave = slot_data_wave[s];
            if (wave < 0 || wave_count_sent[wave])
                continue;
            if (latency_mode && (wave_token_edge[wave] < 0 || wave_token_edge[wave] > cycle - 2))
                continue;
            last_beat_now = write_from_plan && next_wr_valid && int'(next_wr_slot) == s &&
                            plan_next[s] == plan_length[s] - 1;
            if ((plan_next[s] == plan_length[s] && !(write_from_plan && next_wr_valid && int'(next_wr_slot) == s)) ||
                (last_beat_now && chance(same_cycle_percent)))
                candidates.push_back(s);
        end
        if (candidates.size() == 0)
            return;
        slot = candidates[random_below(candidates.size())];
        wave = slot_data_wave[slot];
        next_cnt_valid = 1;
        next_cnt_slot  = 3'(slot);
        for (int l = 0; l < LANES; l++)
            next_cnt_data[l*4 +: 4] = wave_raw[wave][l];
        wave_count_sent[wave] = 1;
        count_wave = wave;
    endtask

    // Drive the order port
    task automatic drive_token();
        int wave;

        next_ord_valid = 0;
        ord_wave = -1;
        if (dispatch_list.size() == 0)
            return;
        wave = dispatch_list[0];
        if (cycle < wave_token_step[wave] || cycle < slot_token_ok[wave_slot[wave]])
            return;
        if (wave_token_after_count[wave] && !wave_counted[wave])
            return;
        next_ord_valid = 1;
        next_ord_slot  = 3'(wave_slot[wave]);
        ord_wave = wave;
        void'(dispatch_list.pop_front());
    endtask

    // Create new waves as the run asks
    task automatic create_waves();
        int candidates[$];
        int nonempty;

        for (int s = 0; s < SLOTS; s++)
            if (!slot_unpopped[s])
                candidates.push_back(s);

        if (latency_mode) begin
            // Send one wave at a time with the pipeline free
            if (latency_case < LATENCY_CASES) begin
                if (live_waves == 0 && cycle - last_progress >= 8 && candidates.size() > 0) begin
                    create_wave(latency_case % SLOTS, latency_case);
                    latency_wave = (next_wave + RING - 1) % RING;
                    latency_case++;
                end
                return;
            end
            latency_mode = 0;
            $display("bench: latency cases done at cycle %0d, random waves follow", cycle);
        end

        if (stream_mode) begin
            case (stream_phase)
                // Fill every slot while the top holds its pulls
                0: begin
                    if (burst_created == 0 && created_total >= wave_target)
                        return;
                    top_paused = 1;
                    if (burst_created < SLOTS && candidates.size() > 0) begin
                        create_wave(candidates[random_below(candidates.size())], -1);
                        burst_created++;
                        fill_done_step = -1;
                    end else if (burst_created == SLOTS) begin
                        nonempty = 0;
                        for (int s = 0; s < SLOTS; s++)
                            if (slot_data_wave[s] >= 0 || slot_waiting_wave[s] >= 0)
                                nonempty = -1;
                        if (nonempty == 0 && dispatch_list.size() == 0) begin
                            if (fill_done_step < 0)
                                fill_done_step = cycle;
                            if (cycle - fill_done_step >= 12)
                                start_burst();
                        end
                    end
                end
                // Pull with no gap until the last wave of the burst
                1: begin
                    if (!burst_active && live_waves == 0) begin
                        bursts_done++;
                        burst_created = 0;
                        stream_phase = 0;
                    end
                end
                default: ;
            endcase
            return;
        end

        if (cycle < create_hold_until || created_total >= wave_target || candidates.size() == 0)
            return;
        if (chance(create_percent))
            create_wave(candidates[random_below(candidates.size())], -1);
    endtask

    // Release the top on a full schedule and FIFO
    task automatic start_burst();
        int wave;

        burst_last_wave = -1;
        for (int i = 0; i < top_list.size(); i++)
            if (wave_total[top_list[i]] > 0)
                burst_last_wave = top_list[i];
        for (int i = 0; i < order_list.size(); i++)
            if (wave_total[order_list[i]] > 0)
                burst_last_wave = order_list[i];
        wave = burst_last_wave;
        top_paused = 0;
        burst_active = (wave >= 0);
        stream_phase = 1;
        if (trace)
            $display("trace %0d: burst starts, last wave %0d", cycle, (wave >= 0) ? wave_label(wave) : -1);
    endtask

    // Schedule the resets of the reset run
    task automatic schedule_reset();
        if (reset_left > 0)
            return;
        if (reset_interval > 0 && cycle >= next_reset_cycle) begin
            reset_left = 2 + random_below(11);
            next_reset_cycle = cycle + reset_left + reset_interval / 2 + random_below(reset_interval);
            resets_done++;
            $display("bench: reset %0d for %0d cycles at cycle %0d", resets_done, reset_left, cycle);
            if (chance(50))
                create_hold_until = cycle + reset_left + QUIET_CYCLES;
        end
    endtask

    // Run one clock edge
    task automatic step();
        bit in_reset;

        if (finished)
            return;

        // Check the outputs of the last cycle
        if (reset_seen) begin
            check_reset_outputs();
            if (!rst_previous) begin
                check_drain();
                if (wave_valid === 1'b1)
                    check_report();
                check_order_head();
                check_release();
                check_error_pulse("err_write", err_write, write_error_edge, write_error_latency, write_errors_seen);
                check_error_pulse("err_count", err_count, count_error_edge, count_error_latency, count_errors_seen);
                if (latency_wave >= 0 && wave_report_due[latency_wave] >= 0 && cycle > wave_report_due[latency_wave]) begin
                    fail($sformatf("report of wave %0d with the pipeline free: expected at cycle %0d, none yet",
                                   wave_label(latency_wave), wave_report_due[latency_wave]));
                    latency_wave = -1;
                end
            end else begin
                check_drain();
            end
        end

        // Take this edge's requests
        if (rst === 1'b1) begin
            reset_model();
            reset_seen = 1;
            last_progress = cycle;
        end else if (reset_seen) begin
            take_requests();
            take_drain_inputs();
        end
        rst_previous = (rst === 1'b1);

        // End the run when it is done or stuck
        if (cycle > WATCHDOG) begin
            fail($sformatf("watchdog: %0d cycles", WATCHDOG));
            finish_run();
        end
        if (reset_seen && live_waves > 0 && cycle - last_progress > STALL_LIMIT) begin
            fail($sformatf("no progress for %0d cycles: %0d waves open, %0d tokens unreported, %0d reported waves held",
                           STALL_LIMIT, live_waves, order_list.size(), top_list.size()));
            finish_run();
        end
        if (reset_seen && !rst && reset_left == 0 && created_total >= wave_target && live_waves == 0 &&
            (!stream_mode || stream_phase == 0)) begin
            if (quiet_since < 0)
                quiet_since = cycle;
            if (cycle - quiet_since >= QUIET_CYCLES) begin
                if (write_error_edge.size() > 0 || count_error_edge.size() > 0)
                    fail("error pulses still missing at the end");
                finish_run();
            end
        end else begin
            quiet_since = -1;
        end

        // Choose the next inputs
        schedule_reset();
        in_reset = (reset_left > 0);
        next_ord_valid = 0;
        next_drn_pull  = 0;
        next_drn_skip  = 0;
        if (in_reset) begin
            reset_left--;
            next_rst = 1;
            // Offer requests that ready must refuse
            next_wr_valid  = rst && chance(50);
            next_cnt_valid = rst && chance(50);
            next_wr_slot   = 3'(random_below(SLOTS));
            next_cnt_slot  = 3'(random_below(SLOTS));
            next_cnt_data  = random_row();
            write_from_plan = 0;
            count_wave = -1;
        end else begin
            next_rst = 0;
            if (reset_seen) begin
                if (!rst)
                    decide_top();
                create_waves();
                drive_write();
                drive_count();
                drive_token();
                if (line_edge[(cycle + 1) % 8] == cycle + 1) begin
                    next_drn_pull = line_pull[(cycle + 1) % 8];
                    next_drn_skip = 4'(line_skip[(cycle + 1) % 8]);
                end
            end
        end
    endtask

    // Drive the inputs at the falling edge, so that no gated clock inside the
    // slice races them
    always @(negedge clk) begin
        rst       <= next_rst;
        wr_valid  <= next_wr_valid;
        wr_slot   <= next_wr_slot;
        wr_lane   <= next_wr_lane;
        wr_row    <= next_wr_row;
        wr_data   <= next_wr_data;
        cnt_valid <= next_cnt_valid;
        cnt_slot  <= next_cnt_slot;
        cnt_data  <= next_cnt_data;
        ord_valid <= next_ord_valid;
        ord_slot  <= next_ord_slot;
        drn_pull  <= next_drn_pull;
        drn_skip  <= next_drn_skip;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        step();
    end

    // Start in reset
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("column=%d", column))
            column = 0;
        trace = $test$plusargs("trace");
        if (column < 0 || column > 3) begin
            $display("bench: column %0d is outside 0 to 3", column);
            column = 0;
            errors = 1;
        end
        random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);

        cycle = 0;
        errors = 0;
        finished = 0;
        next_wave = 0;
        created_total = 0;
        released_total = 0;
        rows_pulled = 0;
        reports_seen = 0;
        write_errors_seen = 0;
        count_errors_seen = 0;
        resets_done = 0;
        last_progress = 0;
        quiet_since = -1;
        reset_seen = 0;
        rst_previous = 0;
        create_hold_until = 0;
        burst_created = 0;
        bursts_done = 0;
        fill_done_step = -1;
        latency_case = 0;
        idle_cycles_in_stream = 0;
        runs_alone = 0;
        runs_with_wave = 0;
        skips_with_pull = 0;
        skips_after_pull = 0;
        skips_alone = 0;
        tokens_before_retire = 0;
        tokens_before_release = 0;
        counts_with_last_row = 0;
        counts_clamped = 0;
        write_error_latency = -1;
        count_error_latency = -1;
        hold_valid = 0;
        choose_settings();
        reset_model();
        next_reset_cycle = reset_interval;

        reset_left = 8 + random_below(5);
        next_rst       = 1;
        next_wr_valid  = 0;
        next_wr_slot   = 0;
        next_wr_lane   = 0;
        next_wr_row    = 0;
        next_wr_data   = 0;
        next_cnt_valid = 0;
        next_cnt_slot  = 0;
        next_cnt_data  = 0;
        next_ord_valid = 0;
        next_ord_slot  = 0;
        next_drn_pull  = 0;
        next_drn_skip  = 0;
        rst       = 1'b1;
        wr_valid  = 1'b0;
        cnt_valid = 1'b0;
        ord_valid = 1'b0;
        drn_pull  = 1'b0;
        drn_skip  = '0;
        wr_slot   = '0;
        wr_lane   = '0;
        wr_row    = '0;
        wr_data   = '0;
        cnt_slot  = '0;
        cnt_data  = '0;
        ord_slot  = '0;
        scan_en   = 1'b0;
        scan_in   = 2'b00;

        $display("bench: %s, seed %0d, column %0d, period %0.3f ns", test_name, seed, column, period_ns);

        // Run the clock
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

endmodule
