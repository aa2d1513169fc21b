module tmc_side_decoder (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   mbist_active,
  input  logic                   beat_valid,
  input  logic [3:0]             beat_type,
  input  logic                   beat_buffer,
  input  logic                   beat_set,
  input  logic [4:0]             beat_index,
  input  logic [95:0]            beat_payload,
  input  logic [1:0]             buffer_busy,
  input  logic                   start_accept,
  output logic                   start_request,
  output logic                   start_set,
  output logic                   start_buffer,
  output logic [1:0]             side_complete,
  output logic [1:0][1:0][95:0]  vertices,
  output logic [1:0]             order,
  output logic                   matte_write,
  output logic [5:0]             matte_address,
  output logic [63:0]            matte_word,
  output logic [7:0]             matte_edge,
  output logic                   error_busy
);

  localparam logic [3:0] TypeVertex = 4'd1;
  localparam logic [3:0] TypeMatte = 4'd2;
  localparam logic [3:0] TypeFlags = 4'd3;
  localparam logic [3:0] TypeStart = 4'd4;

  // decode
  logic beat;
  logic is_vertex;
  logic is_matte;
  logic is_flags;
  logic is_data;
  logic busy;
  logic store;

  assign beat = beat_valid & ~mbist_active;
  assign is_vertex = beat & (beat_type == TypeVertex) & (beat_index[4:1] == 4'd0);
  assign is_matte = beat & (beat_type == TypeMatte);
  assign is_flags = beat & (beat_type == TypeFlags) & (beat_index == 5'd0);
  assign is_data = is_vertex | is_matte | is_flags;
  assign busy = is_data & buffer_busy[beat_buffer];
  assign store = is_data & ~buffer_busy[beat_buffer];

  assign start_request = beat & (beat_type == TypeStart);
  assign start_set = beat_set;
  assign start_buffer = beat_buffer;

  // received words
  logic [1:0][34:0] side_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_mask <= '0;
    end else if (mbist_active) begin
      side_mask <= '0;
    end else begin
      if (start_accept) begin
        side_mask[beat_buffer] <= '0;
      end
      if (store && is_vertex) begin
        side_mask[beat_buffer][6'(beat_index[0])] <= 1'b1;
      end
      if (store && is_flags) begin
        side_mask[beat_buffer][2] <= 1'b1;
      end
      if (store && is_matte) begin
        side_mask[beat_buffer][3 + 6'(beat_index)] <= 1'b1;
      end
    end
  end

  assign side_complete[0] = &side_mask[0];
  assign side_complete[1] = &side_mask[1];

  // vertex buffers
  for (genvar u = 0; u < 2; u++) begin : g_buffer
    for (genvar m = 0; m < 2; m++) begin : g_mesh
      logic        load;
      logic        vertex_clk;
      logic [95:0] corners;

      assign load = store & is_vertex & (beat_buffer == 1'(u)) & (beat_index[0] == 1'(m));

      tmc_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (vertex_clk)
      );

      always_ff @(posedge vertex_clk) begin
        corners <= beat_payload;
      end

      assign vertices[u][m] = corners;
    end
  end

  // order bits
  always_ff @(posedge clk) begin
    if (store && is_flags) begin
      order[beat_buffer] <= beat_payload[0];
    end
  end

  // matte words
  assign matte_write = store & is_matte;
  assign matte_address = {beat_buffer, beat_index};
  assign matte_word = beat_payload[63:0];
  assign matte_edge = beat_payload[71:64];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_busy <= 1'b0;
    end else begin
      error_busy <= busy;
    end
  end

endmodule
