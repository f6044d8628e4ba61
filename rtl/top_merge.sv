// Row merge stage

module top_merge #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WAVE_SLOTS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         north_valid,
  input  logic [127:0] north_data,
  input  logic [4:0]   north_lane,
  input  logic [8:0]   north_index,
  input  logic         north_last,
  input  logic         south_valid,
  input  logic [127:0] south_data,
  input  logic [4:0]   south_lane,
  input  logic [8:0]   south_index,
  input  logic         south_last,
  input  logic         west_valid,
  input  logic [127:0] west_data,
  input  logic [4:0]   west_lane,
  input  logic [8:0]   west_index,
  input  logic         west_last,
  output logic         east_valid,
  output logic [127:0] east_data,
  output logic [4:0]   east_lane,
  output logic [8:0]   east_index,
  output logic         east_last
);

  logic         own_valid;
  logic         valid_q;
  logic [127:0] data_q;
  logic [4:0]   lane_q;
  logic [8:0]   index_q;
  logic         last_q;

  assign own_valid = north_valid || south_valid;

  // Take the own column's row, else the row from the west
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (own_valid || west_valid || valid_q) begin
      valid_q <= own_valid || west_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (north_valid) begin
      data_q  <= north_data;
      lane_q  <= north_lane;
      index_q <= north_index;
    end else if (south_valid) begin
      data_q  <= south_data;
      lane_q  <= south_lane;
      index_q <= south_index;
    end else if (west_valid) begin
      data_q  <= west_data;
      lane_q  <= west_lane;
      index_q <= west_index;
    end
  end

  // Reset the last flag, which reaches out_last as a control output
  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 1'b0;
    end else if (north_valid) begin
      last_q <= north_last;
    end else if (south_valid) begin
      last_q <= south_last;
    end else if (west_valid) begin
      last_q <= west_last;
    end
  end

  assign east_valid = valid_q;
  assign east_data  = data_q;
  assign east_lane  = lane_q;
  assign east_index = index_q;
  assign east_last  = last_q;

  // Rows of one column and from the west never meet
  assert property (@(posedge clk) disable iff (rst) !(north_valid && south_valid));
  assert property (@(posedge clk) disable iff (rst) !(own_valid && west_valid));

endmodule
