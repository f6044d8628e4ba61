// AXI4-Lite registers

module top_axi_regs #(
  parameter int WAVE_SLOTS = 8
) (
  input  logic        s_axi_aclk,
  input  logic        axi_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // The upper bytes are written only to VERTEX_BASE, whose copy the vertex offset keeps
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic [7:0]  err_write,
  input  logic [7:0]  err_count,
  input  logic        order_error,
  input  logic [31:0] rows_out,
  input  logic [31:0] waves_out,
  input  logic [6:0]  token_count,
  input  logic        idle,
  input  logic [31:0] vertex_base,
  output logic        ctrl_write,
  output logic        ctrl_value,
  output logic        vertex_load,
  output logic        vertex_write
);

  localparam logic [9:0] ID_WORD          = 10'h000;
  localparam logic [9:0] CTRL_WORD        = 10'h001;
  localparam logic [9:0] VERTEX_BASE_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD      = 10'h003;
  localparam logic [9:0] ERR_WORD         = 10'h004;
  localparam logic [9:0] ROWS_OUT_WORD    = 10'h005;
  localparam logic [9:0] WAVES_OUT_WORD   = 10'h006;

  localparam logic [31:0] ID_VALUE = {16'h4753, 8'h00, 8'(WAVE_SLOTS)};

  // AXI domain
  logic        axi_hold_q;
  logic        reset_flag_q;
  logic        awready_q;
  logic        write_wait_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        toggle_q;
  logic [2:0]  write_select_q;
  logic [16:0] write_data_q;
  logic [2:0]  write_strobe_q;
  logic        axi_ctrl_q;
  logic        write;
  logic        read;
  logic        rvalid_next;
  logic [2:0]  write_select;
  logic [31:0] read_value;

  // Core domain
  logic        toggle_seen_q;
  logic        core_ctrl_q;
  logic [16:0] err_q;
  logic        pulse;
  logic [16:0] err_clear;
  logic [16:0] err_set;

  // Keep a registered copy of the AXI reset for the toggle
  always_ff @(posedge s_axi_aclk) begin
    axi_hold_q   <= axi_rst;
    reset_flag_q <= axi_hold_q;
  end

  // Accept AW and W together, answer one cycle after the core took the write
  // Leave out the edges in reset, where the top holds the port's ready low but awready_q
  // has not yet been cleared, so that no write is taken that the host did not see accepted.
  assign write = awready_q && !axi_rst && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      awready_q    <= 1'b0;
      write_wait_q <= 1'b0;
      bvalid_q     <= 1'b0;
    end else begin
      awready_q    <= !awready_q && s_axi_awvalid && s_axi_wvalid && !write_wait_q && !bvalid_q;
      write_wait_q <= write;
      if (write_wait_q) begin
        bvalid_q <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // Decode the written register, leaving unaligned addresses unmapped
  always_comb begin
    case (s_axi_awaddr[11:2])
      CTRL_WORD:        write_select = 3'b001;
      VERTEX_BASE_WORD: write_select = 3'b010;
      ERR_WORD:         write_select = 3'b100;
      default:          write_select = 3'b000;
    endcase
    if (s_axi_awaddr[1:0] != 2'b00) begin
      write_select = 3'b000;
    end
  end

  // Hand the write to the core as a toggle beside held data
  always_ff @(posedge s_axi_aclk) begin
    if (axi_hold_q) begin
      toggle_q <= 1'b0;
    end else if (write && write_select != '0) begin
      toggle_q <= !toggle_q;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (write && write_select != '0) begin
      write_select_q <= write_select;
      write_data_q   <= s_axi_wdata[16:0];
      write_strobe_q <= s_axi_wstrb[2:0];
    end
  end

  // Let the vertex offset keep its own copy of the written base
  assign vertex_load = write && write_select[1];

  always_ff @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      axi_ctrl_q <= 1'b1;
    end else if (write && write_select[0] && s_axi_wstrb[0]) begin
      axi_ctrl_q <= s_axi_wdata[0];
    end
  end

  // Read the core levels at the accepting edge
  assign read        = arready_q && s_axi_arvalid;
  assign rvalid_next = read || (rvalid_q && !s_axi_rready);

  always_comb begin
    case (s_axi_araddr[11:2])
      ID_WORD:          read_value = ID_VALUE;
      CTRL_WORD:        read_value = {31'b0, core_ctrl_q};
      VERTEX_BASE_WORD: read_value = vertex_base;
      STATUS_WORD:      read_value = {23'b0, idle, 1'b0, token_count};
      ERR_WORD:         read_value = {15'b0, err_q};
      ROWS_OUT_WORD:    read_value = rows_out;
      WAVES_OUT_WORD:   read_value = waves_out;
      default:          read_value = '0;
    endcase
    if (s_axi_araddr[1:0] != 2'b00) begin
      read_value = '0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= !rvalid_next;
      rvalid_q  <= rvalid_next;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (read) begin
      rdata_q <= read_value;
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = awready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = 2'b00;

  // Turn each toggle into one core pulse, never while either domain is in reset
  // The core reset clears or reloads every register that a pulse writes, so the pulse itself
  // leaves the core reset out and stays off its fan-out.
  always_ff @(posedge clk) begin
    toggle_seen_q <= toggle_q;
  end

  assign pulse = toggle_q != toggle_seen_q && !reset_flag_q;

  // Keep the core copy of CTRL, reloaded from the AXI side after a core reset
  // A CTRL write takes the AXI copy only when its byte 0 strobe is set. After an AXI reset
  // alone the AXI copy is 1 while the core may hold 0, and a write that leaves byte 0 out
  // must not carry that 1 across.
  assign ctrl_write = pulse && write_select_q[0] && write_strobe_q[0];
  assign ctrl_value = axi_ctrl_q;

  always_ff @(posedge clk) begin
    if (core_rst || ctrl_write) begin
      core_ctrl_q <= axi_ctrl_q;
    end
  end

  assign vertex_write = pulse && write_select_q[1];

  // Set the sticky errors, a set winning over a clear
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      err_clear[i] = pulse && write_select_q[2] && write_data_q[i] && write_strobe_q[i / 8];
    end
  end

  assign err_set   = {order_error, err_count, err_write};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_q <= '0;
    end else if (err_set != '0 || err_clear != '0) begin
      err_q <= (err_q & ~err_clear) | err_set;
    end
  end

endmodule
