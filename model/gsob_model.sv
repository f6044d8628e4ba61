// Reference model of the output buffer

`timescale 1ns/1ps

module gsob_model #(
    parameter int SLOTS = 8,
    localparam int SW = $clog2(SLOTS)
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              s_axi_aclk,
    input  logic              s_axi_aresetn,

    input  logic [7:0]        wr_valid,
    input  logic [7:0]        wr_ready,
    input  logic [7:0][SW-1:0] wr_slot,
    input  logic [7:0][4:0]   wr_lane,
    input  logic [7:0][2:0]   wr_row,
    input  logic [7:0][127:0] wr_data,
    input  logic [7:0]        cnt_valid,
    input  logic [7:0]        cnt_ready,
    input  logic [7:0][SW-1:0] cnt_slot,
    input  logic [7:0][127:0] cnt_data,
    input  logic [7:0]        rel_valid,
    input  logic [7:0][SW-1:0] rel_slot,

    input  logic              ord_valid,
    input  logic              ord_ready,
    input  logic [2:0]        ord_slice,
    input  logic [SW-1:0]     ord_slot,

    input  logic              out_valid,
    input  logic              out_ready,
    input  logic [127:0]      out_data,
    input  logic [4:0]        out_lane,
    input  logic              out_last,
    input  logic [31:0]       out_vertex,

    input  logic              s_axi_awvalid,
    input  logic              s_axi_awready,
    input  logic [11:0]       s_axi_awaddr,
    input  logic              s_axi_wvalid,
    input  logic              s_axi_wready,
    input  logic [31:0]       s_axi_wdata,
    input  logic [3:0]        s_axi_wstrb,
    input  logic              s_axi_bvalid,
    input  logic              s_axi_bready,
    input  logic [1:0]        s_axi_bresp,
    input  logic              s_axi_arvalid,
    input  logic              s_axi_arready,
    input  logic [11:0]       s_axi_araddr,
    input  logic              s_axi_rvalid,
    input  logic              s_axi_rready,
    input  logic [31:0]       s_axi_rdata,
    input  logic [1:0]        s_axi_rresp,

    output int                errors,
    output int                open_tokens,
    output int                open_rows,
    output int                idle_cycles,
    output int                max_latency,
    output int                latency_waves,
    output int                rows_seen,
    output int                waves_seen,
    output int                error_events,
    output int                reads_checked,
    output bit                quiet
);

    localparam int CORES        = 8;
    localparam int QUEUE_DEPTH  = 8 * SLOTS;
    localparam int RECORDS      = 256;
    localparam int SETTLE       = 16;
    localparam int LATENCY_MAX  = 12;
    localparam int TOKEN_LEAD   = 16;
    localparam int CREDITS      = 8;
    localparam int NEVER        = 32'h3fff_ffff;
    localparam int LONG_AGO     = -32'h3fff_ffff;
    localparam logic [31:0] ID_VALUE = {16'h4753, 8'h00, 8'(SLOTS)};

    // Waves, one record per slot occupancy
    logic [127:0] rec_data    [RECORDS][256];
    logic [7:0]   rec_seq     [RECORDS][256];
    logic [255:0] rec_written [RECORDS];
    int           rec_slice   [RECORDS];
    int           rec_slot    [RECORDS];
    bit           rec_counted [RECORDS];
    bit           rec_token   [RECORDS];
    bit           rec_released[RECORDS];
    bit           rec_timed   [RECORDS];
    bit           rec_started [RECORDS];
    int           rec_total   [RECORDS];
    int           rec_out     [RECORDS];
    int           rec_count_cycle [RECORDS];
    int           rec_token_cycle [RECORDS];
    logic [31:0]  rec_base    [RECORDS];

    int free_records[$];
    int slot_record [CORES][SLOTS];
    int slot_next   [CORES][SLOTS];
    int order[$];
    int head;

    // Registers
    int          cycle;
    bit          core_in_reset;
    int          core_release_cycle;
    bit          axi_in_reset;
    bit          axi_ctrl;
    bit          core_ctrl;
    bit          ctrl_unsure;
    int          drain_on_since;
    int          drain_off_since;
    int          rows_since_off;
    logic [31:0] vertex_chain;
    bit          vertex_pending;
    logic [31:0] vertex_written;
    int          vertex_accept_cycle;
    int          vertex_done_cycle;
    int          vertex_open_wave;
    bit          vertex_held;
    int          rows_counter;
    int          waves_counter;
    int          err_last_event [17];
    int          err_first_after_clear [17];
    int          err_clear_accept [17];
    int          err_clear_done [17];
    bit          trace;
    int          last_out_valid_cycle;
    int          last_handshake_cycle;

    // AXI transfers in flight
    bit          write_open;
    bit          write_done;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;
    bit [16:0]   write_clear_mask;
    logic [31:0] read_expect[$];
    logic [31:0] read_mask[$];
    logic [11:0] read_addr[$];
    int          read_low[$];
    int          read_high[$];

    // Report a mismatch
    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 40)
            $display("MODEL ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
        if (errors == 40)
            $display("MODEL further errors are counted but not printed");
    endfunction

    // Allocate and free wave records
    function automatic int new_record(input int slice, input int slot);
        int index;
        index = free_records.pop_front();
        rec_written[index]     = '0;
        rec_slice[index]       = slice;
        rec_slot[index]        = slot;
        rec_counted[index]     = 0;
        rec_token[index]       = 0;
        rec_released[index]    = 0;
        rec_timed[index]       = 0;
        rec_started[index]     = 0;
        rec_total[index]       = 0;
        rec_out[index]         = 0;
        rec_count_cycle[index] = NEVER;
        rec_token_cycle[index] = NEVER;
        rec_base[index]        = '0;
        slot_record[slice][slot] = index;
        return index;
    endfunction

    function automatic void reset_core_state();
        free_records.delete();
        for (int i = 0; i < RECORDS; i++)
            free_records.push_back(i);
        for (int c = 0; c < CORES; c++)
            for (int s = 0; s < SLOTS; s++) begin
                slot_record[c][s] = -1;
                slot_next[c][s]   = -1;
            end
        order.delete();
        head           = 0;
        vertex_chain   = '0;
        vertex_pending = 0;
        vertex_held    = 0;
        vertex_open_wave = -1;
        rows_counter   = 0;
        waves_counter  = 0;
        rows_since_off = 0;
        for (int b = 0; b < 17; b++) begin
            err_last_event[b]        = LONG_AGO;
            err_first_after_clear[b] = NEVER;
            err_clear_accept[b]      = LONG_AGO;
            err_clear_done[b]        = LONG_AGO;
        end
    endfunction

    function automatic void error_event(input int bit_index);
        error_events = error_events + 1;
        err_last_event[bit_index] = cycle;
        if (cycle >= err_clear_done[bit_index] && err_first_after_clear[bit_index] == NEVER)
            err_first_after_clear[bit_index] = cycle;
    endfunction

    function automatic int position(input int index);
        for (int i = 0; i < order.size(); i++)
            if (order[i] == index)
                return i;
        return -1;
    endfunction

    // Skip counted empty waves at the head
    function automatic void skip_empty();
        while (head < order.size() && rec_counted[order[head]] && rec_total[order[head]] == 0)
            head = head + 1;
    endfunction

    // Drop the front entries that are finished
    function automatic void retire_front();
        int index;
        while (head > 0 && rec_released[order[0]]) begin
            index = order.pop_front();
            head = head - 1;
            free_records.push_back(index);
        end
    endfunction

    function automatic bit drain_steady(input int since);
        return !core_in_reset && !ctrl_unsure && core_ctrl && drain_on_since <= since
               && core_release_cycle <= since - 16;
    endfunction

    function automatic int rows_ahead(input int last);
        int sum;
        sum = 0;
        for (int i = head; i <= last && i < order.size(); i++)
            sum = sum + rec_total[order[i]] - rec_out[order[i]];
        return sum;
    endfunction

    // Tell whether the wave that was open at a VERTEX_BASE write still has its last row unpulled.
    // The credit loop keeps at most CREDITS rows between the pull and out_, and two more
    // rows cover the cycle in which the write and the read are sampled.
    function automatic bit held_open();
        return head < order.size() && order[head] == vertex_open_wave
               && rec_total[vertex_open_wave] - rec_out[vertex_open_wave] > CREDITS + 2;
    endfunction

    // Count the tokens surely queued, and at most queued
    function automatic int tokens_low(input int age);
        int first;
        first = order.size();
        for (int i = head; i < order.size(); i++)
            if (!rec_counted[order[i]]) begin
                first = i;
                break;
            end
        tokens_low = 0;
        for (int i = first; i < order.size(); i++)
            if (rec_token_cycle[order[i]] <= cycle - age)
                tokens_low = tokens_low + 1;
    endfunction

    function automatic int tokens_high();
        int popped;
        popped = 0;
        for (int i = 0; i < order.size(); i++)
            if (rec_released[order[i]] || (rec_total[order[i]] > 0 && rec_out[order[i]] == rec_total[order[i]]))
                popped = i + 1;
        return order.size() - popped;
    endfunction

    function automatic bit head_ready();
        int i;
        i = head;
        while (i < order.size() && rec_counted[order[i]] && rec_total[order[i]] == 0)
            i = i + 1;
        return i < order.size() && rec_counted[order[i]];
    endfunction

    // Predict a read at its accepting edge
    task automatic predict_read(input logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask,
                                output int low, output int high);
        bit settled;
        settled = !core_in_reset && cycle >= core_release_cycle + 16;
        value = '0;
        mask  = '1;
        low   = 0;
        high  = QUEUE_DEPTH;
        case (addr)
            12'h000: value = ID_VALUE;
            12'h004: begin
                value[0] = core_ctrl;
                if (!settled || ctrl_unsure)
                    mask[0] = 0;
            end
            12'h008: begin
                if (settled && quiet && !vertex_pending)
                    value = vertex_chain;
                else if (settled && quiet && vertex_done_cycle < cycle)
                    value = vertex_written;
                else if (settled && vertex_held && vertex_done_cycle + 1 < cycle && held_open())
                    value = vertex_written;
                else
                    mask = '0;
            end
            12'h00c: begin
                if (!settled) begin
                    mask[6:0] = '0;
                    mask[8]   = 0;
                end else if (quiet) begin
                    value[6:0] = 7'(order.size() - head);
                    value[8]   = (order.size() == head);
                end else begin
                    mask[6:0] = '0;
                    mask[8]   = 0;
                    low  = tokens_low(4);
                    high = tokens_high();
                    if (low > 0)
                        mask[8] = 1;
                end
            end
            12'h010: begin
                for (int b = 0; b < 17; b++) begin
                    if (!settled) begin
                        mask[b] = 0;
                    end else if (err_first_after_clear[b] <= cycle - SETTLE) begin
                        value[b] = 1;
                    end else if (!(err_clear_done[b] <= cycle && err_last_event[b] < err_clear_accept[b] - SETTLE)) begin
                        mask[b] = 0;
                    end
                end
            end
            12'h014: begin
                value = 32'(rows_counter);
                if (!settled)
                    mask = '0;
            end
            12'h018: begin
                value = 32'(waves_counter);
                if (!settled)
                    mask = '0;
            end
            default: value = '0;
        endcase
    endtask

    // Check a row on out_ against the head wave
    function automatic void check_row();
        int index;
        int n;
        logic [7:0] address;
        logic [31:0] base;
        skip_empty();
        if (head >= order.size()) begin
            fail($sformatf("row on out_ with no wave in order (lane %0d, vertex %0d)", out_lane, out_vertex));
            return;
        end
        index = order[head];
        if (!rec_counted[index]) begin
            fail($sformatf("row on out_ while the next token {%0d,%0d} is not counted", rec_slice[index], rec_slot[index]));
            return;
        end
        n = rec_out[index];
        address = rec_seq[index][n];

        // Fix the base at the first row
        if (n == 0) begin
            if (vertex_held && out_vertex != vertex_written)
                fail($sformatf("wave {%0d,%0d} after a VERTEX_BASE write held inside the wave before it: base %0d, expected %0d",
                               rec_slice[index], rec_slot[index], out_vertex, vertex_written));
            vertex_held = 0;
            if (!vertex_pending) begin
                base = vertex_chain;
            end else if (out_vertex == vertex_written && cycle >= vertex_accept_cycle) begin
                base = vertex_written;
                vertex_pending = 0;
            end else if (cycle < vertex_accept_cycle) begin
                base = vertex_chain;
            end else if (rec_count_cycle[index] > vertex_done_cycle || rec_token_cycle[index] > vertex_done_cycle) begin
                base = vertex_written;
                vertex_pending = 0;
            end else begin
                base = vertex_chain;
            end
            rec_base[index] = base;
        end
        base = rec_base[index];

        if (out_lane !== address[7:3])
            fail($sformatf("wave {%0d,%0d} row %0d: lane %0d, expected %0d", rec_slice[index], rec_slot[index], n, out_lane, address[7:3]));
        if (out_last !== (n == rec_total[index] - 1))
            fail($sformatf("wave {%0d,%0d} row %0d of %0d: out_last %0b", rec_slice[index], rec_slot[index], n, rec_total[index], out_last));
        if (out_vertex !== base + 32'(n))
            fail($sformatf("wave {%0d,%0d} row %0d: vertex %0d, expected %0d", rec_slice[index], rec_slot[index], n, out_vertex, base + 32'(n)));
        if (rec_written[index][address] && out_data !== rec_data[index][address])
            fail($sformatf("wave {%0d,%0d} row %0d (lane %0d row %0d): data %h, expected %h", rec_slice[index], rec_slot[index], n,
                           address[7:3], address[2:0], out_data, rec_data[index][address]));

        rec_out[index] = n + 1;
        if (n + 1 == rec_total[index]) begin
            vertex_chain = base + 32'(rec_total[index]);
            head = head + 1;
            skip_empty();
        end
    endfunction

    // Check a release pulse
    function automatic void check_release(input int core, input int slot);
        int index;
        int at;
        if (slot >= SLOTS) begin
            fail($sformatf("release of core %0d slot %0d, which is not a slot", core, slot));
            return;
        end
        index = slot_record[core][slot];
        if (index < 0 || !rec_counted[index]) begin
            fail($sformatf("release of core %0d slot %0d, which holds no counted wave", core, slot));
            return;
        end
        if (!rec_token[index]) begin
            fail($sformatf("release of core %0d slot %0d, whose wave has no token", core, slot));
            return;
        end
        at = position(index);
        for (int i = 0; i < at; i++)
            if (!rec_counted[order[i]]) begin
                fail($sformatf("release of core %0d slot %0d while the earlier token {%0d,%0d} is not counted",
                               core, slot, rec_slice[order[i]], rec_slot[order[i]]));
                break;
            end
        if (rows_ahead(at) > CREDITS)
            fail($sformatf("release of core %0d slot %0d with %0d rows of it and earlier waves not yet on out_",
                           core, slot, rows_ahead(at)));
        rec_released[index] = 1;
        slot_record[core][slot] = slot_next[core][slot];
        slot_next[core][slot] = -1;
    endfunction

    // Note reset pulses that fall between two edges
    bit core_pulse = 0;
    bit axi_pulse  = 0;

    always @(negedge rst_n)
        core_pulse = 1;

    always @(negedge s_axi_aresetn)
        axi_pulse = 1;

    // Take the handshakes of one edge
    always @(posedge clk) begin
        bit axi_edge;
        int index;
        logic [31:0] value;
        logic [31:0] mask;
        logic [31:0] expect_value;
        logic [31:0] expect_mask;
        logic [11:0] addr;
        int low;
        int high;

        cycle = cycle + 1;
        axi_edge = s_axi_aclk;

        // AXI domain
        if (axi_edge) begin
            if (!s_axi_aresetn || axi_pulse) begin
                axi_pulse = 0;
                if (!axi_in_reset) begin
                    axi_in_reset = 1;
                    if (write_open && !write_done)
                        fail("AXI reset with a write accepted and not answered; the bench avoids this case");
                end
                write_open = 0;
                read_expect.delete();
                read_mask.delete();
                read_addr.delete();
                read_low.delete();
                read_high.delete();
                axi_ctrl = 1;
            end else begin
                axi_in_reset = 0;

                // Predict the read
                if (s_axi_arvalid && s_axi_arready) begin
                    predict_read(s_axi_araddr, value, mask, low, high);
                    read_expect.push_back(value);
                    read_mask.push_back(mask);
                    read_addr.push_back(s_axi_araddr);
                    read_low.push_back(low);
                    read_high.push_back(high);
                end

                // Compare the read data
                if (s_axi_rvalid && s_axi_rready) begin
                    if (read_expect.size() == 0) begin
                        fail("read response with no read accepted");
                    end else begin
                        expect_value = read_expect.pop_front();
                        expect_mask  = read_mask.pop_front();
                        addr         = read_addr.pop_front();
                        low          = read_low.pop_front();
                        high         = read_high.pop_front();
                        reads_checked = reads_checked + 1;
                        if (addr == 12'h00c && (s_axi_rdata[6:0] < low || s_axi_rdata[6:0] > high))
                            fail($sformatf("STATUS read %0d tokens queued, expected %0d to %0d", s_axi_rdata[6:0], low, high));
                        if (((s_axi_rdata ^ expect_value) & expect_mask) != 0 || $isunknown(s_axi_rdata & expect_mask))
                            fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h",
                                           addr, s_axi_rdata, expect_value, expect_mask));
                        if (s_axi_rresp !== 2'b00)
                            fail($sformatf("read of 0x%03h answered %0d, expected OKAY", addr, s_axi_rresp));
                    end
                end

                // Apply the write at its response
                if (s_axi_bvalid && write_open && !write_done) begin
                    write_done = 1;
                    if (write_addr == 12'h004 && write_strb[0]) begin
                        ctrl_unsure = 0;
                        if (!core_in_reset) begin
                            if (core_ctrl != write_data[0]) begin
                                if (write_data[0])
                                    drain_on_since = cycle;
                                else begin
                                    drain_off_since = cycle;
                                    rows_since_off  = 0;
                                end
                            end
                            core_ctrl = write_data[0];
                        end
                    end
                    if (write_addr == 12'h008 && vertex_pending) begin
                        vertex_done_cycle = cycle;
                        vertex_held = vertex_open_wave >= 0 && held_open();
                    end
                    for (int b = 0; b < 17; b++)
                        if (write_clear_mask[b])
                            err_clear_done[b] = cycle;
                end
                if (s_axi_bvalid && s_axi_bready) begin
                    if (!write_open)
                        fail("write response with no write accepted");
                    else if (s_axi_bresp !== 2'b00)
                        fail($sformatf("write of 0x%03h answered %0d, expected OKAY", write_addr, s_axi_bresp));
                    write_open = 0;
                end

                // Accept a write
                if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
                    if (write_open)
                        fail("write accepted while the previous response is waiting");
                    write_open = 1;
                    write_done = 0;
                    write_addr = s_axi_awaddr;
                    write_data = s_axi_wdata;
                    write_strb = s_axi_wstrb;
                    write_clear_mask = '0;
                    case (s_axi_awaddr)
                        12'h004: begin
                            if (s_axi_wstrb[0]) begin
                                axi_ctrl = s_axi_wdata[0];
                                if (!core_in_reset)
                                    ctrl_unsure = 1;
                            end
                        end
                        12'h008: begin
                            if (!core_in_reset) begin
                                for (int b = 0; b < 4; b++)
                                    if (s_axi_wstrb[b])
                                        vertex_written[8*b +: 8] = s_axi_wdata[8*b +: 8];
                                    else
                                        vertex_written[8*b +: 8] = vertex_chain[8*b +: 8];
                                vertex_pending      = 1;
                                vertex_accept_cycle = cycle;
                                vertex_done_cycle   = NEVER;
                                vertex_held         = 0;
                                vertex_open_wave    = -1;
                                if (head < order.size() && rec_out[order[head]] > 0
                                    && rec_out[order[head]] < rec_total[order[head]])
                                    vertex_open_wave = order[head];
                            end
                        end
                        12'h010: begin
                            if (!core_in_reset)
                                for (int b = 0; b < 17; b++)
                                    if (s_axi_wdata[b] && s_axi_wstrb[b / 8]) begin
                                        write_clear_mask[b]      = 1;
                                        err_clear_accept[b]      = cycle;
                                        err_clear_done[b]        = NEVER;
                                        err_first_after_clear[b] = NEVER;
                                    end
                        end
                        default: ;
                    endcase
                end
            end
        end

        // Core domain
        if (!rst_n || core_pulse) begin
            core_pulse = 0;
            if (!core_in_reset) begin
                core_in_reset = 1;
                if (vertex_pending && vertex_done_cycle == NEVER)
                    fail("core reset with a vertex base write in flight; the bench avoids this case");
            end
            reset_core_state();
        end else begin
            if (core_in_reset) begin
                core_in_reset      = 0;
                core_release_cycle = cycle;
                core_ctrl          = axi_ctrl;
                ctrl_unsure        = 0;
                drain_on_since     = cycle;
                drain_off_since    = core_ctrl ? NEVER : cycle;
                for (int b = 0; b < 17; b++) begin
                    err_clear_accept[b] = cycle;
                    err_clear_done[b]   = cycle;
                end
            end

            if (out_valid)
                last_out_valid_cycle = cycle;

            // Count an idle cycle on the stream
            if (out_ready && !out_valid) begin
                int i;
                i = head;
                while (i > 0 && rec_total[order[i - 1]] == 0)
                    i = i - 1;
                while (i < order.size()) begin
                    index = order[i];
                    if (!rec_counted[index] || rec_count_cycle[index] > cycle - 1 - LATENCY_MAX
                        || rec_token_cycle[index] > cycle - 1 - TOKEN_LEAD)
                        break;
                    if (rec_total[index] > 0) begin
                        if (drain_steady(cycle - 1 - TOKEN_LEAD)) begin
                            idle_cycles = idle_cycles + 1;
                            fail($sformatf("idle cycle on out_ while wave {%0d,%0d}, counted at cycle %0d, is next",
                                           rec_slice[index], rec_slot[index], rec_count_cycle[index]));
                        end
                        break;
                    end
                    i = i + 1;
                end
            end

            // Check that a held row belongs to the next wave
            if (out_valid && !out_ready) begin
                skip_empty();
                if (head >= order.size())
                    fail($sformatf("row offered on out_ with no wave in order (lane %0d, vertex %0d)", out_lane, out_vertex));
                else if (!rec_counted[order[head]] || rec_out[order[head]] >= rec_total[order[head]])
                    fail($sformatf("row offered on out_ while the next token {%0d,%0d} has no row left to send",
                                   rec_slice[order[head]], rec_slot[order[head]]));
            end

            // Time the first row on out_
            if (out_valid) begin
                skip_empty();
                if (head < order.size()) begin
                    index = order[head];
                    if (rec_counted[index] && rec_out[index] == 0 && !rec_started[index]) begin
                        rec_started[index] = 1;
                        if (rec_timed[index]) begin
                            latency_waves = latency_waves + 1;
                            if (cycle - 1 - rec_count_cycle[index] > max_latency)
                                max_latency = cycle - 1 - rec_count_cycle[index];
                            if (cycle - 1 - rec_count_cycle[index] > LATENCY_MAX)
                                fail($sformatf("wave {%0d,%0d} counted at the head at cycle %0d reached out_ after %0d cycles",
                                               rec_slice[index], rec_slot[index], rec_count_cycle[index],
                                               cycle - 1 - rec_count_cycle[index]));
                        end
                    end
                end
            end

            // Store writes, then take count words
            for (int c = 0; c < CORES; c++) begin
                if (wr_valid[c] && wr_ready[c]) begin
                    int slot;
                    slot = wr_slot[c];
                    last_handshake_cycle = cycle;
                    index = (slot < SLOTS) ? slot_record[c][slot] : -1;
                    if (slot >= SLOTS || (index >= 0 && rec_counted[index])) begin
                        error_event(c);
                    end else begin
                        if (index < 0)
                            index = new_record(c, slot);
                        rec_data[index][{wr_lane[c], wr_row[c]}] = wr_data[c];
                        rec_written[index][{wr_lane[c], wr_row[c]}] = 1;
                    end
                end
            end
            for (int c = 0; c < CORES; c++) begin
                if (cnt_valid[c] && cnt_ready[c]) begin
                    int slot;
                    int total;
                    int at;
                    bit over;
                    slot = cnt_slot[c];
                    last_handshake_cycle = cycle;
                    index = (slot < SLOTS) ? slot_record[c][slot] : -1;
                    if (slot >= SLOTS || (index >= 0 && rec_counted[index])) begin
                        error_event(8 + c);
                    end else begin
                        if (index < 0)
                            index = new_record(c, slot);
                        total = 0;
                        over = 0;
                        for (int lane = 0; lane < 32; lane++) begin
                            int count;
                            count = cnt_data[c][4 * lane +: 4];
                            if (count > 8) begin
                                count = 8;
                                over = 1;
                            end
                            for (int row = 0; row < count; row++) begin
                                rec_seq[index][total] = 8'(lane * 8 + row);
                                total = total + 1;
                            end
                        end
                        if (over)
                            error_event(8 + c);
                        rec_counted[index]     = 1;
                        rec_total[index]       = total;
                        rec_count_cycle[index] = cycle;
                        if (trace)
                            $display("TRACE %0d count {%0d,%0d} %0d rows", cycle, c, slot, total);

                        // Mark the waves counted at the head
                        at = position(index);
                        if (rec_token[index] && rec_token_cycle[index] < cycle && total > 0 && drain_steady(cycle)) begin
                            rec_timed[index] = 1;
                            for (int i = 0; i < at; i++)
                                if (!rec_counted[order[i]] || rec_out[order[i]] != rec_total[order[i]])
                                    rec_timed[index] = 0;
                        end
                    end
                end
            end

            // Queue order tokens
            if (ord_valid && ord_ready) begin
                last_handshake_cycle = cycle;
                index = (ord_slot < SLOTS) ? slot_record[ord_slice][ord_slot] : -1;

                // A slot whose wave has left the queue but is not yet released takes the token of
                // its next wave, which owns the slot from the release on
                if (index >= 0 && rec_token[index] && rec_counted[index] && position(index) < head
                    && slot_next[ord_slice][ord_slot] < 0) begin
                    int next;
                    next = new_record(ord_slice, ord_slot);
                    slot_record[ord_slice][ord_slot] = index;
                    slot_next[ord_slice][ord_slot]   = next;
                    rec_token[next]       = 1;
                    rec_token_cycle[next] = cycle;
                    order.push_back(next);
                end else if (ord_slot >= SLOTS || (index >= 0 && rec_token[index])) begin
                    error_event(16);
                end else begin
                    if (index < 0)
                        index = new_record(ord_slice, ord_slot);
                    rec_token[index]       = 1;
                    rec_token_cycle[index] = cycle;
                    if (trace)
                        $display("TRACE %0d token {%0d,%0d}", cycle, ord_slice, ord_slot);
                    order.push_back(index);
                    if (tokens_low(0) > QUEUE_DEPTH)
                        fail("token accepted with the queue full");
                end
            end

            // Score the rows leaving
            if (out_valid && out_ready) begin
                if (trace)
                    $display("TRACE %0d row lane %0d last %0b vertex %0d", cycle, out_lane, out_last, out_vertex);
                last_handshake_cycle = cycle;
                check_row();
                rows_counter = rows_counter + 1;
                rows_seen = rows_seen + 1;
                if (out_last) begin
                    waves_counter = waves_counter + 1;
                    waves_seen = waves_seen + 1;
                end
                if (!core_ctrl && !ctrl_unsure && cycle >= drain_off_since) begin
                    rows_since_off = rows_since_off + 1;
                    if (rows_since_off > CREDITS)
                        fail($sformatf("%0d rows left after DRAIN_EN was cleared", rows_since_off));
                end
            end

            // Check releases
            for (int c = 0; c < CORES; c++)
                if (rel_valid[c]) begin
                    if (trace)
                        $display("TRACE %0d release {%0d,%0d}", cycle, c, rel_slot[c]);
                    check_release(c, rel_slot[c]);
                end

            // Check the queue room
            if (!ord_ready && cycle >= core_release_cycle + 16 && tokens_high() < QUEUE_DEPTH)
                fail($sformatf("ord_ready low with at most %0d tokens queued", tokens_high()));

            skip_empty();
            retire_front();
        end

        // Note when nothing can move the vertex base or the queue
        quiet = !core_in_reset && cycle - last_out_valid_cycle >= 16 && cycle - last_handshake_cycle >= 16
                && !head_ready();
        if (quiet && vertex_pending && vertex_done_cycle < cycle) begin
            vertex_chain   = vertex_written;
            vertex_pending = 0;
            vertex_held    = 0;
        end

        open_tokens = order.size();
        open_rows   = rows_ahead(order.size());
    end

    initial begin
        trace         = $test$plusargs("trace");
        errors        = 0;
        idle_cycles   = 0;
        max_latency   = 0;
        latency_waves = 0;
        rows_seen     = 0;
        waves_seen    = 0;
        error_events  = 0;
        reads_checked = 0;
        quiet         = 0;
        open_tokens   = 0;
        open_rows     = 0;
        cycle         = 0;
        core_in_reset = 1;
        core_release_cycle = NEVER;
        axi_in_reset  = 1;
        axi_ctrl      = 1;
        core_ctrl     = 1;
        ctrl_unsure   = 0;
        drain_on_since  = NEVER;
        drain_off_since = NEVER;
        vertex_written  = '0;
        vertex_accept_cycle = NEVER;
        vertex_done_cycle   = NEVER;
        last_out_valid_cycle = 0;
        last_handshake_cycle = 0;
        write_open = 0;
        write_done = 0;
        write_addr = '0;
        write_data = '0;
        write_strb = '0;
        write_clear_mask = '0;
        reset_core_state();
    end

endmodule
