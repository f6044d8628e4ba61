// Slice SRAM read and write issue

module slice_drain #(
    parameter int WAVE_SLOTS = 8,
    localparam int SLOT_BITS = $clog2(WAVE_SLOTS)
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       next_valid,
    input  logic [SLOT_BITS-1:0]       next_slot,
    input  logic [4:0]                 next_lane,
    input  logic [2:0]                 next_row,
    input  logic [8:0]                 next_index,
    input  logic                       next_last,
    output logic                       issue,
    input  logic [2:0]                 fifo_count,
    input  logic                       drn_pull,
    input  logic [WAVE_SLOTS-1:0]      write_hit,
    input  logic [7:0]                 write_address,
    output logic [WAVE_SLOTS-1:0]      sram_enable,
    output logic [WAVE_SLOTS-1:0]      sram_write,
    output logic [WAVE_SLOTS-1:0][7:0] sram_address,
    output logic                       read_valid,
    output logic [WAVE_SLOTS-1:0]      read_select,
    output logic [4:0]                 read_lane,
    output logic [8:0]                 read_index,
    output logic                       read_last,
    output logic                       busy
);

    logic                  access_valid;
    logic [WAVE_SLOTS-1:0] access_select;
    logic [4:0]            access_lane;
    logic [8:0]            access_index;
    logic                  access_last;

    logic [2:0]            rows_held;
    logic                  room;
    logic [WAVE_SLOTS-1:0] read_hit;

    // Count rows in the FIFO and on their way to it
    assign rows_held = fifo_count + 3'(access_valid) + 3'(read_valid);
    assign room = drn_pull ? rows_held <= 3'd4 : rows_held <= 3'd3;
    assign issue = next_valid & room;
    assign busy = access_valid | read_valid;

    always_comb begin
        for (int s = 0; s < WAVE_SLOTS; s++)
            read_hit[s] = issue & (next_slot == SLOT_BITS'(s));
    end

    // Drive the SRAM pins from registers
    always_ff @(posedge clk) begin
        if (rst) begin
            sram_enable <= '0;
            sram_write <= '0;
        end else begin
            sram_enable <= write_hit | read_hit;
            sram_write <= write_hit;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < WAVE_SLOTS; s++) begin
            if (write_hit[s])
                sram_address[s] <= write_address;
            else if (read_hit[s])
                sram_address[s] <= {next_lane, next_row};
        end
    end

    // Carry the row details beside the read
    always_ff @(posedge clk) begin
        if (rst) begin
            access_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            access_valid <= issue;
            read_valid <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            access_select <= read_hit;
            access_lane <= next_lane;
            access_index <= next_index;
            access_last <= next_last;
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid) begin
            read_select <= access_select;
            read_lane <= access_lane;
            read_index <= access_index;
            read_last <= access_last;
        end
    end

    // Check that no slot is read and written in one cycle
    assert property (@(posedge clk) disable iff (rst) (write_hit & read_hit) == '0)
        else $error("slot read and written in one cycle");

endmodule
