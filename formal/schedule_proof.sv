// Schedule and count invariants

module schedule_proof (
    input  logic         clk,
    input  logic         rst,
    input  logic         cnt_valid,
    input  logic [2:0]   cnt_slot,
    input  logic [127:0] cnt_data,
    input  logic [7:0]   write_hit,
    input  logic         rel_valid,
    input  logic [2:0]   rel_slot,
    input  logic         ord_valid,
    input  logic [2:0]   ord_slot,
    input  logic         retire_pull,
    input  logic [3:0]   retire_skip,
    input  logic [2:0]   fifo_count,
    input  logic         drn_pull,
    output logic         holds
);

    localparam logic [1:0] COUNTED = 2'd2;

    logic [7:0][127:0] slot_counts;
    logic [7:0]        slot_open;
    logic [7:0]        slot_reportable;
    logic [7:0]        slot_empty;
    logic [7:0]        report_taken;
    logic [7:0]        retire_mask;
    logic [7:0]        select_slot;
    logic              load_first;
    logic              load_second;
    logic              list_room;
    logic              list_push;
    logic [2:0]        list_slot;
    logic [8:0]        wave_total;
    logic [4:0]        last_position;
    logic [31:0]       lane_valid;
    logic [31:0][3:0]  lane_count;
    logic [31:0][4:0]  lane_empties;
    logic [31:0][4:0]  packed_lane;
    logic [31:0][3:0]  packed_count;
    logic              next_valid;
    logic [2:0]        next_slot;
    logic [4:0]        next_lane;
    logic [2:0]        next_row;
    logic [8:0]        next_index;
    logic              next_last;
    logic              issue;

    /* verilator lint_off PINCONNECTEMPTY */
    slice_count_store u_count_store (
        .clk             (clk),
        .rst             (rst),
        .cnt_valid       (cnt_valid),
        .cnt_ready       (),
        .cnt_slot        (cnt_slot),
        .cnt_data        (cnt_data),
        .err_count       (),
        .write_hit       (write_hit),
        .report_taken    (report_taken),
        .retire_mask     (retire_mask),
        .rel_valid       (rel_valid),
        .rel_slot        (rel_slot),
        .slot_counts     (slot_counts),
        .slot_open       (slot_open),
        .slot_reportable (slot_reportable),
        .slot_empty      (slot_empty),
        .busy            ()
    );

    slice_order u_order (
        .clk             (clk),
        .rst             (rst),
        .ord_valid       (ord_valid),
        .ord_slot        (ord_slot),
        .slot_reportable (slot_reportable),
        .slot_empty      (slot_empty),
        .report_taken    (report_taken),
        .select_slot     (select_slot),
        .load_first      (load_first),
        .load_second     (load_second),
        .list_room       (list_room),
        .list_push       (list_push),
        .list_slot       (list_slot),
        .wave_total      (wave_total),
        .wave_valid      (),
        .wave_skips      (),
        .wave_rows       (),
        .retire_pull     (retire_pull),
        .retire_skip     (retire_skip),
        .retire_mask     (retire_mask),
        .busy            ()
    );

    slice_prefix_sum u_prefix_sum (
        .clk           (clk),
        .select_slot   (select_slot),
        .slot_counts   (slot_counts),
        .load_first    (load_first),
        .load_second   (load_second),
        .lane_valid    (lane_valid),
        .lane_count    (lane_count),
        .lane_empties  (lane_empties),
        .wave_total    (wave_total),
        .last_position (last_position)
    );

    slice_compactor u_compactor (
        .lane_valid   (lane_valid),
        .lane_count   (lane_count),
        .lane_empties (lane_empties),
        .packed_valid (),
        .packed_lane  (packed_lane),
        .packed_count (packed_count)
    );

    slice_schedule u_schedule (
        .clk          (clk),
        .rst          (rst),
        .list_push    (list_push),
        .list_slot    (list_slot),
        .list_last    (last_position),
        .list_room    (list_room),
        .packed_lane  (packed_lane),
        .packed_count (packed_count),
        .next_valid   (next_valid),
        .next_slot    (next_slot),
        .next_lane    (next_lane),
        .next_row     (next_row),
        .next_index   (next_index),
        .next_last    (next_last),
        .issue        (issue),
        .busy         ()
    );

    slice_drain u_drain (
        .clk           (clk),
        .rst           (rst),
        .next_valid    (next_valid),
        .next_slot     (next_slot),
        .next_lane     (next_lane),
        .next_row      (next_row),
        .next_index    (next_index),
        .next_last     (next_last),
        .issue         (issue),
        .fifo_count    (fifo_count),
        .drn_pull      (drn_pull),
        .write_hit     (write_hit),
        .write_address (8'd0),
        .sram_enable   (),
        .sram_write    (),
        .sram_address  (),
        .read_valid    (),
        .read_select   (),
        .read_lane     (),
        .read_index    (),
        .read_last     (),
        .busy          ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Judge states only after a reset
    logic started;

    always_ff @(posedge clk) begin
        if (rst)
            started <= 1'b1;
    end

    // Test every lane count of a word against the clamp
    function automatic logic counts_in_range(input logic [127:0] counts);
        counts_in_range = 1'b1;
        for (int lane = 0; lane < 32; lane++)
            if (counts[4 * lane +: 4] > 4'd8)
                counts_in_range = 1'b0;
    endfunction

    // Place each schedule entry relative to the front list
    function automatic logic [1:0] front_index(input logic [2:0] onehot);
        front_index = onehot[2] ? 2'd2 : (onehot[1] ? 2'd1 : 2'd0);
    endfunction

    logic [1:0] front_at;
    logic [1:0] tail_at;
    logic [2:0] occupied;

    always_comb begin
        front_at = front_index(u_schedule.front);
        tail_at = front_index(u_schedule.tail);
        for (int k = 0; k < 3; k++)
            occupied[k] = 32'(u_schedule.held) > (k + 3 - 32'(front_at)) % 3;
    end

    // Combine the invariants, which induction must show hold after every reset
    function automatic logic onehot(input logic [7:0] bits);
        onehot = bits != '0 && (bits & (bits - 8'd1)) == '0;
    endfunction

    always_comb begin
        holds = 1'b1;
        if (started && !rst) begin
            // Order: any two waiting slots are ordered, so at most one wave is a candidate
            for (int s = 0; s < 8; s++)
                for (int t = 0; t < 8; t++)
                    if (s != t && u_order.waiting[s] && u_order.waiting[t]
                        && !u_order.ahead[s][t] && !u_order.ahead[t][s])
                        holds = 1'b0;
            if (select_slot != '0 && !onehot(select_slot))
                holds = 1'b0;

            // Counts: a counted slot, the first prefix stage and a pushed list hold clamped counts
            for (int s = 0; s < 8; s++)
                if (u_count_store.slot_state[s] == COUNTED && !counts_in_range(slot_counts[s]))
                    holds = 1'b0;
            if (u_order.stage1_valid && u_order.stage1_has_wave && !counts_in_range(u_prefix_sum.first_count))
                holds = 1'b0;
            if (u_order.stage2_valid && !counts_in_range(lane_count))
                holds = 1'b0;
            if (list_push && !counts_in_range(packed_count))
                holds = 1'b0;

            // Schedule: the pointers agree with the number of lists held
            if (!onehot(8'(u_schedule.front)) || !onehot(8'(u_schedule.tail)))
                holds = 1'b0;
            if (32'(tail_at) != (32'(front_at) + 32'(u_schedule.held)) % 3)
                holds = 1'b0;
            if (u_order.stage2_valid && u_schedule.held == 2'd3)
                holds = 1'b0;

            // Schedule: position 30 of every held list names lane 30 or 31
            for (int k = 0; k < 3; k++)
                if (occupied[k] && u_schedule.entry_lane[k][30][4:1] != 4'b1111)
                    holds = 1'b0;
        end
    end

endmodule
