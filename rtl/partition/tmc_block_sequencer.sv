module tmc_block_sequencer (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       mbist_active,
  input  logic       mbist_select,
  input  logic       cfg_enable,
  input  logic [1:0] cfg_out_mode,
  input  logic       start_request,
  input  logic       start_set,
  input  logic       start_buffer,
  input  logic [1:0] tiles_complete,
  input  logic [1:0] side_complete,
  output logic       start_accept,
  output logic [1:0] set_busy,
  output logic [1:0] set_free,
  output logic [1:0] buffer_busy,
  output logic       error_incomplete,
  output logic       error_early,
  output logic       stage1_valid,
  output logic       stage1_layer,
  output logic [3:0] stage1_column,
  output logic [3:0] stage1_row,
  output logic       stage1_set,
  output logic       stage1_buffer,
  output logic [1:0] stage1_mode
);

  // start spacing
  logic       start_valid;
  logic       start_early;
  logic [9:0] start_age;

  assign start_valid = start_request & cfg_enable & ~mbist_active;
  assign start_early = start_valid & ~start_age[9];
  assign start_accept = start_valid & start_age[9];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_age <= '1;
    end else if (start_accept) begin
      start_age <= 10'd1;
    end else if (start_age != '1) begin
      start_age <= start_age + 10'd1;
    end
  end

  // window set ages
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic       named;
    logic [9:0] age;

    assign named = start_accept & (start_set == 1'(s));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        age <= '1;
      end else if (named) begin
        age <= 10'd1;
      end else if (age != '1) begin
        age <= age + 10'd1;
      end
    end

    assign set_busy[s] = named | ~age[9];
    assign set_free[s] = ~named & age[9] & (age[8:0] >= 9'd3);
  end

  // side buffer ages
  for (genvar u = 0; u < 2; u++) begin : g_buffer
    logic       named;
    logic [9:0] age;

    assign named = start_accept & (start_buffer == 1'(u));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        age <= '1;
      end else if (named) begin
        age <= 10'd1;
      end else if (age != '1) begin
        age <= age + 10'd1;
      end
    end

    assign buffer_busy[u] = named | ~age[9] | (age[8:0] < 9'd12);
  end

  // errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_incomplete <= 1'b0;
      error_early <= 1'b0;
    end else begin
      error_incomplete <= start_accept & ~(tiles_complete[start_set] & side_complete[start_buffer]);
      error_early <= start_early;
    end
  end

  // pixel counter
  logic       active;
  logic       layer;
  logic [7:0] pixel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (mbist_select) begin
      active <= 1'b0;
    end else if (start_accept) begin
      active <= 1'b1;
    end else if (layer && pixel == 8'd255) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      layer <= 1'b0;
      pixel <= 8'd0;
      stage1_set <= start_set;
      stage1_buffer <= start_buffer;
      stage1_mode <= cfg_out_mode;
    end else if (active) begin
      layer <= ~layer;
      if (layer) begin
        pixel <= pixel + 8'd1;
      end
    end
  end

  assign stage1_valid = active;
  assign stage1_layer = layer;
  assign stage1_column = pixel[3:0];
  assign stage1_row = pixel[7:4];

endmodule
