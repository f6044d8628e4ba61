// Slice watch of the top-level testbench

`timescale 1ns/1ps

// Slice clock probe
// Bind this to the SRAM macro, whose clock pin hangs on the slice's root-gated clock, and not
// to the gate cell, which the layout flow resizes and renames. The macro keeps its name in the
// RTL, in the flattened mutant builds and in the netlists.
module gsob_slice_clock_probe (
    input logic sram_clk
);

    int slice = -1;

    initial begin
        slice = gsob_watch_pkg::slice_of($sformatf("%m"));
        if (slice >= 0)
            gsob_watch_pkg::clock_found[slice] = 1;
    end

    always @(posedge sram_clk) begin
        if (slice >= 0)
            gsob_watch_pkg::clock_edges[slice] = gsob_watch_pkg::clock_edges[slice] + 1;
    end

endmodule

// Slice port watch
module gsob_slice_watch #(
    parameter int WAVE_SLOTS = 8
) (
    input logic         clk,
    input logic         rst,
    input logic         scan_en,
    input logic         wr_valid,
    input logic         wr_ready,
    input logic [3:0]   wr_slot,
    input logic         cnt_valid,
    input logic         cnt_ready,
    input logic [3:0]   cnt_slot,
    input logic         rel_valid,
    input logic [3:0]   rel_slot,
    input logic         ord_valid,
    input logic         wave_valid,
    input logic [3:0]   wave_skips,
    input logic [8:0]   wave_rows,
    input logic         drn_pull,
    input logic [3:0]   drn_skip,
    input logic         drn_valid,
    input logic [127:0] drn_data,
    input logic [4:0]   drn_lane,
    input logic [8:0]   drn_index,
    input logic         drn_last,
    input logic         err_write,
    input logic         err_count
);

    localparam int OPEN_CYCLES = gsob_watch_pkg::OPEN_CYCLES;

    int           slice       = -1;
    bit           armed       = 0;
    bit           captured    = 0;
    logic [15:0]  slots_held  = '0;
    int           tokens_open = 0;
    int           idle_run    = 0;
    bit           edge_due    = 0;
    bit           edge_judged = 0;
    bit           busy_cycle  = 0;
    int unsigned  edges_seen  = 0;

    bit           drain_armed = 0;
    bit           after_reset = 0;
    bit           after_pull  = 0;
    logic [143:0] drain_last;

    initial begin
        slice = gsob_watch_pkg::slice_of($sformatf("%m"));
        if (slice >= 0)
            gsob_watch_pkg::watched[slice] = 1;
    end

    // Judge each cycle by the work at the ports
    // The root clock must pass the edge that ends a cycle with work, and the edges of the
    // first four idle cycles after it, and no edge after those until the next work.
    always @(posedge clk) begin
        if (slice >= 0) begin
            busy_cycle = rst || scan_en || ord_valid || drn_pull || drn_skip != '0 || captured
                       || wave_valid || drn_valid || rel_valid || err_write || err_count
                       || slots_held != '0 || tokens_open != 0;
            edge_judged = armed;
            edge_due = busy_cycle || idle_run < OPEN_CYCLES;
            if (armed && busy_cycle && idle_run > OPEN_CYCLES)
                gsob_watch_pkg::clock_starts[slice] = gsob_watch_pkg::clock_starts[slice] + 1;
            if (armed && !busy_cycle && idle_run == OPEN_CYCLES)
                gsob_watch_pkg::clock_stops[slice] = gsob_watch_pkg::clock_stops[slice] + 1;
            idle_run = busy_cycle ? 0 : (idle_run > OPEN_CYCLES ? idle_run : idle_run + 1);

            // Follow the slots and tokens that the slice holds
            if (rst) begin
                armed = 1;
                slots_held = '0;
                tokens_open = 0;
                captured = 0;
            end else if (armed) begin
                if (rel_valid)
                    slots_held[rel_slot] = 1'b0;
                // Hold no slot for a tag that the slice drops
                if (wr_valid && wr_ready && int'(wr_slot) < WAVE_SLOTS)
                    slots_held[wr_slot] = 1'b1;
                if (cnt_valid && cnt_ready && int'(cnt_slot) < WAVE_SLOTS)
                    slots_held[cnt_slot] = 1'b1;
                if (ord_valid)
                    tokens_open = tokens_open + 1;
                if (wave_valid)
                    tokens_open = tokens_open - int'(wave_skips) - int'(wave_rows != '0);
                if (tokens_open < 0) begin
                    gsob_watch_pkg::fail($sformatf("slice %0d reported %0d more waves than it was given tokens",
                                                   slice, -tokens_open));
                    tokens_open = 0;
                end
                captured = (wr_valid && wr_ready) || (cnt_valid && cnt_ready);
            end
        end
    end

    // Check the root clock after the edge
    // No port shows the root clock, so read it inside the slice at the SRAM clock pins.
    always @(negedge clk) begin
        bit passed;
        if (slice >= 0) begin
            passed = gsob_watch_pkg::clock_edges[slice] != edges_seen;
            edges_seen = gsob_watch_pkg::clock_edges[slice];
            if (edge_judged && gsob_watch_pkg::clock_found[slice]) begin
                gsob_watch_pkg::clock_cycles[slice] = gsob_watch_pkg::clock_cycles[slice] + 1;
                if (passed && !edge_due)
                    gsob_watch_pkg::fail($sformatf("slice %0d root clock (inside the slice, at its SRAM clock pins) still running %0d cycles after the slice went idle, %0d allowed",
                                                   slice, idle_run, OPEN_CYCLES));
                else if (!passed && busy_cycle)
                    gsob_watch_pkg::fail($sformatf("slice %0d root clock (inside the slice, at its SRAM clock pins) stopped in a cycle with work at the ports",
                                                   slice));
                else if (!passed && edge_due)
                    gsob_watch_pkg::fail($sformatf("slice %0d root clock (inside the slice, at its SRAM clock pins) stopped %0d cycles after the slice went idle, %0d required",
                                                   slice, idle_run - 1, OPEN_CYCLES));
            end
            edge_judged = 0;
        end
    end

    // Check the drain outputs
    always @(posedge clk) begin
        if (slice >= 0) begin
            if (after_reset) begin
                drain_armed = 1;
                if (drn_valid !== 1'b0 || drn_lane !== '0 || drn_index !== '0 || drn_last !== 1'b0)
                    gsob_watch_pkg::fail($sformatf("slice %0d drain outputs not cleared by rst: valid %b lane %0d index %0d last %b",
                                                   slice, drn_valid, drn_lane, drn_index, drn_last));
            end else if (drain_armed && after_pull) begin
                gsob_watch_pkg::drain_pulls[slice] = gsob_watch_pkg::drain_pulls[slice] + 1;
                if (drn_valid !== 1'b1)
                    gsob_watch_pkg::fail($sformatf("slice %0d drn_valid low in the cycle after a pull", slice));
            end else if (drain_armed) begin
                gsob_watch_pkg::drain_holds[slice] = gsob_watch_pkg::drain_holds[slice] + 1;
                if (drn_valid !== 1'b0)
                    gsob_watch_pkg::fail($sformatf("slice %0d drn_valid high with no pull at the edge before", slice));
                if ({drn_data, drn_lane, drn_index, drn_last} !== drain_last)
                    gsob_watch_pkg::fail($sformatf("slice %0d drain outputs changed between pulls: lane %0d index %0d last %b, held lane %0d index %0d last %b",
                                                   slice, drn_lane, drn_index, drn_last,
                                                   drain_last[14:10], drain_last[9:1], drain_last[0]));
            end
            after_reset = rst;
            after_pull = drn_pull;
            drain_last = {drn_data, drn_lane, drn_index, drn_last};
        end
    end

endmodule

bind fakeram_256x128 gsob_slice_clock_probe u_clock_probe (.sram_clk (clk));
bind gsob_slice gsob_slice_watch #(.WAVE_SLOTS(WAVE_SLOTS)) u_slice_watch (.*);
