// Slice stand-in for the top's scan wiring

`timescale 1ns/1ps

module gsob_slice (
    input  logic         clk,
    input  logic         rst,
    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic [2:0]   wr_slot,
    input  logic [4:0]   wr_lane,
    input  logic [2:0]   wr_row,
    input  logic [127:0] wr_data,
    input  logic         cnt_valid,
    output logic         cnt_ready,
    input  logic [2:0]   cnt_slot,
    input  logic [127:0] cnt_data,
    output logic         rel_valid,
    output logic [2:0]   rel_slot,
    input  logic         ord_valid,
    input  logic [2:0]   ord_slot,
    output logic         wave_valid,
    output logic [3:0]   wave_skips,
    output logic [8:0]   wave_rows,
    input  logic         drn_pull,
    input  logic [3:0]   drn_skip,
    output logic         drn_valid,
    output logic [127:0] drn_data,
    output logic [8:0]   drn_index,
    output logic [4:0]   drn_lane,
    output logic         drn_last,
    output logic         err_write,
    output logic         err_count,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    localparam int MAX_STAGES = 16;

    logic [MAX_STAGES-1:0] stage_qn [2];
    logic [1:0]            chain_end;
    int                    slice;
    int                    length [2];

    // Give chain i of slice N a length of 2N + i + 1 stages, so that a swap shows
    initial begin
        string path;
        path = $sformatf("%m");
        slice = -1;
        for (int position = path.len() - 1; position > 0; position--) begin
            if (path[position - 1] == "." && path.substr(position, position + 6) == "u_slice") begin
                slice = path.substr(position + 7, path.len() - 1).atoi();
                break;
            end
        end
        if (slice < 0 || slice > 7) begin
            $display("SCAN ERROR: no slice number in %s", path);
            $fatal(1);
        end
        length[0] = 2 * slice + 1;
        length[1] = 2 * slice + 2;
        $display("SCAN stand-in %s: chains of %0d and %0d stages", path, length[0], length[1]);
    end

    // Hold every functional output low
    assign {wr_ready, cnt_ready, rel_valid, rel_slot} = '0;
    assign {wave_valid, wave_skips, wave_rows} = '0;
    assign {drn_valid, drn_data, drn_index, drn_last, drn_lane} = '0;
    assign {err_write, err_count} = '0;

    // Shift through inverting stages and gate the chain ends like the real chains
    always_ff @(posedge clk) begin
        if (scan_en) begin
            for (int chain = 0; chain < 2; chain++)
                stage_qn[chain] <= ~{stage_qn[chain][MAX_STAGES-2:0], scan_in[chain]};
        end
    end

    assign chain_end[0] = stage_qn[0][length[0] - 1];
    assign chain_end[1] = stage_qn[1][length[1] - 1];
    assign scan_out = chain_end & {2{scan_en}};

endmodule
