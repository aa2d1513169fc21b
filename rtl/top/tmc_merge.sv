module tmc_merge #(
  parameter int PARTITIONS = 8,
  localparam int COPIES = (PARTITIONS + 1) / 2
) (
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,
  input  logic [COPIES-1:0]          partition_reset_n,

  input  logic [PARTITIONS-1:0]      partition_pix_valid,
  input  logic [30*PARTITIONS-1:0]   partition_pix_data,
  input  logic [4*PARTITIONS-1:0]    partition_stat_error,
  input  logic [PARTITIONS-1:0]      partition_mbist_done,
  input  logic [PARTITIONS-1:0]      partition_mbist_fail,
  input  logic [4*PARTITIONS-1:0]    partition_mbist_fail_macro,

  output logic [PARTITIONS-1:0]      pix_valid,
  output logic [30*PARTITIONS-1:0]   pix_data,
  output logic [4*PARTITIONS-1:0]    stat_error,
  output logic [PARTITIONS-1:0]      mbist_done,
  output logic [PARTITIONS-1:0]      mbist_fail,
  output logic [4*PARTITIONS-1:0]    mbist_fail_macro
);

  logic [PARTITIONS-1:0]      pix_valid_s1;
  logic [30*PARTITIONS-1:0]   pix_data_s1;
  logic [4*PARTITIONS-1:0]    stat_error_s1;
  logic [PARTITIONS-1:0]      mbist_done_s1;
  logic [PARTITIONS-1:0]      mbist_fail_s1;
  logic [4*PARTITIONS-1:0]    mbist_fail_macro_s1;
  logic                       reset_s2_n;
  logic                       load_reset_n;
  logic                       pixel_load;
  logic                       pixel_clock;

  // stage 1, one copy beside each pair of partitions
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    localparam int FIRST = 2 * c;
    localparam int LANES = PARTITIONS - FIRST < 2 ? PARTITIONS - FIRST : 2;

    logic [LANES-1:0]    pix_valid_q;
    logic [30*LANES-1:0] pix_data_q;
    logic [4*LANES-1:0]  stat_error_q;
    logic [LANES-1:0]    mbist_done_q;
    logic [LANES-1:0]    mbist_fail_q;
    logic [4*LANES-1:0]  mbist_fail_macro_q;
    logic                reset_n;

    // the reset that the pair receives, registered beside the copy
    always_ff @(posedge core_clk) begin
      reset_n <= partition_reset_n[c];
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        pix_valid_q <= '0;
        stat_error_q <= '0;
        mbist_done_q <= '0;
      end else begin
        pix_valid_q <= partition_pix_valid[FIRST +: LANES];
        stat_error_q <= partition_stat_error[4*FIRST +: 4*LANES];
        mbist_done_q <= partition_mbist_done[FIRST +: LANES];
      end
    end

    always_ff @(posedge core_clk) begin
      pix_data_q <= partition_pix_data[30*FIRST +: 30*LANES];
      mbist_fail_q <= partition_mbist_fail[FIRST +: LANES];
      mbist_fail_macro_q <= partition_mbist_fail_macro[4*FIRST +: 4*LANES];
    end

    assign pix_valid_s1[FIRST +: LANES] = pix_valid_q;
    assign pix_data_s1[30*FIRST +: 30*LANES] = pix_data_q;
    assign stat_error_s1[4*FIRST +: 4*LANES] = stat_error_q;
    assign mbist_done_s1[FIRST +: LANES] = mbist_done_q;
    assign mbist_fail_s1[FIRST +: LANES] = mbist_fail_q;
    assign mbist_fail_macro_s1[4*FIRST +: 4*LANES] = mbist_fail_macro_q;
  end

  // stage 2, pixels at the east pins and status toward the control strip
  always_ff @(posedge core_clk) begin
    reset_s2_n <= core_reset_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_s2_n) begin
      pix_valid <= '0;
      stat_error <= '0;
      mbist_done <= '0;
    end else begin
      pix_valid <= pix_valid_s1;
      stat_error <= stat_error_s1;
      mbist_done <= mbist_done_s1;
    end
  end

  always_ff @(posedge core_clk) begin
    mbist_fail <= mbist_fail_s1;
    mbist_fail_macro <= mbist_fail_macro_s1;
  end

  // the gate's enable is registered beside it from the partitions' valids,
  // since the gate is clocked ahead of its registers. It equals the OR of the
  // copies' valids, whose resets hold the same value as load_reset_n.
  always_ff @(posedge core_clk) begin
    load_reset_n <= partition_reset_n[0];
  end

  always_ff @(posedge core_clk) begin
    if (!load_reset_n) begin
      pixel_load <= 1'b0;
    end else begin
      pixel_load <= |partition_pix_valid;
    end
  end

  assert property (@(posedge core_clk) disable iff (scan_en || !reset_s2_n) pixel_load == |pix_valid_s1);

  tmc_clock_gate u_pixel_gate (
    .clk       (core_clk),
    .enable    (pixel_load),
    .scan_en   (scan_en),
    .gated_clk (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    pix_data <= pix_data_s1;
  end

endmodule
