// SRAM macro model

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [127:0] memory [256];

    // Replace the addressed word on a write
    always_ff @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
    end

    // Read the old word, or nothing defined while disabled
    always_ff @(posedge clk) begin
        if (ce_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= 'x;
    end

endmodule
