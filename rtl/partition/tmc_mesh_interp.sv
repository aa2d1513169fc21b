module tmc_mesh_interp (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   mbist_select,
  input  logic [1:0][1:0][95:0]  vertices,
  input  logic                   stage1_valid,
  input  logic                   stage1_layer,
  input  logic [3:0]             stage1_column,
  input  logic [3:0]             stage1_row,
  input  logic                   stage1_set,
  input  logic                   stage1_buffer,
  input  logic [1:0]             stage1_mode,
  output logic                   stage3_valid,
  output logic                   stage3_layer,
  output logic [3:0]             stage3_column,
  output logic [3:0]             stage3_row,
  output logic                   stage3_set,
  output logic                   stage3_buffer,
  output logic [1:0]             stage3_mode,
  output logic [7:0]             stage3_vector_x,
  output logic [7:0]             stage3_vector_y
);

  // round to 1/16 pixel and clamp
  function automatic logic [7:0] round_clamp(input logic signed [20:0] sum);
    logic signed [12:0] whole;
    whole = sum[20:8];
    if (whole > 13'sd127) begin
      return 8'h7f;
    end else if (whole < -13'sd128) begin
      return 8'h80;
    end
    return whole[7:0];
  endfunction

  // corners for this layer
  logic [95:0] corners;
  logic signed [11:0] v00_x;
  logic signed [11:0] v00_y;
  logic signed [11:0] v10_x;
  logic signed [11:0] v10_y;
  logic signed [11:0] v01_x;
  logic signed [11:0] v01_y;
  logic signed [11:0] v11_x;
  logic signed [11:0] v11_y;

  assign corners = vertices[stage1_buffer][stage1_layer];
  assign v00_x = corners[11:0];
  assign v00_y = corners[23:12];
  assign v10_x = corners[35:24];
  assign v10_y = corners[47:36];
  assign v01_x = corners[59:48];
  assign v01_y = corners[71:60];
  assign v11_x = corners[83:72];
  assign v11_y = corners[95:84];

  // the four-corner sum is taken along the row, then down the column, which is exact
  // and leaves one multiply-add per stage

  // stage 2, along the row
  logic signed [5:0] weight_left;
  logic signed [5:0] weight_right;

  assign weight_right = $signed({2'b00, stage1_column});
  assign weight_left = 6'sd16 - weight_right;

  logic signed [16:0] top_x;
  logic signed [16:0] top_y;
  logic signed [16:0] bottom_x;
  logic signed [16:0] bottom_y;
  logic               stage2_valid;
  logic               stage2_layer;
  logic [3:0]         stage2_column;
  logic [3:0]         stage2_row;
  logic               stage2_set;
  logic               stage2_buffer;
  logic [1:0]         stage2_mode;

  always_ff @(posedge clk) begin
    top_x <= weight_left * v00_x + weight_right * v10_x;
    top_y <= weight_left * v00_y + weight_right * v10_y;
    bottom_x <= weight_left * v01_x + weight_right * v11_x;
    bottom_y <= weight_left * v01_y + weight_right * v11_y;
    stage2_layer <= stage1_layer;
    stage2_column <= stage1_column;
    stage2_row <= stage1_row;
    stage2_set <= stage1_set;
    stage2_buffer <= stage1_buffer;
    stage2_mode <= stage1_mode;
  end

  // stage 3, down the column
  logic signed [5:0] weight_top;
  logic signed [5:0] weight_bottom;
  logic signed [20:0] sum_x;
  logic signed [20:0] sum_y;

  assign weight_bottom = $signed({2'b00, stage2_row});
  assign weight_top = 6'sd16 - weight_bottom;
  assign sum_x = weight_top * top_x + weight_bottom * bottom_x + 21'sd128;
  assign sum_y = weight_top * top_y + weight_bottom * bottom_y + 21'sd128;

  always_ff @(posedge clk) begin
    stage3_vector_x <= round_clamp(sum_x);
    stage3_vector_y <= round_clamp(sum_y);
    stage3_layer <= stage2_layer;
    stage3_column <= stage2_column;
    stage3_row <= stage2_row;
    stage3_set <= stage2_set;
    stage3_buffer <= stage2_buffer;
    stage3_mode <= stage2_mode;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid & ~mbist_select;
      stage3_valid <= stage2_valid & ~mbist_select;
    end
  end

endmodule
