// Slice read select

module slice_bank_select #(
    parameter int WAVE_SLOTS = 8
) (
    input  logic [WAVE_SLOTS-1:0][127:0] sram_data,
    input  logic [WAVE_SLOTS-1:0]        read_select,
    output logic [127:0]                 row_data
);

    localparam int PAIRS = (WAVE_SLOTS + 1) / 2;

    logic [PAIRS-1:0][127:0] pair_data;

    // Select within each SRAM pair
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        if (2 * p + 1 < WAVE_SLOTS) begin : g_two
            assign pair_data[p] = (sram_data[2*p] & {128{read_select[2*p]}})
                                | (sram_data[2*p+1] & {128{read_select[2*p+1]}});
        end else begin : g_one
            assign pair_data[p] = sram_data[2*p] & {128{read_select[2*p]}};
        end
    end

    // Merge the pairs
    always_comb begin
        row_data = '0;
        for (int p = 0; p < PAIRS; p++)
            row_data = row_data | pair_data[p];
    end

endmodule
