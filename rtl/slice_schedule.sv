// Slice lane list queue

module slice_schedule #(
    parameter int WAVE_SLOTS = 8,
    localparam int SLOT_BITS = $clog2(WAVE_SLOTS)
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 list_push,
    input  logic [SLOT_BITS-1:0] list_slot,
    output logic                 list_accept,
    input  logic [31:0]          packed_valid,
    input  logic [31:0][4:0]     packed_lane,
    input  logic [31:0][3:0]     packed_count,
    input  logic [31:0][8:0]     packed_first,
    input  logic [31:0]          list_valid,
    input  logic [31:0][4:0]     list_lane,
    input  logic [31:0][3:0]     list_count,
    input  logic [31:0][8:0]     list_first,
    output logic                 next_valid,
    output logic [SLOT_BITS-1:0] next_slot,
    output logic [4:0]           next_lane,
    output logic [2:0]           next_row,
    output logic [8:0]           next_first,
    output logic                 next_last,
    input  logic                 issue,
    output logic                 busy
);

    logic                 queue_valid;
    logic [SLOT_BITS-1:0] queue_slot;

    logic [31:0]          head_valid;
    logic [31:0][4:0]     head_lane;
    logic [31:0][3:0]     head_count;
    logic [31:0][8:0]     head_first;
    logic [2:0]           head_row;
    logic [SLOT_BITS-1:0] head_slot;

    logic                 lane_more;
    logic                 head_more;

    // Find the next row of the head list
    assign lane_more = {1'b0, head_row} + 4'd1 < head_count[0];
    assign head_more = head_valid[0] & (lane_more | head_valid[1]);

    assign next_valid = head_more | queue_valid | list_push;
    assign list_accept = ~queue_valid;
    assign busy = head_more | queue_valid;

    always_comb begin
        if (head_more) begin
            next_slot = head_slot;
            if (lane_more) begin
                next_lane = head_lane[0];
                next_row = head_row + 3'd1;
                next_first = head_first[0];
                next_last = ({1'b0, head_row} + 4'd2 == head_count[0]) & ~head_valid[1];
            end else begin
                next_lane = head_lane[1];
                next_row = 3'd0;
                next_first = head_first[1];
                next_last = (head_count[1] == 4'd1) & ~head_valid[2];
            end
        end else if (queue_valid) begin
            next_slot = queue_slot;
            next_lane = list_lane[0];
            next_row = 3'd0;
            next_first = list_first[0];
            next_last = (list_count[0] == 4'd1) & ~list_valid[1];
        end else begin
            next_slot = list_slot;
            next_lane = packed_lane[0];
            next_row = 3'd0;
            next_first = packed_first[0];
            next_last = (packed_count[0] == 4'd1) & ~packed_valid[1];
        end
    end

    // Hold a list that the drain cannot take yet
    always_ff @(posedge clk) begin
        if (rst)
            queue_valid <= 1'b0;
        else if (queue_valid)
            queue_valid <= ~(issue & ~head_more);
        else
            queue_valid <= list_push & ~(issue & ~head_more);
    end

    always_ff @(posedge clk) begin
        if (list_push)
            queue_slot <= list_slot;
    end

    // Walk the head list one row per issue
    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= '0;
        end else if (issue) begin
            if (head_more) begin
                if (!lane_more)
                    head_valid <= {1'b0, head_valid[31:1]};
            end else if (queue_valid) begin
                head_valid <= list_valid;
            end else begin
                head_valid <= packed_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            if (head_more) begin
                if (lane_more) begin
                    head_row <= head_row + 3'd1;
                end else begin
                    head_row <= 3'd0;
                    head_lane <= {5'd0, head_lane[31:1]};
                    head_count <= {4'd0, head_count[31:1]};
                    head_first <= {9'd0, head_first[31:1]};
                end
            end else if (queue_valid) begin
                head_row <= 3'd0;
                head_slot <= queue_slot;
                head_lane <= list_lane;
                head_count <= list_count;
                head_first <= list_first;
            end else begin
                head_row <= 3'd0;
                head_slot <= list_slot;
                head_lane <= packed_lane;
                head_count <= packed_count;
                head_first <= packed_first;
            end
        end
    end

endmodule
