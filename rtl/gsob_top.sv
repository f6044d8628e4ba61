// Geometry-shader output buffer top

// Take the slot count from the configuration
// The slices are hardened on their own, so their slot count comes from this define, which
// their own synthesis reads, and never from an override in the level above.
`ifndef GSOB_WAVE_SLOTS
`define GSOB_WAVE_SLOTS 8
`endif

module gsob_top #(
  parameter  int WAVE_SLOTS = `GSOB_WAVE_SLOTS,
  localparam int SW = $clog2(WAVE_SLOTS)
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           s_axi_aclk,
  input  logic           s_axi_aresetn,
  input  logic           core0_wr_valid,
  output logic           core0_wr_ready,
  input  logic [SW-1:0]  core0_wr_slot,
  input  logic [4:0]     core0_wr_lane,
  input  logic [2:0]     core0_wr_row,
  input  logic [127:0]   core0_wr_data,
  input  logic           core0_cnt_valid,
  output logic           core0_cnt_ready,
  input  logic [SW-1:0]  core0_cnt_slot,
  input  logic [127:0]   core0_cnt_data,
  output logic           core0_rel_valid,
  output logic [SW-1:0]  core0_rel_slot,
  input  logic           core1_wr_valid,
  output logic           core1_wr_ready,
  input  logic [SW-1:0]  core1_wr_slot,
  input  logic [4:0]     core1_wr_lane,
  input  logic [2:0]     core1_wr_row,
  input  logic [127:0]   core1_wr_data,
  input  logic           core1_cnt_valid,
  output logic           core1_cnt_ready,
  input  logic [SW-1:0]  core1_cnt_slot,
  input  logic [127:0]   core1_cnt_data,
  output logic           core1_rel_valid,
  output logic [SW-1:0]  core1_rel_slot,
  input  logic           core2_wr_valid,
  output logic           core2_wr_ready,
  input  logic [SW-1:0]  core2_wr_slot,
  input  logic [4:0]     core2_wr_lane,
  input  logic [2:0]     core2_wr_row,
  input  logic [127:0]   core2_wr_data,
  input  logic           core2_cnt_valid,
  output logic           core2_cnt_ready,
  input  logic [SW-1:0]  core2_cnt_slot,
  input  logic [127:0]   core2_cnt_data,
  output logic           core2_rel_valid,
  output logic [SW-1:0]  core2_rel_slot,
  input  logic           core3_wr_valid,
  output logic           core3_wr_ready,
  input  logic [SW-1:0]  core3_wr_slot,
  input  logic [4:0]     core3_wr_lane,
  input  logic [2:0]     core3_wr_row,
  input  logic [127:0]   core3_wr_data,
  input  logic           core3_cnt_valid,
  output logic           core3_cnt_ready,
  input  logic [SW-1:0]  core3_cnt_slot,
  input  logic [127:0]   core3_cnt_data,
  output logic           core3_rel_valid,
  output logic [SW-1:0]  core3_rel_slot,
  input  logic           core4_wr_valid,
  output logic           core4_wr_ready,
  input  logic [SW-1:0]  core4_wr_slot,
  input  logic [4:0]     core4_wr_lane,
  input  logic [2:0]     core4_wr_row,
  input  logic [127:0]   core4_wr_data,
  input  logic           core4_cnt_valid,
  output logic           core4_cnt_ready,
  input  logic [SW-1:0]  core4_cnt_slot,
  input  logic [127:0]   core4_cnt_data,
  output logic           core4_rel_valid,
  output logic [SW-1:0]  core4_rel_slot,
  input  logic           core5_wr_valid,
  output logic           core5_wr_ready,
  input  logic [SW-1:0]  core5_wr_slot,
  input  logic [4:0]     core5_wr_lane,
  input  logic [2:0]     core5_wr_row,
  input  logic [127:0]   core5_wr_data,
  input  logic           core5_cnt_valid,
  output logic           core5_cnt_ready,
  input  logic [SW-1:0]  core5_cnt_slot,
  input  logic [127:0]   core5_cnt_data,
  output logic           core5_rel_valid,
  output logic [SW-1:0]  core5_rel_slot,
  input  logic           core6_wr_valid,
  output logic           core6_wr_ready,
  input  logic [SW-1:0]  core6_wr_slot,
  input  logic [4:0]     core6_wr_lane,
  input  logic [2:0]     core6_wr_row,
  input  logic [127:0]   core6_wr_data,
  input  logic           core6_cnt_valid,
  output logic           core6_cnt_ready,
  input  logic [SW-1:0]  core6_cnt_slot,
  input  logic [127:0]   core6_cnt_data,
  output logic           core6_rel_valid,
  output logic [SW-1:0]  core6_rel_slot,
  input  logic           core7_wr_valid,
  output logic           core7_wr_ready,
  input  logic [SW-1:0]  core7_wr_slot,
  input  logic [4:0]     core7_wr_lane,
  input  logic [2:0]     core7_wr_row,
  input  logic [127:0]   core7_wr_data,
  input  logic           core7_cnt_valid,
  output logic           core7_cnt_ready,
  input  logic [SW-1:0]  core7_cnt_slot,
  input  logic [127:0]   core7_cnt_data,
  output logic           core7_rel_valid,
  output logic [SW-1:0]  core7_rel_slot,
  input  logic           ord_valid,
  output logic           ord_ready,
  input  logic [2:0]     ord_slice,
  input  logic [SW-1:0]  ord_slot,
  output logic           out_valid,
  input  logic           out_ready,
  output logic [127:0]   out_data,
  output logic [4:0]     out_lane,
  output logic           out_last,
  output logic [31:0]    out_vertex,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  input  logic           scan_en,
  input  logic [17:0]    scan_in,
  output logic [17:0]    scan_out
);

  localparam int KW = $clog2(WAVE_SLOTS + 1);
  localparam int QD = 8 * WAVE_SLOTS;
  localparam int PW = $clog2(QD + 2) + 1;
  localparam int CW = $clog2(QD + 1);

  // Clocks and resets
  logic                                core_rst;
  logic                                axi_rst;
  logic [7:0]                          slice_rst;
  logic                                core_ready;
  logic [7:0]                          core_port_enable;
  logic                                out_port_enable;
  logic                                axi_port_enable;
  logic                                datapath_clk;
  logic                                datapath_enable;

  // Slice ports
  logic [7:0]                          slice_wr_ready;
  logic [7:0]                          slice_cnt_ready;
  logic [7:0]                          slice_rel_valid;
  logic [7:0][SW-1:0]                  slice_rel_slot;
  logic [7:0]                          slice_ord_valid;
  logic [7:0][SW-1:0]                  slice_ord_slot;
  logic [7:0]                          wave_valid;
  logic [7:0][KW-1:0]                  wave_skips;
  logic [7:0][8:0]                     wave_rows;
  logic [7:0]                          wave_valid_q;
  logic [7:0][KW-1:0]                  wave_skips_q;
  logic [7:0][8:0]                     wave_rows_q;
  logic [7:0]                          report_valid;
  logic [7:0]                          drn_pull;
  logic [7:0][KW-1:0]                  drn_skip;
  logic [7:0]                          drn_valid;
  logic [7:0][127:0]                   drn_data;
  logic [7:0][4:0]                     drn_lane;
  logic [7:0][8:0]                     drn_index;
  logic [7:0]                          drn_last;
  logic [7:0]                          err_write;
  logic [7:0]                          err_count;

  // Queue, status and drain
  logic                                ord_ready_q;
  logic [7:0][WAVE_SLOTS-1:0]          token_live;
  logic [PW-1:0]                       head_pos;
  logic [PW-1:0]                       tail_pos;
  logic                                push_valid;
  logic [2:0]                          push_slice;
  logic [SW-1:0]                       push_slot;
  logic                                push_head;
  logic                                order_error;
  logic [CW-1:0]                       token_count;
  logic [7:0]                          head_wait;
  logic                                count_head;
  logic [7:0]                          pop_win;
  logic [7:0]                          pop_fresh;
  logic [2:0]                          head_slice;
  logic [PW-1:0]                       other_pos;
  logic [7:0]                          stop_fresh;
  logic [7:0]                          fresh_live;
  logic [7:0][PW-1:0]                  fresh_pos;
  logic [7:0][SW-1:0]                  stop_index;
  logic [7:0][SW-1:0]                  back_index;
  logic [7:0][SW-1:0]                  unreported_index;
  logic [PW-1:0]                       popped_pos;
  logic [7:0]                          late_slices;
  logic [7:0]                          late_exclude;
  logic [7:0]                          stop_valid;
  logic [7:0][PW-1:0]                  stop_pos;
  logic [7:0]                          stop_counted;
  logic [7:0]                          stop_empty;
  logic [7:0][8:0]                     stop_rows;
  logic [7:0][WAVE_SLOTS-1:0]          entry_valid;
  logic [7:0][WAVE_SLOTS-1:0][PW-1:0]  entry_pos;
  logic [7:0]                          next_win;
  logic                                next_none;
  logic [PW-1:0]                       next_pos;
  logic [7:0][KW-1:0]                  run_count;
  logic [7:0][KW-1:0]                  late_count;
  logic                                credits_full;
  logic                                ctrl_write;
  logic                                ctrl_value;

  // Merge and output
  logic [3:0]                          merge_valid;
  logic [3:0][127:0]                   merge_data;
  logic [3:0][4:0]                     merge_lane;
  logic [3:0][8:0]                     merge_index;
  logic [3:0]                          merge_last;
  logic [31:0]                         row_vertex;
  logic [31:0]                         vertex_base;
  logic                                vertex_load;
  logic                                vertex_write;
  logic                                out_valid_q;
  logic                                out_last_q;
  logic                                out_transfer;
  logic [31:0]                         rows_out;
  logic [31:0]                         waves_out;
  logic                                idle;
  logic                                axi_awready;
  logic                                axi_wready;
  logic                                axi_bvalid;
  logic                                axi_arready;
  logic                                axi_rvalid;
  logic                                scan_in_unused;

  // Reset synchronizers, slice resets and top clock gates
  top_clock_reset #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
    .scan_en         (scan_en),
    .datapath_enable (datapath_enable),
    .core_rst        (core_rst),
    .axi_rst         (axi_rst),
    .slice_rst       (slice_rst),
    .core_ready      (core_ready),
    .datapath_clk    (datapath_clk)
  );

  // Stop on a slot count that the slices do not share
  if (WAVE_SLOTS != `GSOB_WAVE_SLOTS) begin : g_slot_count
    $fatal(1, "WAVE_SLOTS is %0d but the slices have %0d: set the slot count with GSOB_WAVE_SLOTS",
           WAVE_SLOTS, `GSOB_WAVE_SLOTS);
  end

  // Slices
  gsob_slice u_slice0 (
    .clk        (clk),
    .rst        (slice_rst[0]),
    .wr_valid   (core0_wr_valid),
    .wr_ready   (slice_wr_ready[0]),
    .wr_slot    (core0_wr_slot),
    .wr_lane    (core0_wr_lane),
    .wr_row     (core0_wr_row),
    .wr_data    (core0_wr_data),
    .cnt_valid  (core0_cnt_valid),
    .cnt_ready  (slice_cnt_ready[0]),
    .cnt_slot   (core0_cnt_slot),
    .cnt_data   (core0_cnt_data),
    .rel_valid  (slice_rel_valid[0]),
    .rel_slot   (slice_rel_slot[0]),
    .ord_valid  (slice_ord_valid[0]),
    .ord_slot   (slice_ord_slot[0]),
    .wave_valid (wave_valid[0]),
    .wave_skips (wave_skips[0]),
    .wave_rows  (wave_rows[0]),
    .drn_pull   (drn_pull[0]),
    .drn_skip   (drn_skip[0]),
    .drn_valid  (drn_valid[0]),
    .drn_data   (drn_data[0]),
    .drn_lane   (drn_lane[0]),
    .drn_index  (drn_index[0]),
    .drn_last   (drn_last[0]),
    .err_write  (err_write[0]),
    .err_count  (err_count[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  gsob_slice u_slice1 (
    .clk        (clk),
    .rst        (slice_rst[1]),
    .wr_valid   (core1_wr_valid),
    .wr_ready   (slice_wr_ready[1]),
    .wr_slot    (core1_wr_slot),
    .wr_lane    (core1_wr_lane),
    .wr_row     (core1_wr_row),
    .wr_data    (core1_wr_data),
    .cnt_valid  (core1_cnt_valid),
    .cnt_ready  (slice_cnt_ready[1]),
    .cnt_slot   (core1_cnt_slot),
    .cnt_data   (core1_cnt_data),
    .rel_valid  (slice_rel_valid[1]),
    .rel_slot   (slice_rel_slot[1]),
    .ord_valid  (slice_ord_valid[1]),
    .ord_slot   (slice_ord_slot[1]),
    .wave_valid (wave_valid[1]),
    .wave_skips (wave_skips[1]),
    .wave_rows  (wave_rows[1]),
    .drn_pull   (drn_pull[1]),
    .drn_skip   (drn_skip[1]),
    .drn_valid  (drn_valid[1]),
    .drn_data   (drn_data[1]),
    .drn_lane   (drn_lane[1]),
    .drn_index  (drn_index[1]),
    .drn_last   (drn_last[1]),
    .err_write  (err_write[1]),
    .err_count  (err_count[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  gsob_slice u_slice2 (
    .clk        (clk),
    .rst        (slice_rst[2]),
    .wr_valid   (core2_wr_valid),
    .wr_ready   (slice_wr_ready[2]),
    .wr_slot    (core2_wr_slot),
    .wr_lane    (core2_wr_lane),
    .wr_row     (core2_wr_row),
    .wr_data    (core2_wr_data),
    .cnt_valid  (core2_cnt_valid),
    .cnt_ready  (slice_cnt_ready[2]),
    .cnt_slot   (core2_cnt_slot),
    .cnt_data   (core2_cnt_data),
    .rel_valid  (slice_rel_valid[2]),
    .rel_slot   (slice_rel_slot[2]),
    .ord_valid  (slice_ord_valid[2]),
    .ord_slot   (slice_ord_slot[2]),
    .wave_valid (wave_valid[2]),
    .wave_skips (wave_skips[2]),
    .wave_rows  (wave_rows[2]),
    .drn_pull   (drn_pull[2]),
    .drn_skip   (drn_skip[2]),
    .drn_valid  (drn_valid[2]),
    .drn_data   (drn_data[2]),
    .drn_lane   (drn_lane[2]),
    .drn_index  (drn_index[2]),
    .drn_last   (drn_last[2]),
    .err_write  (err_write[2]),
    .err_count  (err_count[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  gsob_slice u_slice3 (
    .clk        (clk),
    .rst        (slice_rst[3]),
    .wr_valid   (core3_wr_valid),
    .wr_ready   (slice_wr_ready[3]),
    .wr_slot    (core3_wr_slot),
    .wr_lane    (core3_wr_lane),
    .wr_row     (core3_wr_row),
    .wr_data    (core3_wr_data),
    .cnt_valid  (core3_cnt_valid),
    .cnt_ready  (slice_cnt_ready[3]),
    .cnt_slot   (core3_cnt_slot),
    .cnt_data   (core3_cnt_data),
    .rel_valid  (slice_rel_valid[3]),
    .rel_slot   (slice_rel_slot[3]),
    .ord_valid  (slice_ord_valid[3]),
    .ord_slot   (slice_ord_slot[3]),
    .wave_valid (wave_valid[3]),
    .wave_skips (wave_skips[3]),
    .wave_rows  (wave_rows[3]),
    .drn_pull   (drn_pull[3]),
    .drn_skip   (drn_skip[3]),
    .drn_valid  (drn_valid[3]),
    .drn_data   (drn_data[3]),
    .drn_lane   (drn_lane[3]),
    .drn_index  (drn_index[3]),
    .drn_last   (drn_last[3]),
    .err_write  (err_write[3]),
    .err_count  (err_count[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  gsob_slice u_slice4 (
    .clk        (clk),
    .rst        (slice_rst[4]),
    .wr_valid   (core4_wr_valid),
    .wr_ready   (slice_wr_ready[4]),
    .wr_slot    (core4_wr_slot),
    .wr_lane    (core4_wr_lane),
    .wr_row     (core4_wr_row),
    .wr_data    (core4_wr_data),
    .cnt_valid  (core4_cnt_valid),
    .cnt_ready  (slice_cnt_ready[4]),
    .cnt_slot   (core4_cnt_slot),
    .cnt_data   (core4_cnt_data),
    .rel_valid  (slice_rel_valid[4]),
    .rel_slot   (slice_rel_slot[4]),
    .ord_valid  (slice_ord_valid[4]),
    .ord_slot   (slice_ord_slot[4]),
    .wave_valid (wave_valid[4]),
    .wave_skips (wave_skips[4]),
    .wave_rows  (wave_rows[4]),
    .drn_pull   (drn_pull[4]),
    .drn_skip   (drn_skip[4]),
    .drn_valid  (drn_valid[4]),
    .drn_data   (drn_data[4]),
    .drn_lane   (drn_lane[4]),
    .drn_index  (drn_index[4]),
    .drn_last   (drn_last[4]),
    .err_write  (err_write[4]),
    .err_count  (err_count[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  gsob_slice u_slice5 (
    .clk        (clk),
    .rst        (slice_rst[5]),
    .wr_valid   (core5_wr_valid),
    .wr_ready   (slice_wr_ready[5]),
    .wr_slot    (core5_wr_slot),
    .wr_lane    (core5_wr_lane),
    .wr_row     (core5_wr_row),
    .wr_data    (core5_wr_data),
    .cnt_valid  (core5_cnt_valid),
    .cnt_ready  (slice_cnt_ready[5]),
    .cnt_slot   (core5_cnt_slot),
    .cnt_data   (core5_cnt_data),
    .rel_valid  (slice_rel_valid[5]),
    .rel_slot   (slice_rel_slot[5]),
    .ord_valid  (slice_ord_valid[5]),
    .ord_slot   (slice_ord_slot[5]),
    .wave_valid (wave_valid[5]),
    .wave_skips (wave_skips[5]),
    .wave_rows  (wave_rows[5]),
    .drn_pull   (drn_pull[5]),
    .drn_skip   (drn_skip[5]),
    .drn_valid  (drn_valid[5]),
    .drn_data   (drn_data[5]),
    .drn_lane   (drn_lane[5]),
    .drn_index  (drn_index[5]),
    .drn_last   (drn_last[5]),
    .err_write  (err_write[5]),
    .err_count  (err_count[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  gsob_slice u_slice6 (
    .clk        (clk),
    .rst        (slice_rst[6]),
    .wr_valid   (core6_wr_valid),
    .wr_ready   (slice_wr_ready[6]),
    .wr_slot    (core6_wr_slot),
    .wr_lane    (core6_wr_lane),
    .wr_row     (core6_wr_row),
    .wr_data    (core6_wr_data),
    .cnt_valid  (core6_cnt_valid),
    .cnt_ready  (slice_cnt_ready[6]),
    .cnt_slot   (core6_cnt_slot),
    .cnt_data   (core6_cnt_data),
    .rel_valid  (slice_rel_valid[6]),
    .rel_slot   (slice_rel_slot[6]),
    .ord_valid  (slice_ord_valid[6]),
    .ord_slot   (slice_ord_slot[6]),
    .wave_valid (wave_valid[6]),
    .wave_skips (wave_skips[6]),
    .wave_rows  (wave_rows[6]),
    .drn_pull   (drn_pull[6]),
    .drn_skip   (drn_skip[6]),
    .drn_valid  (drn_valid[6]),
    .drn_data   (drn_data[6]),
    .drn_lane   (drn_lane[6]),
    .drn_index  (drn_index[6]),
    .drn_last   (drn_last[6]),
    .err_write  (err_write[6]),
    .err_count  (err_count[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  gsob_slice u_slice7 (
    .clk        (clk),
    .rst        (slice_rst[7]),
    .wr_valid   (core7_wr_valid),
    .wr_ready   (slice_wr_ready[7]),
    .wr_slot    (core7_wr_slot),
    .wr_lane    (core7_wr_lane),
    .wr_row     (core7_wr_row),
    .wr_data    (core7_wr_data),
    .cnt_valid  (core7_cnt_valid),
    .cnt_ready  (slice_cnt_ready[7]),
    .cnt_slot   (core7_cnt_slot),
    .cnt_data   (core7_cnt_data),
    .rel_valid  (slice_rel_valid[7]),
    .rel_slot   (slice_rel_slot[7]),
    .ord_valid  (slice_ord_valid[7]),
    .ord_slot   (slice_ord_slot[7]),
    .wave_valid (wave_valid[7]),
    .wave_skips (wave_skips[7]),
    .wave_rows  (wave_rows[7]),
    .drn_pull   (drn_pull[7]),
    .drn_skip   (drn_skip[7]),
    .drn_valid  (drn_valid[7]),
    .drn_data   (drn_data[7]),
    .drn_lane   (drn_lane[7]),
    .drn_index  (drn_index[7]),
    .drn_last   (drn_last[7]),
    .err_write  (err_write[7]),
    .err_count  (err_count[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // Hold the core valid and ready outputs low through reset
  // The registers behind these ports reset on a clock edge, so a pulse on rst_n between two
  // edges leaves them set. Each core's ports, and the order and output ports, open on the edge
  // after the synchronized reset is released, from a register of their own beside their pins,
  // and the slices' own ready and release registers stay low until the slices leave their reset.
  for (genvar i = 0; i < 8; i++) begin : g_core_port
    port_release #(
      .WAVE_SLOTS (WAVE_SLOTS)
    ) u_core_port_release (
      .clk    (clk),
      .rst_n  (rst_n),
      .rst    (core_rst),
      .enable (core_port_enable[i])
    );
  end

  port_release #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_out_port_release (
    .clk    (clk),
    .rst_n  (rst_n),
    .rst    (core_rst),
    .enable (out_port_enable)
  );

  assign core0_wr_ready  = slice_wr_ready[0] && core_port_enable[0];
  assign core0_cnt_ready = slice_cnt_ready[0] && core_port_enable[0];
  assign core0_rel_valid = slice_rel_valid[0] && core_port_enable[0];
  assign core0_rel_slot  = slice_rel_slot[0];
  assign core1_wr_ready  = slice_wr_ready[1] && core_port_enable[1];
  assign core1_cnt_ready = slice_cnt_ready[1] && core_port_enable[1];
  assign core1_rel_valid = slice_rel_valid[1] && core_port_enable[1];
  assign core1_rel_slot  = slice_rel_slot[1];
  assign core2_wr_ready  = slice_wr_ready[2] && core_port_enable[2];
  assign core2_cnt_ready = slice_cnt_ready[2] && core_port_enable[2];
  assign core2_rel_valid = slice_rel_valid[2] && core_port_enable[2];
  assign core2_rel_slot  = slice_rel_slot[2];
  assign core3_wr_ready  = slice_wr_ready[3] && core_port_enable[3];
  assign core3_cnt_ready = slice_cnt_ready[3] && core_port_enable[3];
  assign core3_rel_valid = slice_rel_valid[3] && core_port_enable[3];
  assign core3_rel_slot  = slice_rel_slot[3];
  assign core4_wr_ready  = slice_wr_ready[4] && core_port_enable[4];
  assign core4_cnt_ready = slice_cnt_ready[4] && core_port_enable[4];
  assign core4_rel_valid = slice_rel_valid[4] && core_port_enable[4];
  assign core4_rel_slot  = slice_rel_slot[4];
  assign core5_wr_ready  = slice_wr_ready[5] && core_port_enable[5];
  assign core5_cnt_ready = slice_cnt_ready[5] && core_port_enable[5];
  assign core5_rel_valid = slice_rel_valid[5] && core_port_enable[5];
  assign core5_rel_slot  = slice_rel_slot[5];
  assign core6_wr_ready  = slice_wr_ready[6] && core_port_enable[6];
  assign core6_cnt_ready = slice_cnt_ready[6] && core_port_enable[6];
  assign core6_rel_valid = slice_rel_valid[6] && core_port_enable[6];
  assign core6_rel_slot  = slice_rel_slot[6];
  assign core7_wr_ready  = slice_wr_ready[7] && core_port_enable[7];
  assign core7_cnt_ready = slice_cnt_ready[7] && core_port_enable[7];
  assign core7_rel_valid = slice_rel_valid[7] && core_port_enable[7];
  assign core7_rel_slot  = slice_rel_slot[7];

  // Capture the slice reports
  // The reports cross the channel in a cycle of their own, so these registers load every cycle
  // with no logic or reset before them. Their valid bits count only once the slices are out of
  // reset, because a report sent as a short core reset begins can still be captured after it.
  always_ff @(posedge clk) begin
    wave_valid_q <= wave_valid;
    wave_skips_q <= wave_skips;
    wave_rows_q  <= wave_rows;
  end

  assign report_valid = core_ready ? wave_valid_q : '0;

  // Order queue
  top_order_queue #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_order_queue (
    .clk             (clk),
    .rst             (core_rst),
    .core_ready      (core_ready),
    .ord_valid       (ord_valid),
    .ord_ready       (ord_ready_q),
    .ord_slice       (ord_slice),
    .ord_slot        (ord_slot),
    .token_live      (token_live),
    .head_pos        (head_pos),
    .credits_full    (credits_full),
    .push_valid      (push_valid),
    .push_slice      (push_slice),
    .push_slot       (push_slot),
    .tail_pos        (tail_pos),
    .slice_ord_valid (slice_ord_valid),
    .slice_ord_slot  (slice_ord_slot),
    .order_error     (order_error),
    .token_count     (token_count),
    .idle            (idle)
  );

  assign ord_ready = ord_ready_q && out_port_enable;

  // Wave status
  top_wave_status #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_wave_status (
    .clk          (clk),
    .rst          (core_rst),
    .wave_valid   (report_valid),
    .wave_skips   (wave_skips_q),
    .wave_rows    (wave_rows_q),
    .push_valid   (push_valid),
    .push_slice   (push_slice),
    .push_slot    (push_slot),
    .push_pos     (tail_pos),
    .push_head    (push_head),
    .head_wait    (head_wait),
    .pop_win      (pop_win),
    .pop_fresh    (pop_fresh),
    .head_pos     (head_pos),
    .rel_valid    (slice_rel_valid),
    .rel_slot     (slice_rel_slot),
    .stop_valid   (stop_valid),
    .stop_pos     (stop_pos),
    .stop_counted (stop_counted),
    .stop_empty   (stop_empty),
    .stop_rows    (stop_rows),
    .stop_fresh   (stop_fresh),
    .fresh_live   (fresh_live),
    .fresh_pos    (fresh_pos),
    .stop_index   (stop_index),
    .back_index   (back_index),
    .unreported_index(unreported_index),
    .entry_valid  (entry_valid),
    .entry_pos    (entry_pos),
    .token_live   (token_live)
  );

  // Scout
  top_scout #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_scout (
    .stop_valid   (stop_valid),
    .stop_pos     (stop_pos),
    .entry_valid  (entry_valid),
    .entry_pos    (entry_pos),
    .head_pos     (head_pos),
    .tail_pos     (tail_pos),
    .count_head   (count_head),
    .head_slice   (head_slice),
    .popped_pos   (popped_pos),
    .late_slices  (late_slices),
    .late_exclude (late_exclude),
    .next_win     (next_win),
    .next_none    (next_none),
    .next_pos     (next_pos),
    .other_pos    (other_pos),
    .run_count    (run_count),
    .late_count   (late_count)
  );

  // Drain select
  top_drain_select #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_drain_select (
    .clk             (clk),
    .rst             (core_rst),
    .ctrl_write      (ctrl_write),
    .ctrl_value      (ctrl_value),
    .next_win        (next_win),
    .next_none       (next_none),
    .next_pos        (next_pos),
    .other_pos       (other_pos),
    .entry_valid     (entry_valid),
    .entry_pos       (entry_pos),
    .stop_fresh      (stop_fresh),
    .fresh_live      (fresh_live),
    .stop_index      (stop_index),
    .back_index      (back_index),
    .unreported_index(unreported_index),
    .fresh_pos       (fresh_pos),
    .run_count       (run_count),
    .late_count      (late_count),
    .stop_counted    (stop_counted),
    .stop_empty      (stop_empty),
    .stop_rows       (stop_rows),
    .wave_valid      (report_valid),
    .wave_skips      (wave_skips_q),
    .wave_rows       (wave_rows_q),
    .push_valid      (push_valid),
    .push_slice      (push_slice),
    .out_transfer    (out_transfer),
    .head_pos        (head_pos),
    .count_head      (count_head),
    .popped_pos      (popped_pos),
    .late_slices     (late_slices),
    .late_exclude    (late_exclude),
    .head_wait       (head_wait),
    .head_slice      (head_slice),
    .pop_win         (pop_win),
    .pop_fresh       (pop_fresh),
    .push_head       (push_head),
    .drn_pull        (drn_pull),
    .drn_skip        (drn_skip),
    .credits_full    (credits_full),
    .datapath_enable (datapath_enable)
  );

  // Merge stages, west to east
  top_merge #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_merge0 (
    .clk         (datapath_clk),
    .rst         (core_rst),
    .north_valid (drn_valid[0]),
    .north_data  (drn_data[0]),
    .north_lane  (drn_lane[0]),
    .north_index (drn_index[0]),
    .north_last  (drn_last[0]),
    .south_valid (drn_valid[4]),
    .south_data  (drn_data[4]),
    .south_lane  (drn_lane[4]),
    .south_index (drn_index[4]),
    .south_last  (drn_last[4]),
    .west_valid  (1'b0),
    .west_data   (128'b0),
    .west_lane   (5'b0),
    .west_index  (9'b0),
    .west_last   (1'b0),
    .east_valid  (merge_valid[0]),
    .east_data   (merge_data[0]),
    .east_lane   (merge_lane[0]),
    .east_index  (merge_index[0]),
    .east_last   (merge_last[0])
  );

  top_merge #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_merge1 (
    .clk         (datapath_clk),
    .rst         (core_rst),
    .north_valid (drn_valid[1]),
    .north_data  (drn_data[1]),
    .north_lane  (drn_lane[1]),
    .north_index (drn_index[1]),
    .north_last  (drn_last[1]),
    .south_valid (drn_valid[5]),
    .south_data  (drn_data[5]),
    .south_lane  (drn_lane[5]),
    .south_index (drn_index[5]),
    .south_last  (drn_last[5]),
    .west_valid  (merge_valid[0]),
    .west_data   (merge_data[0]),
    .west_lane   (merge_lane[0]),
    .west_index  (merge_index[0]),
    .west_last   (merge_last[0]),
    .east_valid  (merge_valid[1]),
    .east_data   (merge_data[1]),
    .east_lane   (merge_lane[1]),
    .east_index  (merge_index[1]),
    .east_last   (merge_last[1])
  );

  top_merge #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_merge2 (
    .clk         (datapath_clk),
    .rst         (core_rst),
    .north_valid (drn_valid[2]),
    .north_data  (drn_data[2]),
    .north_lane  (drn_lane[2]),
    .north_index (drn_index[2]),
    .north_last  (drn_last[2]),
    .south_valid (drn_valid[6]),
    .south_data  (drn_data[6]),
    .south_lane  (drn_lane[6]),
    .south_index (drn_index[6]),
    .south_last  (drn_last[6]),
    .west_valid  (merge_valid[1]),
    .west_data   (merge_data[1]),
    .west_lane   (merge_lane[1]),
    .west_index  (merge_index[1]),
    .west_last   (merge_last[1]),
    .east_valid  (merge_valid[2]),
    .east_data   (merge_data[2]),
    .east_lane   (merge_lane[2]),
    .east_index  (merge_index[2]),
    .east_last   (merge_last[2])
  );

  top_merge #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_merge3 (
    .clk         (datapath_clk),
    .rst         (core_rst),
    .north_valid (drn_valid[3]),
    .north_data  (drn_data[3]),
    .north_lane  (drn_lane[3]),
    .north_index (drn_index[3]),
    .north_last  (drn_last[3]),
    .south_valid (drn_valid[7]),
    .south_data  (drn_data[7]),
    .south_lane  (drn_lane[7]),
    .south_index (drn_index[7]),
    .south_last  (drn_last[7]),
    .west_valid  (merge_valid[2]),
    .west_data   (merge_data[2]),
    .west_lane   (merge_lane[2]),
    .west_index  (merge_index[2]),
    .west_last   (merge_last[2]),
    .east_valid  (merge_valid[3]),
    .east_data   (merge_data[3]),
    .east_lane   (merge_lane[3]),
    .east_index  (merge_index[3]),
    .east_last   (merge_last[3])
  );

  // Vertex offset
  top_vertex_offset #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_vertex_offset (
    .clk          (clk),
    .rst          (core_rst),
    .s_axi_aclk   (s_axi_aclk),
    .row_valid    (merge_valid[3]),
    .row_index    (merge_index[3]),
    .row_last     (merge_last[3]),
    .write_load   (vertex_load),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .write_pulse  (vertex_write),
    .row_vertex   (row_vertex),
    .base_value   (vertex_base)
  );

  // Output stage
  top_out_stage #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_out_stage (
    .clk          (clk),
    .fifo_clk     (datapath_clk),
    .rst          (core_rst),
    .row_valid    (merge_valid[3]),
    .row_data     (merge_data[3]),
    .row_lane     (merge_lane[3]),
    .row_last     (merge_last[3]),
    .row_vertex   (row_vertex),
    .out_ready    (out_ready),
    .out_valid    (out_valid_q),
    .out_data     (out_data),
    .out_lane     (out_lane),
    .out_last     (out_last_q),
    .out_vertex   (out_vertex),
    .out_transfer (out_transfer),
    .rows_out     (rows_out),
    .waves_out    (waves_out)
  );

  assign out_valid = out_valid_q && out_port_enable;
  assign out_last  = out_last_q && out_port_enable;

  // AXI registers
  top_axi_regs #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_axi_regs (
    .s_axi_aclk    (s_axi_aclk),
    .axi_rst       (axi_rst),
    .clk           (clk),
    .core_rst      (core_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .err_write     (err_write),
    .err_count     (err_count),
    .order_error   (order_error),
    .rows_out      (rows_out),
    .waves_out     (waves_out),
    .token_count   (7'(token_count)),
    .idle          (idle),
    .vertex_base   (vertex_base),
    .ctrl_write    (ctrl_write),
    .ctrl_value    (ctrl_value),
    .vertex_load   (vertex_load),
    .vertex_write  (vertex_write)
  );

  // Hold the AXI valid and ready outputs low through reset, opened as the core's are
  port_release #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) u_axi_port_release (
    .clk    (s_axi_aclk),
    .rst_n  (s_axi_aresetn),
    .rst    (axi_rst),
    .enable (axi_port_enable)
  );

  assign s_axi_awready = axi_awready && axi_port_enable;
  assign s_axi_wready  = axi_wready && axi_port_enable;
  assign s_axi_bvalid  = axi_bvalid && axi_port_enable;
  assign s_axi_arready = axi_arready && axi_port_enable;
  assign s_axi_rvalid  = axi_rvalid && axi_port_enable;

  // Tie off the top chains until they are stitched in the layout
  assign scan_out[17:16] = 2'b00;
  assign scan_in_unused  = ^scan_in[17:16];

endmodule
