// Slice count store and slot states

module slice_count_store #(
    parameter int WAVE_SLOTS = 8,
    localparam int SLOT_BITS = $clog2(WAVE_SLOTS)
) (
    input  logic                         clk,
    input  logic                         rst,
    input  logic                         cnt_valid,
    output logic                         cnt_ready,
    input  logic [SLOT_BITS-1:0]         cnt_slot,
    input  logic [127:0]                 cnt_data,
    output logic                         err_count,
    input  logic [WAVE_SLOTS-1:0]        write_hit,
    input  logic [WAVE_SLOTS-1:0]        report_taken,
    input  logic [WAVE_SLOTS-1:0]        retire_mask,
    input  logic                         rel_valid,
    input  logic [SLOT_BITS-1:0]         rel_slot,
    output logic [WAVE_SLOTS-1:0][127:0] slot_counts,
    output logic [WAVE_SLOTS-1:0]        slot_open,
    output logic [WAVE_SLOTS-1:0]        slot_reportable,
    output logic [WAVE_SLOTS-1:0]        slot_empty,
    output logic                         busy
);

    typedef enum logic [1:0] {
        FREE,
        WRITING,
        COUNTED,
        RETIRED
    } slot_state_t;

    slot_state_t           slot_state [WAVE_SLOTS];
    logic [WAVE_SLOTS-1:0] reported;
    logic [127:0]          clamped;
    logic                  over_limit;
    logic                  count_accept;
    logic [WAVE_SLOTS-1:0] count_hit;
    logic [WAVE_SLOTS-1:0] slot_idle;

    // Clamp lane counts to eight rows
    always_comb begin
        over_limit = 1'b0;
        for (int lane = 0; lane < 32; lane++) begin
            if (cnt_data[4*lane+3] && cnt_data[4*lane+:3] != 3'd0) begin
                clamped[4*lane+:4] = 4'd8;
                over_limit = 1'b1;
            end else begin
                clamped[4*lane+:4] = cnt_data[4*lane+:4];
            end
        end
    end

    assign count_accept = cnt_valid & cnt_ready;

    always_comb begin
        for (int s = 0; s < WAVE_SLOTS; s++)
            count_hit[s] = count_accept & (cnt_slot == SLOT_BITS'(s)) & slot_open[s];
    end

    // Store the counts of each slot under its own enable
    always_ff @(posedge clk) begin
        for (int s = 0; s < WAVE_SLOTS; s++) begin
            if (count_hit[s]) begin
                slot_counts[s] <= clamped;
                slot_empty[s] <= cnt_data == '0;
            end
        end
    end

    // Move each slot through its states
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int s = 0; s < WAVE_SLOTS; s++)
                slot_state[s] <= FREE;
            reported <= '0;
        end else begin
            for (int s = 0; s < WAVE_SLOTS; s++) begin
                if (rel_valid && rel_slot == SLOT_BITS'(s)) begin
                    slot_state[s] <= FREE;
                    reported[s] <= 1'b0;
                end else begin
                    if (retire_mask[s])
                        slot_state[s] <= RETIRED;
                    else if (count_hit[s])
                        slot_state[s] <= COUNTED;
                    else if (write_hit[s])
                        slot_state[s] <= WRITING;
                    if (report_taken[s])
                        reported[s] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cnt_ready <= 1'b0;
            err_count <= 1'b0;
        end else begin
            cnt_ready <= 1'b1;
            err_count <= count_accept & (~(|count_hit) | over_limit);
        end
    end

    always_comb begin
        for (int s = 0; s < WAVE_SLOTS; s++) begin
            slot_open[s] = slot_state[s] == FREE || slot_state[s] == WRITING;
            slot_reportable[s] = slot_state[s] == COUNTED && !reported[s];
            slot_idle[s] = slot_state[s] == FREE;
        end
    end

    assign busy = ~(&slot_idle) | err_count;

    // Check that each release is a single pulse for a retired slot
    assert property (@(posedge clk) disable iff (rst) rel_valid |-> slot_state[rel_slot] == RETIRED)
        else $error("release of a slot that is not retired");

    assert property (@(posedge clk) disable iff (rst) (retire_mask & ~reported) == '0)
        else $error("retirement of an unreported wave");

endmodule
