// Slice prefix sums

module slice_prefix_sum #(
    parameter int WAVE_SLOTS = 8
) (
    input  logic                         clk,
    input  logic [WAVE_SLOTS-1:0]        select_slot,
    input  logic [WAVE_SLOTS-1:0][127:0] slot_counts,
    input  logic                         load_first,
    input  logic                         load_second,
    output logic [31:0]                  lane_valid,
    output logic [31:0][3:0]             lane_count,
    output logic [31:0][4:0]             lane_empties,
    output logic [8:0]                   wave_total,
    output logic [4:0]                   last_position
);

    localparam int GROUPS = 8;
    localparam int GROUP_LANES = 32 / GROUPS;

    logic [127:0]             selected;
    logic [31:0][1:0]         local_empties;
    logic [GROUPS-1:0][5:0]   group_rows;
    logic [GROUPS-1:0][2:0]   group_empties;

    logic [31:0][3:0]         first_count;
    logic [31:0][1:0]         first_local_empties;
    logic [GROUPS-1:0][5:0]   first_group_rows;
    logic [GROUPS-1:0][2:0]   first_group_empties;

    logic [GROUPS-1:0][4:0]   empties_before;
    logic [GROUPS-1:0][4:0]   empties_span1;
    logic [GROUPS-1:0][4:0]   empties_span2;
    logic [GROUPS-1:0][4:0]   empties_span4;

    // Select the counts of the chosen slot
    always_comb begin
        selected = '0;
        for (int s = 0; s < WAVE_SLOTS; s++)
            selected = selected | (slot_counts[s] & {128{select_slot[s]}});
    end

    // Sum within groups of four lanes
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            logic [5:0] rows_sum;
            logic [2:0] empties_sum;
            rows_sum = '0;
            empties_sum = '0;
            for (int i = 0; i < GROUP_LANES; i++) begin
                local_empties[GROUP_LANES*g+i] = empties_sum[1:0];
                rows_sum = rows_sum + 6'(selected[4*(GROUP_LANES*g+i)+:4]);
                empties_sum = empties_sum + 3'(selected[4*(GROUP_LANES*g+i)+:4] == 4'd0);
            end
            group_rows[g] = rows_sum;
            group_empties[g] = empties_sum;
        end
    end

    always_ff @(posedge clk) begin
        if (load_first) begin
            first_count <= selected;
            first_local_empties <= local_empties;
            first_group_rows <= group_rows;
            first_group_empties <= group_empties;
        end
    end

    // Prefix the group empty counts in three spans
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            empties_span1[g] = 5'(first_group_empties[g]);
            if (g >= 1)
                empties_span1[g] = empties_span1[g] + 5'(first_group_empties[g-1]);
        end
        for (int g = 0; g < GROUPS; g++) begin
            empties_span2[g] = empties_span1[g];
            if (g >= 2)
                empties_span2[g] = empties_span2[g] + empties_span1[g-2];
        end
        for (int g = 0; g < GROUPS; g++) begin
            empties_span4[g] = empties_span2[g];
            if (g >= 4)
                empties_span4[g] = empties_span4[g] + empties_span2[g-4];
        end
        for (int g = 0; g < GROUPS; g++)
            empties_before[g] = g == 0 ? '0 : empties_span4[g-1];
    end

    // Total the rows of the wave from the group sums, for the report at the next edge
    always_comb begin
        wave_total = '0;
        for (int g = 0; g < GROUPS; g++)
            wave_total = wave_total + 9'(first_group_rows[g]);
    end

    // Add the group offsets to each lane
    always_ff @(posedge clk) begin
        if (load_second) begin
            for (int lane = 0; lane < 32; lane++) begin
                lane_valid[lane] <= first_count[lane] != 4'd0;
                lane_count[lane] <= first_count[lane];
                lane_empties[lane] <= empties_before[lane/GROUP_LANES] + 5'(first_local_empties[lane]);
            end
        end
    end

    // Find the last position of the packed list, 31 less the empty lanes. Only waves with
    // rows come here, so the total of empty lanes is at most 31 and fits in five bits.
    always_ff @(posedge clk) begin
        if (load_second)
            last_position <= ~empties_span4[GROUPS-1];
    end

endmodule
