// Port protocol checks

`timescale 1ns/1ps

module gsob_port_checks #(
    parameter int SW = 3
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              s_axi_aclk,
    input  logic              s_axi_aresetn,

    input  logic [7:0]        wr_valid,
    input  logic [7:0]        wr_ready,
    input  logic [7:0]        cnt_valid,
    input  logic [7:0]        cnt_ready,
    input  logic [7:0]        rel_valid,
    input  logic [7:0][SW-1:0] rel_slot,
    input  logic              ord_valid,
    input  logic              ord_ready,

    input  logic              out_valid,
    input  logic              out_ready,
    input  logic [127:0]      out_data,
    input  logic [4:0]        out_lane,
    input  logic              out_last,
    input  logic [31:0]       out_vertex,

    input  logic              s_axi_awvalid,
    input  logic              s_axi_awready,
    input  logic              s_axi_wvalid,
    input  logic              s_axi_wready,
    input  logic              s_axi_bvalid,
    input  logic              s_axi_bready,
    input  logic [1:0]        s_axi_bresp,
    input  logic              s_axi_arvalid,
    input  logic              s_axi_arready,
    input  logic              s_axi_rvalid,
    input  logic              s_axi_rready,
    input  logic [31:0]       s_axi_rdata,
    input  logic [1:0]        s_axi_rresp,

    output int                errors,
    output int                core_ready_edges,
    output int                axi_ready_edges
);

    localparam int CORE_BOUND = 16;
    localparam int AXI_BOUND  = 4;
    localparam int SYNC_EDGES = 2;
    localparam int AFTER_RESET = 40;

    int          core_edges;
    int          core_reset_edges;
    bit          core_started;
    int          axi_reset_edges;
    bit          axi_started;
    bit [16:0]   core_rose;
    bit          core_was_reset;
    int          axi_edges;
    bit          axi_was_reset;
    bit          write_offered;
    bit          write_taken;
    bit          read_offered;
    bit          read_taken;

    logic        out_hold;
    logic [165:0] out_seen;
    logic        b_hold;
    logic [1:0]  b_seen;
    logic        r_hold;
    logic [33:0] r_seen;
    logic [7:0]  rel_last;
    logic [7:0][SW-1:0] rel_slot_last;
    int          ready_rise [17];
    int          core_releases;
    logic [164:0] out_at_release;
    bit          out_untouched;
    bit          core_pulse = 0;
    bit          axi_pulse  = 0;
    int          core_low_edges = 0;
    int          axi_low_edges  = 0;

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 40)
            $display("PORT ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    // Require the same ready delay after every release of rst_n as after the first
    function automatic void check_ready_rise(input int index, input int edges);
        if (edges < SYNC_EDGES)
            fail($sformatf("core ready %0d rose %0d cycles after rst_n, inside the synchronizer's %0d",
                           index, edges, SYNC_EDGES));
        if (ready_rise[index] < 0)
            ready_rise[index] = edges;
        else if (edges != ready_rise[index])
            fail($sformatf("core ready %0d rose %0d cycles after rst_n at release %0d, and %0d cycles at the first",
                           index, edges, core_releases, ready_rise[index]));
    endfunction

    function automatic logic [16:0] core_readies();
        return {ord_ready, cnt_ready, wr_ready};
    endfunction

    // Check that outputs drop as soon as a reset is asserted
    always @(negedge rst_n) begin
        #0.01;
        if (core_started && !rst_n && (core_readies() !== '0 || rel_valid !== '0 || out_valid !== 1'b0))
            fail($sformatf("core outputs not low after rst_n fell: ready %h rel %h out_valid %b",
                           core_readies(), rel_valid, out_valid));
    end

    always @(negedge s_axi_aresetn) begin
        #0.01;
        if (axi_started && !s_axi_aresetn && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0)
            fail("AXI outputs not low after s_axi_aresetn fell");
    end

    // Sample the outputs every 0.1 ns from the fall of a reset pin until its synchronizer lets go.
    // A pulse with no clock edge in it leaves the registers behind these outputs unreset, so the
    // pin alone must not open them again.
    always @(negedge rst_n) begin
        bit reported;
        core_pulse = 1;
        core_low_edges = 0;
        reported = 0;
        #0.01;
        while (core_low_edges < SYNC_EDGES) begin
            if (core_started && !reported && (core_readies() !== '0 || rel_valid !== '0 || out_valid !== 1'b0)) begin
                fail($sformatf("core outputs high %0s rst_n rose, before %0d clk edges: ready %h rel %h out_valid %b",
                               rst_n ? "after" : "before", SYNC_EDGES, core_readies(), rel_valid, out_valid));
                reported = 1;
            end
            #0.1;
        end
    end

    always @(negedge s_axi_aresetn) begin
        bit reported;
        axi_pulse = 1;
        axi_low_edges = 0;
        reported = 0;
        #0.01;
        while (axi_low_edges < SYNC_EDGES) begin
            if (axi_started && !reported
                && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0) begin
                fail($sformatf("AXI outputs high %0s s_axi_aresetn rose, before %0d s_axi_aclk edges: awready %b wready %b arready %b bvalid %b rvalid %b",
                               s_axi_aresetn ? "after" : "before", SYNC_EDGES,
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
                reported = 1;
            end
            #0.1;
        end
    end

    // Core domain
    always @(posedge clk) begin
        if (core_started && core_low_edges < SYNC_EDGES
            && ({wr_valid & wr_ready, cnt_valid & cnt_ready} != '0 || (ord_valid && ord_ready) || (out_valid && out_ready)))
            fail($sformatf("core transfer taken %0d clk edges after rst_n rose, inside the synchronizer's %0d: wr %h cnt %h ord %b out %b",
                           core_low_edges + 1, SYNC_EDGES, wr_valid & wr_ready, cnt_valid & cnt_ready,
                           ord_valid && ord_ready, out_valid && out_ready));
        if (rst_n && core_low_edges < SYNC_EDGES)
            core_low_edges = core_low_edges + 1;

        // Start the count after a pulse of rst_n between two edges as after a reset
        if (rst_n && core_pulse) begin
            core_was_reset = 1;
            core_edges = 0;
            core_rose  = '0;
            out_hold = 0;
            rel_last = '0;
        end
        core_pulse = 0;

        if (!rst_n) begin
            core_was_reset = 1;
            core_edges = 0;
            core_rose  = '0;
            core_reset_edges = core_reset_edges + 1;
            if ((core_started || core_reset_edges > 2) && core_readies() !== '0 || rel_valid !== '0 || out_valid !== 1'b0)
                fail($sformatf("core outputs high in reset: ready %h rel %h out_valid %b",
                               core_readies(), rel_valid, out_valid));
            out_hold = 0;
            rel_last = '0;
        end else if (core_was_reset) begin
            core_edges = core_edges + 1;
            core_started = 1;
            core_reset_edges = 0;

            // Check that ready rises within the bound and then stays
            if (core_edges == 1)
                core_releases = core_releases + 1;
            for (int i = 0; i < 17; i++) begin
                if (core_readies()[i] === 1'b1 && !core_rose[i]) begin
                    core_rose[i] = 1;
                    if (core_edges - 1 > core_ready_edges)
                        core_ready_edges = core_edges - 1;
                    check_ready_rise(i, core_edges - 1);
                end
                if (!core_rose[i] && core_edges == CORE_BOUND + 1)
                    fail($sformatf("core ready %0d still low %0d cycles after rst_n rose", i, CORE_BOUND));
                if (i < 16 && core_rose[i] && core_readies()[i] !== 1'b1)
                    fail($sformatf("core ready %0d low while the core domain is out of reset", i));
            end

            // Check that no row reaches out_ while the slices leave reset
            if (core_edges == 1) begin
                out_at_release = {out_data, out_lane, out_vertex};
                out_untouched  = 1;
            end
            if (out_valid === 1'b1) begin
                out_untouched = 0;
            end else if (out_untouched && core_edges <= AFTER_RESET && {out_data, out_lane, out_vertex} !== out_at_release) begin
                fail($sformatf("out_ changed with no row offered, %0d cycles after rst_n rose: lane %0d vertex %0d, was lane %0d vertex %0d",
                               core_edges - 1, out_lane, out_vertex, out_at_release[36:32], out_at_release[31:0]));
                out_untouched = 0;
            end

            // Check held rows
            if (out_hold && (out_valid !== 1'b1 || {out_data, out_lane, out_last, out_vertex} !== out_seen))
                fail("out_ changed while valid and not ready");
            out_hold = out_valid && !out_ready;
            out_seen = {out_data, out_lane, out_last, out_vertex};
            if ($isunknown({out_valid, rel_valid, core_readies()}))
                fail("unknown level on a core valid or ready output");

            // Check single release pulses
            for (int c = 0; c < 8; c++)
                if (rel_valid[c] && rel_last[c] && rel_slot[c] == rel_slot_last[c])
                    fail($sformatf("core %0d slot %0d released in two consecutive cycles", c, rel_slot[c]));
            rel_last      = rel_valid;
            rel_slot_last = rel_slot;
        end
    end

    // AXI domain, sampled at its rising edges
    always @(posedge clk) begin
        if (s_axi_aclk) begin
            if (axi_started && axi_low_edges < SYNC_EDGES
                && {s_axi_awvalid & s_axi_awready, s_axi_arvalid & s_axi_arready, s_axi_bvalid & s_axi_bready,
                    s_axi_rvalid & s_axi_rready} != '0)
                fail($sformatf("AXI transfer taken %0d s_axi_aclk edges after s_axi_aresetn rose, inside the synchronizer's %0d",
                               axi_low_edges + 1, SYNC_EDGES));
            if (s_axi_aresetn && axi_low_edges < SYNC_EDGES)
                axi_low_edges = axi_low_edges + 1;

            // Start the count after a pulse of s_axi_aresetn between two edges as after a reset
            if (s_axi_aresetn && axi_pulse) begin
                axi_was_reset = 1;
                axi_edges = 0;
                write_offered = 0;
                write_taken   = 0;
                read_offered  = 0;
                read_taken    = 0;
                b_hold = 0;
                r_hold = 0;
            end
            axi_pulse = 0;

            if (!s_axi_aresetn) begin
                axi_was_reset = 1;
                axi_edges = 0;
                axi_reset_edges = axi_reset_edges + 1;
                write_offered = 0;
                write_taken   = 0;
                read_offered  = 0;
                read_taken    = 0;
                b_hold = 0;
                r_hold = 0;
                if ({s_axi_awvalid & s_axi_awready, s_axi_wvalid & s_axi_wready, s_axi_arvalid & s_axi_arready} != '0)
                    fail("AXI transfer accepted during s_axi_aresetn");
                if ((axi_started || axi_reset_edges > 2)
                    && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0)
                    fail($sformatf("AXI outputs high in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
            end else if (axi_was_reset) begin
                axi_edges = axi_edges + 1;
                axi_started = 1;
                axi_reset_edges = 0;

                // Time the first transfer after reset
                if (axi_edges == 2) begin
                    write_offered = s_axi_awvalid && s_axi_wvalid;
                    read_offered  = s_axi_arvalid;
                end
                if (s_axi_awvalid && s_axi_awready) begin
                    if (write_offered && !write_taken && axi_edges - 1 > axi_ready_edges)
                        axi_ready_edges = axi_edges - 1;
                    write_taken = 1;
                end
                if (s_axi_arvalid && s_axi_arready) begin
                    if (read_offered && !read_taken && axi_edges - 1 > axi_ready_edges)
                        axi_ready_edges = axi_edges - 1;
                    read_taken = 1;
                end
                if (axi_edges == AXI_BOUND + 1) begin
                    if (write_offered && !write_taken)
                        fail($sformatf("AXI write offered after reset not accepted within %0d cycles", AXI_BOUND));
                    if (read_offered && !read_taken)
                        fail($sformatf("AXI read offered after reset not accepted within %0d cycles", AXI_BOUND));
                end

                // Check the ready rules
                if (s_axi_awready !== s_axi_wready)
                    fail("s_axi_awready and s_axi_wready differ");
                if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
                    fail("s_axi_awready high without both AW and W valid");
                if (s_axi_awready && s_axi_bvalid)
                    fail("s_axi_awready high while a write response waits");
                if (s_axi_arready && s_axi_rvalid)
                    fail("s_axi_arready high while a read response waits");

                // Check held responses
                if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_seen))
                    fail("write response changed before it was taken");
                if (r_hold && (s_axi_rvalid !== 1'b1 || {s_axi_rdata, s_axi_rresp} !== r_seen))
                    fail("read response changed before it was taken");
                b_hold = s_axi_bvalid && !s_axi_bready;
                b_seen = s_axi_bresp;
                r_hold = s_axi_rvalid && !s_axi_rready;
                r_seen = {s_axi_rdata, s_axi_rresp};
                if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
                    fail("unknown level on an AXI valid or ready output");
            end
        end
    end

    initial begin
        errors           = 0;
        core_ready_edges = 0;
        axi_ready_edges  = 0;
        core_edges       = 0;
        core_reset_edges = 0;
        core_started     = 0;
        axi_reset_edges  = 0;
        axi_started      = 0;
        core_rose        = '0;
        core_was_reset   = 0;
        axi_edges        = 0;
        axi_was_reset    = 0;
        write_offered    = 0;
        write_taken      = 0;
        read_offered     = 0;
        read_taken       = 0;
        out_hold         = 0;
        out_seen         = '0;
        b_hold           = 0;
        b_seen           = '0;
        r_hold           = 0;
        r_seen           = '0;
        rel_last         = '0;
        rel_slot_last    = '0;
        core_releases    = 0;
        out_at_release   = '0;
        out_untouched    = 0;
        foreach (ready_rise[i])
            ready_rise[i] = -1;
    end

endmodule
