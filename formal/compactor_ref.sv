// Reference lane compaction

module compactor_ref (
    input  logic [31:0][3:0] lane_count,
    output logic [31:0]      packed_valid,
    output logic [31:0][4:0] packed_lane,
    output logic [31:0][3:0] packed_count
);

    // Give output position q the lane with rows that has q lanes with rows below it
    always_comb begin
        packed_valid = '0;
        packed_lane = '0;
        packed_count = '0;
        for (int p = 0; p < 32; p++) begin
            logic [5:0] rank;
            rank = '0;
            for (int below = 0; below < p; below++)
                rank = rank + 6'(lane_count[below] != 4'd0);
            for (int q = 0; q <= p; q++) begin
                if (lane_count[p] != 4'd0 && rank == 6'(q)) begin
                    packed_valid[q] = 1'b1;
                    packed_lane[q] = 5'(p);
                    packed_count[q] = lane_count[p];
                end
            end
        end
    end

endmodule
