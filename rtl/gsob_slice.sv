// Geometry-shader output buffer slice

// Take the slot count from the configuration
// The slices are hardened on their own, so their slot count comes from this define, which
// their own synthesis reads, and never from an override in the level above.
`ifndef GSOB_WAVE_SLOTS
`define GSOB_WAVE_SLOTS 8
`endif

module gsob_slice #(
    parameter int WAVE_SLOTS = `GSOB_WAVE_SLOTS,
    localparam int SLOT_BITS = $clog2(WAVE_SLOTS),
    localparam int SKIP_BITS = $clog2(WAVE_SLOTS + 1)
) (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 wr_valid,
    output logic                 wr_ready,
    input  logic [SLOT_BITS-1:0] wr_slot,
    input  logic [4:0]           wr_lane,
    input  logic [2:0]           wr_row,
    input  logic [127:0]         wr_data,

    input  logic                 cnt_valid,
    output logic                 cnt_ready,
    input  logic [SLOT_BITS-1:0] cnt_slot,
    input  logic [127:0]         cnt_data,

    output logic                 rel_valid,
    output logic [SLOT_BITS-1:0] rel_slot,

    input  logic                 ord_valid,
    input  logic [SLOT_BITS-1:0] ord_slot,

    output logic                 wave_valid,
    output logic [SKIP_BITS-1:0] wave_skips,
    output logic [8:0]           wave_rows,

    input  logic                 drn_pull,
    input  logic [SKIP_BITS-1:0] drn_skip,
    output logic                 drn_valid,
    output logic [127:0]         drn_data,
    output logic [4:0]           drn_lane,
    output logic [8:0]           drn_index,
    output logic                 drn_last,

    output logic                 err_write,
    output logic                 err_count,

    input  logic                 scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]           scan_out
);

    logic                         gated_clk;
    logic                         wake;

    logic                         write_valid_q;
    logic [SLOT_BITS-1:0]         write_slot_q;
    logic [4:0]                   write_lane_q;
    logic [2:0]                   write_row_q;
    logic [127:0]                 write_row_data_q;
    logic                         count_valid_q;
    logic [SLOT_BITS-1:0]         count_slot_q;
    logic [127:0]                 count_data_q;
    logic                         capture_enable;
    logic                         capture_clk;

    logic [WAVE_SLOTS-1:0]        write_hit;
    logic [7:0]                   write_address;
    logic [127:0]                 write_data;

    logic [WAVE_SLOTS-1:0][127:0] slot_counts;
    logic [WAVE_SLOTS-1:0]        slot_open;
    logic [WAVE_SLOTS-1:0]        slot_reportable;
    logic [WAVE_SLOTS-1:0]        slot_empty;
    logic [WAVE_SLOTS-1:0]        report_taken;
    logic [WAVE_SLOTS-1:0]        retire_mask;

    logic [WAVE_SLOTS-1:0]        select_slot;
    logic                         load_first;
    logic                         load_second;
    logic                         list_push;
    logic [SLOT_BITS-1:0]         list_slot;
    logic                         list_room;

    logic [31:0]                  lane_valid;
    logic [31:0][3:0]             lane_count;
    logic [31:0][4:0]             lane_empties;
    logic [8:0]                   wave_total;
    logic [4:0]                   last_position;

    logic [31:0][4:0]             packed_lane;
    logic [31:0][3:0]             packed_count;

    logic                         next_valid;
    logic [SLOT_BITS-1:0]         next_slot;
    logic [4:0]                   next_lane;
    logic [2:0]                   next_row;
    logic [8:0]                   next_index;
    logic                         next_last;
    logic                         issue;

    logic [WAVE_SLOTS-1:0]        sram_enable;
    logic [WAVE_SLOTS-1:0]        sram_write;
    logic [WAVE_SLOTS-1:0][7:0]   sram_address;
    logic [WAVE_SLOTS-1:0][127:0] sram_data;

    logic                         read_valid;
    logic [WAVE_SLOTS-1:0]        read_select;
    logic [4:0]                   read_lane;
    logic [8:0]                   read_index;
    logic                         read_last;
    logic [127:0]                 row_data;

    logic [2:0]                   fifo_count;
    logic                         retire_pull;
    logic [SKIP_BITS-1:0]         retire_skip;

    logic                         store_busy;
    logic                         order_busy;
    logic                         schedule_busy;
    logic                         drain_busy;
    logic                         fifo_busy;

    // Tie the chain outputs low until the layout flow stitches the chains
    assign scan_out = 2'b00;

    // Capture the core's writes and count words ahead of the root gate
    // The root gate then opens on a register, not on the ports, whose hold
    // and setup would otherwise share one path into the gate's enable. The
    // capture registers' own gate opens on a request or a captured valid, and
    // through reset, so that they stop with the slice idle.
    assign capture_enable = rst | wr_valid | cnt_valid | write_valid_q | count_valid_q;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (rst) begin
            write_valid_q <= 1'b0;
            count_valid_q <= 1'b0;
        end else begin
            write_valid_q <= wr_valid & wr_ready;
            count_valid_q <= cnt_valid & cnt_ready;
        end
    end

    always_ff @(posedge capture_clk) begin
        if (wr_valid & wr_ready) begin
            write_slot_q <= wr_slot;
            write_lane_q <= wr_lane;
            write_row_q  <= wr_row;
            write_row_data_q <= wr_data;
        end
    end

    always_ff @(posedge capture_clk) begin
        if (cnt_valid & cnt_ready) begin
            count_slot_q <= cnt_slot;
            count_data_q <= cnt_data;
        end
    end

    // Open the root gate on any captured request or any state that is not idle
    assign wake = write_valid_q | count_valid_q | ord_valid | drn_pull | (|drn_skip)
                | store_busy | order_busy | schedule_busy | drain_busy | fifo_busy | err_write;

    slice_clock_ctrl u_clock_ctrl (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .wake      (wake),
        .gated_clk (gated_clk)
    );

    slice_ingress #(
        .WAVE_SLOTS (WAVE_SLOTS)
    ) u_ingress (
        .clk           (gated_clk),
        .rst           (rst),
        .wr_valid      (write_valid_q),
        .wr_ready      (wr_ready),
        .wr_slot       (write_slot_q),
        .wr_lane       (write_lane_q),
        .wr_row        (write_row_q),
        .wr_data       (write_row_data_q),
        .slot_open     (slot_open),
        .write_hit     (write_hit),
        .write_address (write_address),
        .write_data    (write_data),
        .err_write     (err_write)
    );

    slice_count_store #(
        .WAVE_SLOTS (WAVE_SLOTS)
    ) u_count_store (
        .clk             (gated_clk),
        .rst             (rst),
        .cnt_valid       (count_valid_q),
        .cnt_ready       (cnt_ready),
        .cnt_slot        (count_slot_q),
        .cnt_data        (count_data_q),
        .err_count       (err_count),
        .write_hit       (write_hit),
        .report_taken    (report_taken),
        .retire_mask     (retire_mask),
        .rel_valid       (rel_valid),
        .rel_slot        (rel_slot),
        .slot_counts     (slot_counts),
        .slot_open       (slot_open),
        .slot_reportable (slot_reportable),
        .slot_empty      (slot_empty),
        .busy            (store_busy)
    );

    slice_order #(
        .WAVE_SLOTS (WAVE_SLOTS)
    ) u_order (
        .clk             (gated_clk),
        .rst             (rst),
        .ord_valid       (ord_valid),
        .ord_slot        (ord_slot),
        .slot_reportable (slot_reportable),
        .slot_empty      (slot_empty),
        .report_taken    (report_taken),
        .select_slot     (select_slot),
        .load_first      (load_first),
        .load_second     (load_second),
        .list_room       (list_room),
        .list_push       (list_push),
        .list_slot       (list_slot),
        .wave_total      (wave_total),
        .wave_valid      (wave_valid),
        .wave_skips      (wave_skips),
        .wave_rows       (wave_rows),
        .retire_pull     (retire_pull),
        .retire_skip     (retire_skip),
        .retire_mask     (retire_mask),
        .busy            (order_busy)
    );

    slice_prefix_sum #(
        .WAVE_SLOTS (WAVE_SLOTS)
    ) u_prefix_sum (
        .clk           (gated_clk),
        .select_slot   (select_slot),
        .slot_counts   (slot_counts),
        .load_first    (load_first),
        .load_second   (load_second),
        .lane_valid    (lane_valid),
        .lane_count    (lane_count),
        .lane_empties  (lane_empties),
        .wave_total    (wave_total),
        .last_position (last_position)
    );

    // Leave the packed valid bits open, because the schedule ends each list at its last
    // position
    /* verilator lint_off PINCONNECTEMPTY */
    slice_compactor u_compactor (
        .lane_valid   (lane_valid),
        .lane_count   (lane_count),
        .lane_empties (lane_empties),
        .packed_valid (),
        .packed_lane  (packed_lane),
        .packed_count (packed_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    slice_schedule #(
        .WAVE_SLOTS (WAVE_SLOTS)
    ) u_schedule (
        .clk          (gated_clk),
        .rst          (rst),
        .list_push    (list_push),
        .list_slot    (list_slot),
        .list_last    (last_position),
        .list_room    (list_room),
        .packed_lane  (packed_lane),
        .packed_count (packed_count),
        .next_valid   (next_valid),
        .next_slot    (next_slot),
        .next_lane    (next_lane),
        .next_row     (next_row),
        .next_index   (next_index),
        .next_last    (next_last),
        .issue        (issue),
        .busy         (schedule_busy)
    );

    slice_drain #(
        .WAVE_SLOTS (WAVE_SLOTS)
    ) u_drain (
        .clk           (gated_clk),
        .rst           (rst),
        .next_valid    (next_valid),
        .next_slot     (next_slot),
        .next_lane     (next_lane),
        .next_row      (next_row),
        .next_index    (next_index),
        .next_last     (next_last),
        .issue         (issue),
        .fifo_count    (fifo_count),
        .drn_pull      (drn_pull),
        .write_hit     (write_hit),
        .write_address (write_address),
        .sram_enable   (sram_enable),
        .sram_write    (sram_write),
        .sram_address  (sram_address),
        .read_valid    (read_valid),
        .read_select   (read_select),
        .read_lane     (read_lane),
        .read_index    (read_index),
        .read_last     (read_last),
        .busy          (drain_busy)
    );

    // One SRAM per slot
    for (genvar s = 0; s < WAVE_SLOTS; s++) begin : g_slot
        sram_256x128 u_sram (
            .clk        (gated_clk),
            .enable     (sram_enable[s]),
            .write      (sram_write[s]),
            .address    (sram_address[s]),
            .write_data (write_data),
            .read_data  (sram_data[s])
        );
    end

    slice_bank_select #(
        .WAVE_SLOTS (WAVE_SLOTS)
    ) u_bank_select (
        .sram_data   (sram_data),
        .read_select (read_select),
        .row_data    (row_data)
    );

    slice_out_fifo #(
        .WAVE_SLOTS (WAVE_SLOTS)
    ) u_out_fifo (
        .clk         (gated_clk),
        .rst         (rst),
        .write_valid (read_valid),
        .write_data  (row_data),
        .write_lane  (read_lane),
        .write_index (read_index),
        .write_last  (read_last),
        .fifo_count  (fifo_count),
        .drn_pull    (drn_pull),
        .drn_skip    (drn_skip),
        .drn_valid   (drn_valid),
        .drn_data    (drn_data),
        .drn_lane    (drn_lane),
        .drn_index   (drn_index),
        .drn_last    (drn_last),
        .retire_pull (retire_pull),
        .retire_skip (retire_skip),
        .retire_mask (retire_mask),
        .rel_valid   (rel_valid),
        .rel_slot    (rel_slot),
        .busy        (fifo_busy)
    );

endmodule
