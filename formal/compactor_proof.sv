// Compactor against the reference

module compactor_proof (
    input  logic [31:0][3:0] lane_count,
    output logic             match
);

    logic [31:0]      lane_valid;
    logic [31:0][4:0] lane_empties;
    logic [31:0]      network_valid;
    logic [31:0][4:0] network_lane;
    logic [31:0][3:0] network_count;
    logic [31:0]      ref_valid;
    logic [31:0][4:0] ref_lane;
    logic [31:0][3:0] ref_count;

    // Count the empty lanes below each lane
    always_comb begin
        logic [4:0] empties;
        empties = '0;
        for (int p = 0; p < 32; p++) begin
            lane_valid[p] = lane_count[p] != 4'd0;
            lane_empties[p] = empties;
            if (lane_count[p] == 4'd0)
                empties = empties + 5'd1;
        end
    end

    slice_compactor u_network (
        .lane_valid   (lane_valid),
        .lane_count   (lane_count),
        .lane_empties (lane_empties),
        .packed_valid (network_valid),
        .packed_lane  (network_lane),
        .packed_count (network_count)
    );

    compactor_ref u_ref (
        .lane_count   (lane_count),
        .packed_valid (ref_valid),
        .packed_lane  (ref_lane),
        .packed_count (ref_count)
    );

    // Compare every position that holds a lane
    always_comb begin
        match = network_valid == ref_valid;
        for (int q = 0; q < 32; q++) begin
            if (ref_valid[q]) begin
                match = match && network_lane[q] == ref_lane[q];
                match = match && network_count[q] == ref_count[q];
            end
        end
    end

endmodule
