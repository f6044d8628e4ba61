// Slice lane list queue

module slice_schedule #(
    parameter int WAVE_SLOTS = 8,
    localparam int SLOT_BITS = $clog2(WAVE_SLOTS)
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 list_push,
    input  logic [SLOT_BITS-1:0] list_slot,
    input  logic [4:0]           list_last,
    output logic                 list_room,
    input  logic [31:0][4:0]     packed_lane,
    input  logic [31:0][3:0]     packed_count,
    output logic                 next_valid,
    output logic [SLOT_BITS-1:0] next_slot,
    output logic [4:0]           next_lane,
    output logic [2:0]           next_row,
    output logic [8:0]           next_index,
    output logic                 next_last,
    input  logic                 issue,
    output logic                 busy
);

    // Hold three lists, the one being read among them. In an unbroken stream a list frees
    // when its last row n is read, at the edge where the pull of row n - 4 reaches the
    // slice, c + 1 edges after the top registered it in column c. The list three places on
    // is reported at that same edge, and the top can register the pull of its first row
    // c + 4 edges after that of row n - 4. That row is n + 3 or later, which an unbroken
    // stream pulls at least seven edges after row n - 4, so three lists cover columns 0 to 3.
    localparam int LISTS = 3;
    localparam int HELD_BITS = $clog2(LISTS + 1);

    logic [LISTS-1:0][31:0][4:0]     entry_lane;
    logic [LISTS-1:0][31:0][3:0]     entry_count;
    logic [LISTS-1:0][SLOT_BITS-1:0] entry_slot;
    logic [LISTS-1:0][4:0]           entry_last;

    logic [LISTS-1:0]                front;
    logic [LISTS-1:0]                tail;
    logic [HELD_BITS-1:0]            held;
    logic [4:0]                      position;
    logic [2:0]                      row;
    logic [8:0]                      index;

    logic                            bypass;
    logic [SLOT_BITS-1:0]            front_slot;
    logic [4:0]                      front_lane;
    logic [3:0]                      front_count;
    logic [4:0]                      front_last;
    logic                            front_lane_done;
    logic                            front_done;
    logic                            lane_done;
    logic                            list_done;
    logic                            finish;

    // Store each list as it is reported, in the entry that the one-hot tail points to
    always_ff @(posedge clk) begin
        for (int k = 0; k < LISTS; k++) begin
            if (list_push && tail[k]) begin
                entry_lane[k] <= packed_lane;
                entry_count[k] <= packed_count;
                entry_slot[k] <= list_slot;
                entry_last[k] <= list_last;
            end
        end
    end

    assign busy = held != '0;

    // Select the current lane of the front list
    always_comb begin
        front_slot = '0;
        front_lane = '0;
        front_count = '0;
        front_last = '0;
        for (int k = 0; k < LISTS; k++) begin
            if (front[k]) begin
                front_slot = front_slot | entry_slot[k];
                front_lane = front_lane | entry_lane[k][position];
                front_count = front_count | entry_count[k][position];
                front_last = front_last | entry_last[k];
            end
        end
    end

    // Read the packed list in the cycle it arrives when no list is held. Its first lane
    // is then the current one, so the row and position are both zero.
    assign bypass = held == '0;
    assign next_valid = ~bypass | list_push;
    assign next_slot = bypass ? list_slot : front_slot;
    assign next_lane = bypass ? packed_lane[0] : front_lane;
    assign next_row = row;
    assign next_index = index;

    // Find the last row of the lane and of the list
    assign front_lane_done = {1'b0, row} + 4'd1 == front_count;
    assign front_done = front_lane_done & (position == front_last);

    always_comb begin
        if (bypass) begin
            lane_done = packed_count[0] == 4'd1;
            list_done = lane_done & (list_last == 5'd0);
        end else begin
            lane_done = front_lane_done;
            list_done = front_done;
        end
    end

    assign next_last = list_done;
    assign finish = issue & list_done;

    // Promise an entry at the next edge, counting the list pushed and the list freed at this
    // one. Only the end of a held list is counted, which keeps the compactor off this path,
    // because with no list held two entries stay free whatever is read.
    assign list_room = (issue & front_done)
                     | (list_push ? held < HELD_BITS'(LISTS - 1) : held < HELD_BITS'(LISTS));

    // Step through the rows of the front list, one per issue
    always_ff @(posedge clk) begin
        if (rst) begin
            front <= LISTS'(1);
            tail <= LISTS'(1);
            held <= '0;
        end else begin
            if (list_push)
                tail <= {tail[LISTS-2:0], tail[LISTS-1]};
            if (finish)
                front <= {front[LISTS-2:0], front[LISTS-1]};
            if (list_push && !finish)
                held <= held + 1'b1;
            else if (finish && !list_push)
                held <= held - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            position <= '0;
            row <= '0;
            index <= '0;
        end else if (issue) begin
            if (list_done) begin
                position <= '0;
                row <= '0;
                index <= '0;
            end else begin
                if (lane_done) begin
                    position <= position + 5'd1;
                    row <= '0;
                end else begin
                    row <= row + 3'd1;
                end
                index <= index + 9'd1;
            end
        end
    end

    // Check that a list is pushed only when there is room for it
    assert property (@(posedge clk) disable iff (rst) list_push |-> held != HELD_BITS'(LISTS))
        else $error("list pushed into a full schedule");

endmodule
