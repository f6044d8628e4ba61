// Slice output FIFO and release

module slice_out_fifo #(
    parameter int WAVE_SLOTS = 8,
    localparam int SLOT_BITS = $clog2(WAVE_SLOTS),
    localparam int SKIP_BITS = $clog2(WAVE_SLOTS + 1)
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  write_valid,
    input  logic [127:0]          write_data,
    input  logic [4:0]            write_lane,
    input  logic [8:0]            write_index,
    input  logic                  write_last,
    output logic [2:0]            fifo_count,
    input  logic                  drn_pull,
    input  logic [SKIP_BITS-1:0]  drn_skip,
    output logic                  drn_valid,
    output logic [127:0]          drn_data,
    output logic [4:0]            drn_lane,
    output logic [8:0]            drn_index,
    output logic                  drn_last,
    output logic                  retire_pull,
    output logic [SKIP_BITS-1:0]  retire_skip,
    input  logic [WAVE_SLOTS-1:0] retire_mask,
    output logic                  rel_valid,
    output logic [SLOT_BITS-1:0]  rel_slot,
    output logic                  busy
);

    localparam int DEPTH = 4;

    logic [DEPTH-1:0][127:0] entry_data;
    logic [DEPTH-1:0][4:0]   entry_lane;
    logic [DEPTH-1:0][8:0]   entry_index;
    logic [DEPTH-1:0]        entry_last;
    logic [1:0]              write_pointer;
    logic [1:0]              read_pointer;

    logic [WAVE_SLOTS-1:0]   pending;
    logic [WAVE_SLOTS-1:0]   release_hit;
    logic [SLOT_BITS-1:0]    release_slot;

    // Store rows from the read select
    always_ff @(posedge clk) begin
        if (write_valid) begin
            entry_data[write_pointer] <= write_data;
            entry_lane[write_pointer] <= write_lane;
            entry_index[write_pointer] <= write_index;
            entry_last[write_pointer] <= write_last;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else begin
            if (write_valid)
                write_pointer <= write_pointer + 2'd1;
            if (drn_pull)
                read_pointer <= read_pointer + 2'd1;
            fifo_count <= fifo_count + 3'(write_valid) - 3'(drn_pull);
        end
    end

    // Pop the head row onto the drain port
    always_ff @(posedge clk) begin
        if (rst) begin
            drn_valid <= 1'b0;
            drn_lane <= '0;
            drn_index <= '0;
            drn_last <= 1'b0;
        end else begin
            drn_valid <= drn_pull;
            if (drn_pull) begin
                drn_lane <= entry_lane[read_pointer];
                drn_index <= entry_index[read_pointer];
                drn_last <= entry_last[read_pointer];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (drn_pull)
            drn_data <= entry_data[read_pointer];
    end

    // Retire the pulled wave ahead of the skipped ones
    assign retire_pull = drn_pull & entry_last[read_pointer];
    assign retire_skip = drn_skip;

    // Release the lowest pending slot
    always_comb begin
        release_hit = '0;
        release_slot = '0;
        for (int s = WAVE_SLOTS - 1; s >= 0; s--) begin
            if (pending[s]) begin
                release_hit = '0;
                release_hit[s] = 1'b1;
                release_slot = SLOT_BITS'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= '0;
            rel_valid <= 1'b0;
            rel_slot <= '0;
        end else begin
            pending <= (pending & ~release_hit) | retire_mask;
            rel_valid <= |pending;
            if (|pending)
                rel_slot <= release_slot;
        end
    end

    assign busy = (fifo_count != 3'd0) | (|pending) | rel_valid | drn_valid;

    // Check the FIFO against the pulls
    assert property (@(posedge clk) disable iff (rst) drn_pull |-> fifo_count != 3'd0)
        else $error("pull from an empty output FIFO");

    assert property (@(posedge clk) disable iff (rst) write_valid && !drn_pull |-> fifo_count < 3'(DEPTH))
        else $error("write to a full output FIFO");

    // Check that no slot retires twice
    assert property (@(posedge clk) disable iff (rst) (retire_mask & pending) == '0)
        else $error("slot retired twice");

endmodule
