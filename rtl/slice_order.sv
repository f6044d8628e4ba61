// Slice wave order and reports

module slice_order #(
    parameter int WAVE_SLOTS = 8,
    localparam int SLOT_BITS = $clog2(WAVE_SLOTS),
    localparam int SKIP_BITS = $clog2(WAVE_SLOTS + 1)
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  ord_valid,
    input  logic [SLOT_BITS-1:0]  ord_slot,
    input  logic [WAVE_SLOTS-1:0] slot_reportable,
    input  logic [WAVE_SLOTS-1:0] slot_empty,
    output logic [WAVE_SLOTS-1:0] report_taken,
    output logic [WAVE_SLOTS-1:0] select_slot,
    output logic                  load_first,
    output logic                  load_second,
    input  logic                  list_room,
    output logic                  list_push,
    output logic [SLOT_BITS-1:0]  list_slot,
    input  logic [8:0]            wave_total,
    output logic                  wave_valid,
    output logic [SKIP_BITS-1:0]  wave_skips,
    output logic [8:0]            wave_rows,
    input  logic                  retire_pull,
    input  logic [SKIP_BITS-1:0]  retire_skip,
    output logic [WAVE_SLOTS-1:0] retire_mask,
    output logic                  busy
);

    // Size the list beyond the slot count, because a token can arrive a few cycles before
    // the previous wave of its slot retires here
    localparam int ORDER_DEPTH = 2 ** $clog2(WAVE_SLOTS + 4);
    localparam int ORDER_BITS = $clog2(ORDER_DEPTH);

    logic [SLOT_BITS-1:0]  order_slot [ORDER_DEPTH];
    logic [ORDER_BITS:0]   order_head;
    logic [ORDER_BITS:0]   order_tail;
    logic [ORDER_BITS:0]   retire_total;
    logic [WAVE_SLOTS-1:0] push_hit;
    logic                  push;

    logic [WAVE_SLOTS-1:0] waiting;
    logic [WAVE_SLOTS-1:0] ahead [WAVE_SLOTS];
    logic [WAVE_SLOTS-1:0] skippable;
    logic [WAVE_SLOTS-1:0] blocker;
    logic [WAVE_SLOTS-1:0] blocked;
    logic [WAVE_SLOTS-1:0] candidate;
    logic [WAVE_SLOTS-1:0] leading_empty;
    logic [SKIP_BITS-1:0]  leading_count;
    logic [SLOT_BITS-1:0]  candidate_slot;

    logic                  stage1_open;
    logic                  stage1_moves;
    logic                  stage1_enters;
    logic                  stage1_report;
    logic                  select_fire;

    logic                  stage1_valid;
    logic                  stage1_has_wave;
    logic [SKIP_BITS-1:0]  stage1_skips;
    logic [SLOT_BITS-1:0]  stage1_slot;
    logic                  stage2_valid;
    logic [SLOT_BITS-1:0]  stage2_slot;

    logic [SKIP_BITS-1:0]  retired_waves;

    // Push tokens in dispatch order
    always_comb begin
        for (int s = 0; s < WAVE_SLOTS; s++)
            push_hit[s] = ord_valid & (ord_slot == SLOT_BITS'(s));
    end

    assign push = |push_hit;

    always_ff @(posedge clk) begin
        if (push)
            order_slot[order_tail[ORDER_BITS-1:0]] <= ord_slot;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            order_head <= '0;
            order_tail <= '0;
        end else begin
            if (push)
                order_tail <= order_tail + 1'b1;
            order_head <= order_head + retire_total;
        end
    end

    // Keep the unreported slots and their age
    always_ff @(posedge clk) begin
        if (rst)
            waiting <= '0;
        else
            waiting <= (waiting & ~report_taken) | push_hit;
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < WAVE_SLOTS; s++) begin
            for (int t = 0; t < WAVE_SLOTS; t++) begin
                if (push_hit[s])
                    ahead[s][t] <= waiting[t] & (s != t);
                else if (push_hit[t])
                    ahead[s][t] <= 1'b0;
            end
        end
    end

    // Choose the next wave and the empty waves ahead of it
    assign skippable = waiting & slot_reportable & slot_empty;
    assign blocker = waiting & ~skippable;

    always_comb begin
        for (int s = 0; s < WAVE_SLOTS; s++)
            blocked[s] = |(ahead[s] & blocker);
    end

    assign candidate = waiting & slot_reportable & ~slot_empty & ~blocked;
    assign leading_empty = skippable & ~blocked;

    always_comb begin
        leading_count = '0;
        candidate_slot = '0;
        for (int s = 0; s < WAVE_SLOTS; s++) begin
            leading_count = leading_count + SKIP_BITS'(leading_empty[s]);
            if (candidate[s])
                candidate_slot = candidate_slot | SLOT_BITS'(s);
        end
    end

    // Advance the report pipeline
    // A wave leaves the first stage only when the schedule will have room for its list at the
    // next edge, counting a list that frees at this one. Its report leaves as it moves, and the
    // promise to the top counts on the list being stored one edge after the report.
    assign stage1_enters = stage1_valid & stage1_has_wave & list_room;
    assign stage1_moves = stage1_valid & (~stage1_has_wave | list_room);
    assign stage1_open = ~stage1_valid | stage1_moves;
    assign select_fire = stage1_open & ((|candidate) | (|leading_empty));

    // Report the empty waves alone while their wave waits for room in the schedule, so
    // that they never wait for the drain
    assign stage1_report = stage1_valid & (stage1_moves | stage1_skips != '0);

    assign report_taken = select_fire ? (candidate | leading_empty) : '0;
    assign select_slot = candidate;
    assign load_first = stage1_open & (|candidate);
    assign list_push = stage2_valid;
    assign list_slot = stage2_slot;

    // Load the second prefix stage on every cycle that the first holds a wave. A waiting wave
    // reloads the same sums, and this keeps the schedule's room off the wide enable.
    assign load_second = stage1_valid & stage1_has_wave;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            if (stage1_open)
                stage1_valid <= select_fire;
            stage2_valid <= stage1_enters;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_open) begin
            stage1_has_wave <= |candidate;
            stage1_skips <= leading_count;
            stage1_slot <= candidate_slot;
        end else if (stage1_report) begin
            stage1_skips <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_enters)
            stage2_slot <= stage1_slot;
    end

    // Send the report with the total of a wave that enters the last stage
    always_ff @(posedge clk) begin
        if (rst) begin
            wave_valid <= 1'b0;
            wave_skips <= '0;
            wave_rows <= '0;
        end else begin
            wave_valid <= stage1_report;
            if (stage1_report) begin
                wave_skips <= stage1_skips;
                wave_rows <= stage1_enters ? wave_total : 9'd0;
            end
        end
    end

    // Retire from the head of the order
    assign retire_total = (ORDER_BITS + 1)'(retire_pull) + (ORDER_BITS + 1)'(retire_skip);

    // Test the skip count and the pull separately to keep the late port inputs off an adder
    always_comb begin
        logic [ORDER_BITS-1:0] distance;
        logic                  retired;
        retire_mask = '0;
        for (int j = 0; j < ORDER_DEPTH; j++) begin
            distance = ORDER_BITS'(j) - order_head[ORDER_BITS-1:0];
            retired = 32'(distance) < 32'(retire_skip) || (retire_pull && 32'(distance) == 32'(retire_skip));
            for (int s = 0; s < WAVE_SLOTS; s++) begin
                if (retired && order_slot[j] == SLOT_BITS'(s))
                    retire_mask[s] = 1'b1;
            end
        end
    end

    always_comb begin
        retired_waves = '0;
        for (int s = 0; s < WAVE_SLOTS; s++)
            if (retire_mask[s] && !slot_empty[s])
                retired_waves = retired_waves + 1'b1;
    end

    assign busy = (|waiting) | (order_head != order_tail) | stage1_valid | stage2_valid | wave_valid;

    // Check that skips retire only empty waves, in either order beside a last pull
    assert property (@(posedge clk) disable iff (rst) retired_waves == SKIP_BITS'(retire_pull))
        else $error("skip retires a non-empty wave");

    assert property (@(posedge clk) disable iff (rst) wave_valid |-> wave_skips != '0 || wave_rows != '0)
        else $error("report with no wave and no skips");

    assert property (@(posedge clk) disable iff (rst) retire_total <= order_tail - order_head)
        else $error("retirement beyond the order");

    assert property (@(posedge clk) disable iff (rst) push |-> (order_tail - order_head) < (ORDER_BITS + 1)'(ORDER_DEPTH))
        else $error("order list overflow");

endmodule
