module tmc_gather_address (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            mbist_select,
  input  logic            stage3_valid,
  input  logic            stage3_layer,
  input  logic [3:0]      stage3_column,
  input  logic [3:0]      stage3_row,
  input  logic            stage3_set,
  input  logic            stage3_buffer,
  input  logic [1:0]      stage3_mode,
  input  logic [7:0]      stage3_vector_x,
  input  logic [7:0]      stage3_vector_y,
  output logic            read_valid,
  output logic            read_set,
  output logic [3:0][7:0] read_address,
  output logic            stage5_valid,
  output logic            stage5_layer,
  output logic            stage5_half,
  output logic [3:0]      stage5_row,
  output logic            stage5_buffer,
  output logic            stage6_valid,
  output logic            stage6_layer,
  output logic [3:0]      stage6_column,
  output logic [3:0]      stage6_row,
  output logic            stage6_set,
  output logic            stage6_buffer,
  output logic [1:0]      stage6_mode,
  output logic            stage6_x_odd,
  output logic            stage6_y_odd,
  output logic [3:0]      stage6_fraction_x,
  output logic [3:0]      stage6_fraction_y
);

  // integer source position
  logic [4:0] x_whole;
  logic [4:0] y_whole;

  assign x_whole = {1'b0, stage3_column} + 5'd8 + {stage3_vector_x[7], stage3_vector_x[7:4]};
  assign y_whole = {1'b0, stage3_row} + 5'd8 + {stage3_vector_y[7], stage3_vector_y[7:4]};

  // even banks read x0 or x0 + 1, whichever is even
  logic [1:0][3:0] word_x;
  logic [1:0][3:0] word_y;

  assign word_x[0] = x_whole[4:1] + {3'd0, x_whole[0]};
  assign word_x[1] = x_whole[4:1];
  assign word_y[0] = y_whole[4:1] + {3'd0, y_whole[0]};
  assign word_y[1] = y_whole[4:1];

  assign read_valid = stage3_valid;
  assign read_set = stage3_set;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign read_address[b] = {word_y[b / 2], word_x[b % 2]};
  end

  // side information
  logic       stage4_valid;
  logic       stage4_layer;
  logic [3:0] stage4_column;
  logic [3:0] stage4_row;
  logic       stage4_set;
  logic       stage4_buffer;
  logic [1:0] stage4_mode;
  logic       stage4_x_odd;
  logic       stage4_y_odd;
  logic [3:0] stage4_fraction_x;
  logic [3:0] stage4_fraction_y;
  logic [3:0] stage5_column;
  logic       stage5_set;
  logic [1:0] stage5_mode;
  logic       stage5_x_odd;
  logic       stage5_y_odd;
  logic [3:0] stage5_fraction_x;
  logic [3:0] stage5_fraction_y;

  always_ff @(posedge clk) begin
    stage4_layer <= stage3_layer;
    stage4_column <= stage3_column;
    stage4_row <= stage3_row;
    stage4_set <= stage3_set;
    stage4_buffer <= stage3_buffer;
    stage4_mode <= stage3_mode;
    stage4_x_odd <= x_whole[0];
    stage4_y_odd <= y_whole[0];
    stage4_fraction_x <= stage3_vector_x[3:0];
    stage4_fraction_y <= stage3_vector_y[3:0];
    stage5_layer <= stage4_layer;
    stage5_column <= stage4_column;
    stage5_row <= stage4_row;
    stage5_set <= stage4_set;
    stage5_buffer <= stage4_buffer;
    stage5_mode <= stage4_mode;
    stage5_x_odd <= stage4_x_odd;
    stage5_y_odd <= stage4_y_odd;
    stage5_fraction_x <= stage4_fraction_x;
    stage5_fraction_y <= stage4_fraction_y;
    stage6_layer <= stage5_layer;
    stage6_column <= stage5_column;
    stage6_row <= stage5_row;
    stage6_set <= stage5_set;
    stage6_buffer <= stage5_buffer;
    stage6_mode <= stage5_mode;
    stage6_x_odd <= stage5_x_odd;
    stage6_y_odd <= stage5_y_odd;
    stage6_fraction_x <= stage5_fraction_x;
    stage6_fraction_y <= stage5_fraction_y;
  end

  assign stage5_half = stage5_column[3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid & ~mbist_select;
      stage5_valid <= stage4_valid & ~mbist_select;
      stage6_valid <= stage5_valid & ~mbist_select;
    end
  end

endmodule
