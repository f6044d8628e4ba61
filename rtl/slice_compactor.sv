// Slice lane compactor

module slice_compactor (
    input  logic [31:0]      lane_valid,
    input  logic [31:0][3:0] lane_count,
    input  logic [31:0][4:0] lane_empties,
    output logic [31:0]      packed_valid,
    output logic [31:0][4:0] packed_lane,
    output logic [31:0][3:0] packed_count
);

    always_comb begin
        logic [31:0]      valid;
        logic [31:0][4:0] lane;
        logic [31:0][3:0] count;
        logic [31:0][4:0] empties;
        logic [31:0]      moved_valid;
        logic [31:0][4:0] moved_lane;
        logic [31:0][3:0] moved_count;
        logic [31:0][4:0] moved_empties;

        // Start with each lane in its own position
        for (int p = 0; p < 32; p++)
            lane[p] = 5'(p);
        valid = lane_valid;
        count = lane_count;
        empties = lane_empties;

        // Move each entry down by bit k of its empty count in layer k
        for (int k = 0; k < 5; k++) begin
            for (int p = 0; p < 32; p++) begin
                if (p + (1 << k) < 32 && valid[p+(1<<k)] && empties[p+(1<<k)][k]) begin
                    moved_valid[p] = 1'b1;
                    moved_lane[p] = lane[p+(1<<k)];
                    moved_count[p] = count[p+(1<<k)];
                    moved_empties[p] = empties[p+(1<<k)];
                end else begin
                    moved_valid[p] = valid[p] && !empties[p][k];
                    moved_lane[p] = lane[p];
                    moved_count[p] = count[p];
                    moved_empties[p] = empties[p];
                end
            end
            valid = moved_valid;
            lane = moved_lane;
            count = moved_count;
            empties = moved_empties;
        end

        packed_valid = valid;
        packed_lane = lane;
        packed_count = count;
    end

endmodule
