module tmc_fill_writer (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              mbist_active,
  input  logic              beat_valid,
  input  logic              beat_set,
  input  logic [5:0]        beat_tile,
  input  logic [479:0]      beat_pixels,
  input  logic [1:0]        set_busy,
  input  logic [1:0]        set_free,
  input  logic              start_accept,
  input  logic              start_set,
  output logic [1:0]        tiles_complete,
  output logic              write_valid,
  output logic              write_set,
  output logic [7:0]        write_address,
  output logic [3:0][29:0]  write_data,
  output logic              error_overflow,
  output logic              error_busy
);

  // tile pixel for a bank and write cycle
  function automatic int pixel_base(input int quarter, input int bank);
    return 30 * (8 * (quarter / 2) + 4 * (bank / 2) + 2 * (quarter % 2) + bank % 2);
  endfunction

  logic                  hold_valid;
  logic                  hold_set;
  logic [5:0]            hold_tile;
  logic [479:0]          hold_pixels;
  logic [1:0]            phase;
  logic                  current_set;
  logic [5:0]            current_tile;
  logic [3:1][3:0][29:0] current_quarter;

  // beat rules
  // the held beat is served before a new arrival, and a hold that empties in this cycle,
  // by a take or a start, can take the arrival
  logic arrival;
  logic arrival_busy;
  logic arrival_ok;
  logic hold_discard;
  logic writer_idle;
  logic take_hold;
  logic hold_kept;
  logic take_arrival;
  logic hold_load;
  logic take;

  assign arrival = beat_valid & ~mbist_active;
  assign arrival_busy = arrival & set_busy[beat_set];
  assign arrival_ok = arrival & ~set_busy[beat_set];
  assign hold_discard = hold_valid & start_accept & (start_set == hold_set);
  assign writer_idle = (phase == 2'd0);
  assign take_hold = hold_valid & ~mbist_active & ~hold_discard & writer_idle & set_free[hold_set];
  assign hold_kept = hold_valid & ~hold_discard & ~take_hold;
  assign take_arrival = arrival_ok & ~hold_kept & ~take_hold & writer_idle & set_free[beat_set];
  assign hold_load = arrival_ok & ~hold_kept & ~take_arrival;
  assign take = take_hold | take_arrival;

  logic         source_set;
  logic [5:0]   source_tile;
  logic [479:0] source_pixels;

  assign source_set = take_hold ? hold_set : beat_set;
  assign source_tile = take_hold ? hold_tile : beat_tile;
  assign source_pixels = take_hold ? hold_pixels : beat_pixels;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      phase <= 2'd0;
    end else if (mbist_active) begin
      hold_valid <= 1'b0;
      phase <= 2'd0;
    end else begin
      hold_valid <= hold_kept | hold_load;
      if (take) begin
        phase <= 2'd1;
      end else if (!writer_idle) begin
        phase <= phase + 2'd1;
      end
    end
  end

  // hold register
  logic hold_clk;

  tmc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_set <= beat_set;
    hold_tile <= beat_tile;
    hold_pixels <= beat_pixels;
  end

  // beat register, last three quarters
  logic current_clk;

  tmc_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_set <= source_set;
    current_tile <= source_tile;
    for (int k = 1; k < 4; k++) begin
      for (int b = 0; b < 4; b++) begin
        current_quarter[k][b] <= source_pixels[pixel_base(k, b) +: 30];
      end
    end
  end

  // bank write requests
  always_comb begin
    if (writer_idle) begin
      write_valid = take;
      write_set = source_set;
      write_address = {source_tile[5:3], 1'b0, source_tile[2:0], 1'b0};
      for (int b = 0; b < 4; b++) begin
        write_data[b] = source_pixels[pixel_base(0, b) +: 30];
      end
    end else begin
      write_valid = 1'b1;
      write_set = current_set;
      write_address = {current_tile[5:3], phase[1], current_tile[2:0], phase[0]};
      write_data = phase[1] ? (phase[0] ? current_quarter[3] : current_quarter[2]) : current_quarter[1];
    end
  end

  // received tiles
  logic [1:0][63:0] tile_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_mask <= '0;
    end else if (mbist_active) begin
      tile_mask <= '0;
    end else begin
      if (start_accept) begin
        tile_mask[start_set] <= '0;
      end
      if (take) begin
        tile_mask[source_set][source_tile] <= 1'b1;
      end
    end
  end

  assign tiles_complete[0] = &tile_mask[0];
  assign tiles_complete[1] = &tile_mask[1];

  // errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_overflow <= 1'b0;
      error_busy <= 1'b0;
    end else begin
      error_overflow <= arrival_ok & hold_kept;
      error_busy <= arrival_busy | hold_discard;
    end
  end

endmodule
