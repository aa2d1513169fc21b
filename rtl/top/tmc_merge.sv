module tmc_merge #(
  parameter int PARTITIONS = 8
) (
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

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
  logic                       pixel_load;
  logic                       pixel_clock;

  // stage 1 at the quarter heights
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pix_valid_s1 <= '0;
      stat_error_s1 <= '0;
      mbist_done_s1 <= '0;
    end else begin
      pix_valid_s1 <= partition_pix_valid;
      stat_error_s1 <= partition_stat_error;
      mbist_done_s1 <= partition_mbist_done;
    end
  end

  always_ff @(posedge core_clk) begin
    pix_data_s1 <= partition_pix_data;
    mbist_fail_s1 <= partition_mbist_fail;
    mbist_fail_macro_s1 <= partition_mbist_fail_macro;
  end

  // stage 2, pixels at the east pins and status toward the control strip
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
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

  assign pixel_load = |pix_valid_s1;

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
