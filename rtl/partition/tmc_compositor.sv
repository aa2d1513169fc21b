module tmc_compositor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        mbist_select,
  input  logic        stage9_valid,
  input  logic        stage9_layer,
  input  logic [3:0]  stage9_column,
  input  logic        stage9_buffer,
  input  logic [1:0]  stage9_mode,
  input  logic [29:0] stage9_pixel,
  input  logic [63:0] primary_word,
  input  logic [7:0]  other_first,
  input  logic [7:0]  other_last,
  input  logic [7:0]  edge_alpha,
  input  logic [1:0]  order,
  output logic        stage12_valid,
  output logic [29:0] stage12_pixel
);

  // feather taps
  logic [2:0] position;
  logic [2:0] position_left;
  logic [2:0] position_right;
  logic       half;
  logic [7:0] center;
  logic [7:0] left;
  logic [7:0] right;
  logic [9:0] feather_sum;

  assign position = stage9_column[2:0];
  assign position_left = position - 3'd1;
  assign position_right = position + 3'd1;
  assign half = stage9_column[3];
  assign center = primary_word[8 * position +: 8];

  always_comb begin
    if (position == 3'd0) begin
      left = half ? other_last : edge_alpha;
    end else begin
      left = primary_word[8 * position_left +: 8];
    end
    if (position == 3'd7) begin
      right = half ? edge_alpha : other_first;
    end else begin
      right = primary_word[8 * position_right +: 8];
    end
  end

  assign feather_sum = {2'b00, left} + {1'b0, center, 1'b0} + {2'b00, right} + 10'd2;

  // background cycle
  logic        background_cycle;
  logic [29:0] background;
  logic [7:0]  feather;

  assign background_cycle = stage9_valid & ~stage9_layer;

  always_ff @(posedge clk) begin
    if (background_cycle) begin
      background <= stage9_pixel;
      feather <= feather_sum[9:2];
    end
  end

  // foreground cycle
  // every output mode goes through the blend, with weight 0 where one pixel passes,
  // so the stage needs a single pair of multipliers
  logic [29:0] foreground;
  logic [29:0] front;
  logic [29:0] behind;
  logic [7:0]  weight;

  assign foreground = stage9_pixel;

  always_comb begin
    front = order[stage9_buffer] ? background : foreground;
    behind = order[stage9_buffer] ? foreground : background;
    weight = 8'd0;
    case (stage9_mode)
      2'd0: begin
        if (feather == 8'd255) begin
          behind = front;
        end else begin
          weight = feather;
        end
      end
      2'd1: begin
        behind = background;
      end
      2'd2: begin
        behind = foreground;
      end
      default: begin
        behind = {feather, feather[7:6], 10'd512, 10'd512};
      end
    endcase
  end

  logic                stage11_valid;
  logic [2:0][17:0]    front_product;
  logic [2:0][17:0]    behind_product;
  logic [29:0]         stage11_behind;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      front_product[c] <= weight * front[10 * c +: 10];
      behind_product[c] <= weight * behind[10 * c +: 10];
    end
    stage11_behind <= behind;
  end

  // (256 - A) B + A F is taken as 256 B + A F - A B, whose result fits in 18 bits
  logic [2:0][17:0] blend;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blend[c] = {stage11_behind[10 * c +: 10], 8'd0} + front_product[c] - behind_product[c] + 18'd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      stage12_pixel[10 * c +: 10] <= blend[c][17:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage11_valid <= 1'b0;
      stage12_valid <= 1'b0;
    end else begin
      stage11_valid <= stage9_valid & stage9_layer & ~mbist_select;
      stage12_valid <= stage11_valid & ~mbist_select;
    end
  end

endmodule
