// Slice write port

module slice_ingress #(
    parameter int WAVE_SLOTS = 8,
    localparam int SLOT_BITS = $clog2(WAVE_SLOTS)
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  wr_valid,
    output logic                  wr_ready,
    input  logic [SLOT_BITS-1:0]  wr_slot,
    input  logic [4:0]            wr_lane,
    input  logic [2:0]            wr_row,
    input  logic [127:0]          wr_data,
    input  logic [WAVE_SLOTS-1:0] slot_open,
    output logic [WAVE_SLOTS-1:0] write_hit,
    output logic [7:0]            write_address,
    output logic [127:0]          write_data,
    output logic                  err_write
);

    logic accept;

    // Accept rows only for free or writing slots
    assign accept = wr_valid & wr_ready;

    always_comb begin
        for (int s = 0; s < WAVE_SLOTS; s++)
            write_hit[s] = accept & (wr_slot == SLOT_BITS'(s)) & slot_open[s];
    end

    assign write_address = {wr_lane, wr_row};

    // Register the row for the SRAM write in the next cycle
    always_ff @(posedge clk) begin
        if (|write_hit)
            write_data <= wr_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_ready <= 1'b0;
            err_write <= 1'b0;
        end else begin
            wr_ready <= 1'b1;
            err_write <= accept & ~(|write_hit);
        end
    end

endmodule
