module tmc_bilinear (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        mbist_select,
  input  logic        stage7_valid,
  input  logic        stage7_layer,
  input  logic [3:0]  stage7_column,
  input  logic [3:0]  stage7_row,
  input  logic        stage7_buffer,
  input  logic [1:0]  stage7_mode,
  input  logic [3:0]  stage7_fraction_x,
  input  logic [3:0]  stage7_fraction_y,
  input  logic [29:0] stage7_p00,
  input  logic [29:0] stage7_p10,
  input  logic [29:0] stage7_p01,
  input  logic [29:0] stage7_p11,
  output logic        stage8_half,
  output logic [3:0]  stage8_row,
  output logic        stage8_buffer,
  output logic        stage9_valid,
  output logic        stage9_layer,
  output logic [3:0]  stage9_column,
  output logic        stage9_buffer,
  output logic [1:0]  stage9_mode,
  output logic [29:0] stage9_pixel
);

  // stage 8, along the row
  logic [4:0] weight_right;
  logic [4:0] weight_left;

  assign weight_right = {1'b0, stage7_fraction_x};
  assign weight_left = 5'd16 - weight_right;

  logic [2:0][13:0] top;
  logic [2:0][13:0] bottom;
  logic             stage8_valid;
  logic [3:0]       stage8_column;
  logic             stage8_layer;
  logic [1:0]       stage8_mode;
  logic [3:0]       stage8_fraction_y;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      top[c] <= weight_left * stage7_p00[10 * c +: 10] + weight_right * stage7_p10[10 * c +: 10];
      bottom[c] <= weight_left * stage7_p01[10 * c +: 10] + weight_right * stage7_p11[10 * c +: 10];
    end
    stage8_layer <= stage7_layer;
    stage8_column <= stage7_column;
    stage8_row <= stage7_row;
    stage8_buffer <= stage7_buffer;
    stage8_mode <= stage7_mode;
    stage8_fraction_y <= stage7_fraction_y;
  end

  assign stage8_half = stage8_column[3];

  // stage 9, down the column
  logic [4:0]       weight_bottom;
  logic [4:0]       weight_top;
  logic [2:0][17:0] sum;

  assign weight_bottom = {1'b0, stage8_fraction_y};
  assign weight_top = 5'd16 - weight_bottom;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum[c] = weight_top * top[c] + weight_bottom * bottom[c] + 18'd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      stage9_pixel[10 * c +: 10] <= sum[c][17:8];
    end
    stage9_layer <= stage8_layer;
    stage9_column <= stage8_column;
    stage9_buffer <= stage8_buffer;
    stage9_mode <= stage8_mode;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid & ~mbist_select;
      stage9_valid <= stage8_valid & ~mbist_select;
    end
  end

endmodule
