module tmc_partition (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  input  logic         side_valid,
  input  logic [127:0] side_data,
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_out_mode,
  input  logic         mbist_run,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic         pix_valid,
  output logic [29:0]  pix_data,
  output logic [3:0]   stat_error,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [3:0]   mbist_fail_macro,
  output logic [3:0]   scan_out
);

  // west input registers
  logic         reset_n;
  logic         west_fill_valid;
  logic         west_side_valid;
  logic         west_cfg_enable;
  logic [1:0]   west_cfg_out_mode;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    west_fill_valid <= fill_valid & core_rst_n;
    west_side_valid <= side_valid & core_rst_n;
    west_cfg_enable <= cfg_enable;
    west_cfg_out_mode <= cfg_out_mode;
  end

  logic         fill_clk;
  logic         west_fill_set;
  logic [5:0]   west_fill_tile;
  logic [479:0] west_fill_pixels;

  tmc_clock_gate u_fill_gate (
    .clk       (core_clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    west_fill_set <= fill_data[488];
    west_fill_tile <= fill_data[485:480];
    west_fill_pixels <= fill_data[479:0];
  end

  logic        side_clk;
  logic [3:0]  west_side_type;
  logic        west_side_buffer;
  logic        west_side_set;
  logic [4:0]  west_side_index;
  logic [95:0] west_side_payload;

  tmc_clock_gate u_side_gate (
    .clk       (core_clk),
    .enable    (side_valid),
    .scan_en   (scan_en),
    .gated_clk (side_clk)
  );

  always_ff @(posedge side_clk) begin
    west_side_type <= side_data[127:124];
    west_side_buffer <= side_data[116];
    west_side_set <= side_data[112];
    west_side_index <= side_data[100:96];
    west_side_payload <= side_data[95:0];
  end

  // mbist controller
  // its register of mbist_run also gates the streams and starts, in step with the west registers
  logic       mbist_active;
  logic       test_enable;
  logic       test_write;
  logic [7:0] test_address;
  logic       test_data;
  logic       matte_enable;
  logic       bank_check;
  logic       matte_check;
  logic       check_expect;
  logic [8:0] mismatch;
  logic       result_done;
  logic       result_fail;
  logic [3:0] result_macro;

  tmc_mbist u_mbist (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .mbist_run    (mbist_run),
    .mismatch     (mismatch),
    .mbist_active (mbist_active),
    .test_enable  (test_enable),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data),
    .matte_enable (matte_enable),
    .bank_check   (bank_check),
    .matte_check  (matte_check),
    .check_expect (check_expect),
    .done         (result_done),
    .fail         (result_fail),
    .fail_macro   (result_macro)
  );

  // side stream
  logic                  start_request;
  logic                  start_set;
  logic                  start_buffer;
  logic                  start_accept;
  logic [1:0]            side_complete;
  logic [1:0][1:0][95:0] vertices;
  logic [1:0]            order;
  logic                  matte_write;
  logic [5:0]            matte_address;
  logic [63:0]           matte_word;
  logic [7:0]            matte_edge;
  logic [1:0]            buffer_busy;
  logic                  side_busy;

  tmc_side_decoder u_side_decoder (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .mbist_active  (mbist_active),
    .beat_valid    (west_side_valid),
    .beat_type     (west_side_type),
    .beat_buffer   (west_side_buffer),
    .beat_set      (west_side_set),
    .beat_index    (west_side_index),
    .beat_payload  (west_side_payload),
    .buffer_busy   (buffer_busy),
    .start_accept  (start_accept),
    .start_request (start_request),
    .start_set     (start_set),
    .start_buffer  (start_buffer),
    .side_complete (side_complete),
    .vertices      (vertices),
    .order         (order),
    .matte_write   (matte_write),
    .matte_address (matte_address),
    .matte_word    (matte_word),
    .matte_edge    (matte_edge),
    .error_busy    (side_busy)
  );

  // block start and pixel counter
  logic [1:0] set_busy;
  logic [1:0] set_free;
  logic [1:0] tiles_complete;
  logic       start_incomplete;
  logic       start_early;
  logic       stage1_valid;
  logic       stage1_layer;
  logic [3:0] stage1_column;
  logic [3:0] stage1_row;
  logic       stage1_set;
  logic       stage1_buffer;
  logic [1:0] stage1_mode;

  tmc_block_sequencer u_sequencer (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .mbist_active     (mbist_active),
    .mbist_select     (mbist_run),
    .cfg_enable       (west_cfg_enable),
    .cfg_out_mode     (west_cfg_out_mode),
    .start_request    (start_request),
    .start_set        (start_set),
    .start_buffer     (start_buffer),
    .tiles_complete   (tiles_complete),
    .side_complete    (side_complete),
    .start_accept     (start_accept),
    .set_busy         (set_busy),
    .set_free         (set_free),
    .buffer_busy      (buffer_busy),
    .error_incomplete (start_incomplete),
    .error_early      (start_early),
    .stage1_valid     (stage1_valid),
    .stage1_layer     (stage1_layer),
    .stage1_column    (stage1_column),
    .stage1_row       (stage1_row),
    .stage1_set       (stage1_set),
    .stage1_buffer    (stage1_buffer),
    .stage1_mode      (stage1_mode)
  );

  // fill stream
  logic             write_valid;
  logic             write_set;
  logic [7:0]       write_address;
  logic [3:0][29:0] write_data;
  logic             fill_overflow;
  logic             fill_busy;

  tmc_fill_writer u_fill_writer (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .beat_valid     (west_fill_valid),
    .beat_set       (west_fill_set),
    .beat_tile      (west_fill_tile),
    .beat_pixels    (west_fill_pixels),
    .set_busy       (set_busy),
    .set_free       (set_free),
    .start_accept   (start_accept),
    .start_set      (start_set),
    .tiles_complete (tiles_complete),
    .write_valid    (write_valid),
    .write_set      (write_set),
    .write_address  (write_address),
    .write_data     (write_data),
    .error_overflow (fill_overflow),
    .error_busy     (fill_busy)
  );

  // mesh vectors
  logic       stage3_valid;
  logic       stage3_layer;
  logic [3:0] stage3_column;
  logic [3:0] stage3_row;
  logic       stage3_set;
  logic       stage3_buffer;
  logic [1:0] stage3_mode;
  logic [7:0] stage3_vector_x;
  logic [7:0] stage3_vector_y;

  tmc_mesh_interp u_mesh (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .mbist_select    (mbist_run),
    .vertices        (vertices),
    .stage1_valid    (stage1_valid),
    .stage1_layer    (stage1_layer),
    .stage1_column   (stage1_column),
    .stage1_row      (stage1_row),
    .stage1_set      (stage1_set),
    .stage1_buffer   (stage1_buffer),
    .stage1_mode     (stage1_mode),
    .stage3_valid    (stage3_valid),
    .stage3_layer    (stage3_layer),
    .stage3_column   (stage3_column),
    .stage3_row      (stage3_row),
    .stage3_set      (stage3_set),
    .stage3_buffer   (stage3_buffer),
    .stage3_mode     (stage3_mode),
    .stage3_vector_x (stage3_vector_x),
    .stage3_vector_y (stage3_vector_y)
  );

  // gather addresses
  logic            read_valid;
  logic            read_set;
  logic [3:0][7:0] read_address;
  logic            stage5_valid;
  logic            stage5_layer;
  logic            stage5_half;
  logic [3:0]      stage5_row;
  logic            stage5_buffer;
  logic            stage6_valid;
  logic            stage6_layer;
  logic [3:0]      stage6_column;
  logic [3:0]      stage6_row;
  logic            stage6_set;
  logic            stage6_buffer;
  logic [1:0]      stage6_mode;
  logic            stage6_x_odd;
  logic            stage6_y_odd;
  logic [3:0]      stage6_fraction_x;
  logic [3:0]      stage6_fraction_y;

  tmc_gather_address u_gather_address (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .mbist_select      (mbist_run),
    .stage3_valid      (stage3_valid),
    .stage3_layer      (stage3_layer),
    .stage3_column     (stage3_column),
    .stage3_row        (stage3_row),
    .stage3_set        (stage3_set),
    .stage3_buffer     (stage3_buffer),
    .stage3_mode       (stage3_mode),
    .stage3_vector_x   (stage3_vector_x),
    .stage3_vector_y   (stage3_vector_y),
    .read_valid        (read_valid),
    .read_set          (read_set),
    .read_address      (read_address),
    .stage5_valid      (stage5_valid),
    .stage5_layer      (stage5_layer),
    .stage5_half       (stage5_half),
    .stage5_row        (stage5_row),
    .stage5_buffer     (stage5_buffer),
    .stage6_valid      (stage6_valid),
    .stage6_layer      (stage6_layer),
    .stage6_column     (stage6_column),
    .stage6_row        (stage6_row),
    .stage6_set        (stage6_set),
    .stage6_buffer     (stage6_buffer),
    .stage6_mode       (stage6_mode),
    .stage6_x_odd      (stage6_x_odd),
    .stage6_y_odd      (stage6_y_odd),
    .stage6_fraction_x (stage6_fraction_x),
    .stage6_fraction_y (stage6_fraction_y)
  );

  // window banks, bank 4 s + b for set s
  logic [7:0][29:0] bank_data;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      tmc_window_bank u_bank (
        .clk            (core_clk),
        .reset_n        (reset_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .read_enable    (read_valid && read_set == 1'(s)),
        .read_address   (read_address[b]),
        .write_enable   (write_valid && write_set == 1'(s)),
        .write_address  (write_address),
        .write_data     (write_data[b]),
        .mbist_select   (mbist_run),
        .mbist_enable   (test_enable),
        .mbist_write    (test_write),
        .mbist_address  (test_address),
        .mbist_data     (test_data),
        .mbist_check    (bank_check),
        .mbist_expect   (check_expect),
        .read_data      (bank_data[4 * s + b]),
        .mbist_mismatch (mismatch[4 * s + b])
      );
    end
  end

  // gather router and bilinear filter
  logic        stage7_valid;
  logic        stage7_layer;
  logic [3:0]  stage7_column;
  logic [3:0]  stage7_row;
  logic        stage7_buffer;
  logic [1:0]  stage7_mode;
  logic [3:0]  stage7_fraction_x;
  logic [3:0]  stage7_fraction_y;
  logic [29:0] stage7_p00;
  logic [29:0] stage7_p10;
  logic [29:0] stage7_p01;
  logic [29:0] stage7_p11;

  tmc_gather_router u_router (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .mbist_select      (mbist_run),
    .bank_data         (bank_data),
    .stage6_valid      (stage6_valid),
    .stage6_layer      (stage6_layer),
    .stage6_column     (stage6_column),
    .stage6_row        (stage6_row),
    .stage6_set        (stage6_set),
    .stage6_buffer     (stage6_buffer),
    .stage6_mode       (stage6_mode),
    .stage6_x_odd      (stage6_x_odd),
    .stage6_y_odd      (stage6_y_odd),
    .stage6_fraction_x (stage6_fraction_x),
    .stage6_fraction_y (stage6_fraction_y),
    .stage7_valid      (stage7_valid),
    .stage7_layer      (stage7_layer),
    .stage7_column     (stage7_column),
    .stage7_row        (stage7_row),
    .stage7_buffer     (stage7_buffer),
    .stage7_mode       (stage7_mode),
    .stage7_fraction_x (stage7_fraction_x),
    .stage7_fraction_y (stage7_fraction_y),
    .stage7_p00        (stage7_p00),
    .stage7_p10        (stage7_p10),
    .stage7_p01        (stage7_p01),
    .stage7_p11        (stage7_p11)
  );

  logic        stage8_half;
  logic [3:0]  stage8_row;
  logic        stage8_buffer;
  logic        stage9_valid;
  logic        stage9_layer;
  logic [3:0]  stage9_column;
  logic        stage9_buffer;
  logic [1:0]  stage9_mode;
  logic [29:0] stage9_pixel;

  tmc_bilinear u_bilinear (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .mbist_select      (mbist_run),
    .stage7_valid      (stage7_valid),
    .stage7_layer      (stage7_layer),
    .stage7_column     (stage7_column),
    .stage7_row        (stage7_row),
    .stage7_buffer     (stage7_buffer),
    .stage7_mode       (stage7_mode),
    .stage7_fraction_x (stage7_fraction_x),
    .stage7_fraction_y (stage7_fraction_y),
    .stage7_p00        (stage7_p00),
    .stage7_p10        (stage7_p10),
    .stage7_p01        (stage7_p01),
    .stage7_p11        (stage7_p11),
    .stage8_half       (stage8_half),
    .stage8_row        (stage8_row),
    .stage8_buffer     (stage8_buffer),
    .stage9_valid      (stage9_valid),
    .stage9_layer      (stage9_layer),
    .stage9_column     (stage9_column),
    .stage9_buffer     (stage9_buffer),
    .stage9_mode       (stage9_mode),
    .stage9_pixel      (stage9_pixel)
  );

  // matte and compositor
  logic [63:0] primary_word;
  logic [7:0]  other_first;
  logic [7:0]  other_last;
  logic [7:0]  edge_alpha;

  tmc_matte_store u_matte_store (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .matte_write    (matte_write),
    .matte_address  (matte_address),
    .matte_word     (matte_word),
    .matte_edge     (matte_edge),
    .stage5_valid   (stage5_valid),
    .stage5_layer   (stage5_layer),
    .stage5_half    (stage5_half),
    .stage5_row     (stage5_row),
    .stage5_buffer  (stage5_buffer),
    .stage8_half    (stage8_half),
    .stage8_row     (stage8_row),
    .stage8_buffer  (stage8_buffer),
    .mbist_select   (mbist_run),
    .mbist_enable   (matte_enable),
    .mbist_write    (test_write),
    .mbist_address  (test_address[5:0]),
    .mbist_data     (test_data),
    .mbist_check    (matte_check),
    .mbist_expect   (check_expect),
    .primary_word   (primary_word),
    .other_first    (other_first),
    .other_last     (other_last),
    .edge_alpha     (edge_alpha),
    .mbist_mismatch (mismatch[8])
  );

  logic        stage12_valid;
  logic [29:0] stage12_pixel;

  tmc_compositor u_compositor (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .mbist_select   (mbist_run),
    .stage9_valid   (stage9_valid),
    .stage9_layer   (stage9_layer),
    .stage9_column  (stage9_column),
    .stage9_buffer  (stage9_buffer),
    .stage9_mode    (stage9_mode),
    .stage9_pixel   (stage9_pixel),
    .primary_word   (primary_word),
    .other_first    (other_first),
    .other_last     (other_last),
    .edge_alpha     (edge_alpha),
    .order          (order),
    .stage12_valid  (stage12_valid),
    .stage12_pixel  (stage12_pixel)
  );

  // east output registers
  // the reset and mbist_run pins clear pix_valid a cycle early, so it is low in every cycle
  // in which the west registers hold a reset or a run
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pix_valid <= 1'b0;
      stat_error <= 4'd0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_fail_macro <= 4'd0;
    end else begin
      pix_valid <= stage12_valid & core_rst_n & ~mbist_run;
      stat_error <= {start_early, fill_busy | side_busy, fill_overflow, start_incomplete};
      mbist_done <= result_done;
      mbist_fail <= result_fail;
      mbist_fail_macro <= result_macro;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage12_valid) begin
      pix_data <= stage12_pixel;
    end
  end

  assign scan_out = 4'd0;

endmodule
