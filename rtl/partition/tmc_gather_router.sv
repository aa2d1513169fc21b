module tmc_gather_router (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             mbist_select,
  input  logic [7:0][29:0] bank_data,
  input  logic             stage6_valid,
  input  logic             stage6_layer,
  input  logic [3:0]       stage6_column,
  input  logic [3:0]       stage6_row,
  input  logic             stage6_set,
  input  logic             stage6_buffer,
  input  logic [1:0]       stage6_mode,
  input  logic             stage6_x_odd,
  input  logic             stage6_y_odd,
  input  logic [3:0]       stage6_fraction_x,
  input  logic [3:0]       stage6_fraction_y,
  output logic             stage7_valid,
  output logic             stage7_layer,
  output logic [3:0]       stage7_column,
  output logic [3:0]       stage7_row,
  output logic             stage7_buffer,
  output logic [1:0]       stage7_mode,
  output logic [3:0]       stage7_fraction_x,
  output logic [3:0]       stage7_fraction_y,
  output logic [29:0]      stage7_p00,
  output logic [29:0]      stage7_p10,
  output logic [29:0]      stage7_p01,
  output logic [29:0]      stage7_p11
);

  // bank 4 s + 2 (y mod 2) + (x mod 2) holds window pixel (x, y) of set s
  always_ff @(posedge clk) begin
    stage7_p00 <= bank_data[{stage6_set, stage6_y_odd, stage6_x_odd}];
    stage7_p10 <= bank_data[{stage6_set, stage6_y_odd, ~stage6_x_odd}];
    stage7_p01 <= bank_data[{stage6_set, ~stage6_y_odd, stage6_x_odd}];
    stage7_p11 <= bank_data[{stage6_set, ~stage6_y_odd, ~stage6_x_odd}];
    stage7_layer <= stage6_layer;
    stage7_column <= stage6_column;
    stage7_row <= stage6_row;
    stage7_buffer <= stage6_buffer;
    stage7_mode <= stage6_mode;
    stage7_fraction_x <= stage6_fraction_x;
    stage7_fraction_y <= stage6_fraction_y;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid & ~mbist_select;
    end
  end

endmodule
