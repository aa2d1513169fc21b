module tarazona_mc #(
  parameter int PARTITIONS = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        fill_valid,
  input  logic [511:0]                fill_data,
  input  logic                        side_valid,
  input  logic [127:0]                side_data,
  output logic [PARTITIONS-1:0]       pix_valid,
  output logic [30*PARTITIONS-1:0]    pix_data,
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic [31:0]                 hrdata,
  output logic                        hreadyout,
  output logic                        hresp,
  input  logic                        tck,
  input  logic                        trst_n,
  input  logic                        tms,
  input  logic                        tdi,
  output logic                        tdo,
  output logic                        tdo_en,
  input  logic                        test_mode,
  input  logic                        scan_en,
  // the top chains are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*PARTITIONS+1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*PARTITIONS+1:0]     scan_out
);

  localparam int COPIES = (PARTITIONS + 1) / 2;
  localparam int ERROR_BITS = 4 * PARTITIONS;

  logic                          core_reset_n;
  logic                          cfg_enable;
  logic [1:0]                    cfg_out_mode;
  logic                          mbist_run;
  logic                          mbist_request;
  logic                          mbist_finished;
  logic [6*PARTITIONS-1:0]       mbist_results;

  logic [COPIES-1:0]             copy_reset_n;
  logic [COPIES-1:0][511:0]      copy_fill_data;
  logic [COPIES-1:0][127:0]      copy_side_data;
  logic [COPIES-1:0]             copy_cfg_enable;
  logic [COPIES-1:0][1:0]        copy_cfg_out_mode;
  logic [COPIES-1:0]             copy_mbist_run;
  logic [PARTITIONS-1:0]         partition_fill_valid;
  logic [PARTITIONS-1:0]         partition_side_valid;
  logic                          block_start;

  logic [PARTITIONS-1:0]         partition_pix_valid;
  logic [30*PARTITIONS-1:0]      partition_pix_data;
  logic [ERROR_BITS-1:0]         partition_stat_error;
  logic [PARTITIONS-1:0]         partition_mbist_done;
  logic [PARTITIONS-1:0]         partition_mbist_fail;
  logic [4*PARTITIONS-1:0]       partition_mbist_fail_macro;
  logic [ERROR_BITS-1:0]         stat_error;
  logic [PARTITIONS-1:0]         mbist_done;
  logic [PARTITIONS-1:0]         mbist_fail;
  logic [4*PARTITIONS-1:0]       mbist_fail_macro;

  logic                          ctrl_enable;
  logic [1:0]                    out_mode;
  logic                          config_write;
  logic                          clear_write;
  logic [ERROR_BITS-1:0]         clear_bits;
  logic                          config_pending;
  logic [ERROR_BITS-1:0]         error_status;
  logic [15:0]                   block_count;

  tmc_test_ctrl #(
    .PARTITIONS (PARTITIONS)
  ) u_test_ctrl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .core_reset_n     (core_reset_n),
    .mbist_request    (mbist_request),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_macro (mbist_fail_macro),
    .mbist_run        (mbist_run),
    .mbist_finished   (mbist_finished),
    .mbist_results    (mbist_results)
  );

  tmc_spine #(
    .PARTITIONS (PARTITIONS)
  ) u_spine (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .side_data      (side_data),
    .side_valid     (side_valid),
    .cfg_enable     (cfg_enable),
    .cfg_out_mode   (cfg_out_mode),
    .mbist_run      (mbist_run),
    .reset_q_n      (copy_reset_n),
    .fill_valid_q   (partition_fill_valid),
    .fill_data_q    (copy_fill_data),
    .side_valid_q   (partition_side_valid),
    .side_data_q    (copy_side_data),
    .cfg_enable_q   (copy_cfg_enable),
    .cfg_out_mode_q (copy_cfg_out_mode),
    .mbist_run_q    (copy_mbist_run),
    .block_start_q  (block_start)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    tmc_partition u_partition (
      .core_clk         (core_clk),
      .core_rst_n       (copy_reset_n[p/2]),
      .fill_valid       (partition_fill_valid[p]),
      .fill_data        (copy_fill_data[p/2]),
      .side_valid       (partition_side_valid[p]),
      .side_data        (copy_side_data[p/2]),
      .cfg_enable       (copy_cfg_enable[p/2]),
      .cfg_out_mode     (copy_cfg_out_mode[p/2]),
      .mbist_run        (copy_mbist_run[p/2]),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .scan_in          (scan_in[4*p +: 4]),
      .pix_valid        (partition_pix_valid[p]),
      .pix_data         (partition_pix_data[30*p +: 30]),
      .stat_error       (partition_stat_error[4*p +: 4]),
      .mbist_done       (partition_mbist_done[p]),
      .mbist_fail       (partition_mbist_fail[p]),
      .mbist_fail_macro (partition_mbist_fail_macro[4*p +: 4]),
      .scan_out         (scan_out[4*p +: 4])
    );
  end

  assign scan_out[4*PARTITIONS +: 2] = 2'b00;

  tmc_merge #(
    .PARTITIONS (PARTITIONS)
  ) u_merge (
    .core_clk                   (core_clk),
    .core_reset_n               (core_reset_n),
    .scan_en                    (scan_en),
    .partition_reset_n          (copy_reset_n),
    .partition_pix_valid        (partition_pix_valid),
    .partition_pix_data         (partition_pix_data),
    .partition_stat_error       (partition_stat_error),
    .partition_mbist_done       (partition_mbist_done),
    .partition_mbist_fail       (partition_mbist_fail),
    .partition_mbist_fail_macro (partition_mbist_fail_macro),
    .pix_valid                  (pix_valid),
    .pix_data                   (pix_data),
    .stat_error                 (stat_error),
    .mbist_done                 (mbist_done),
    .mbist_fail                 (mbist_fail),
    .mbist_fail_macro           (mbist_fail_macro)
  );

  tmc_ahb_regs #(
    .PARTITIONS (PARTITIONS)
  ) u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hsize          (hsize),
    .hwrite         (hwrite),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .ctrl_enable    (ctrl_enable),
    .out_mode       (out_mode),
    .config_write   (config_write),
    .clear_write    (clear_write),
    .clear_bits     (clear_bits),
    .config_pending (config_pending),
    .error_status   (error_status),
    .block_count    (block_count)
  );

  tmc_cdc #(
    .PARTITIONS (PARTITIONS)
  ) u_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ctrl_enable    (ctrl_enable),
    .out_mode       (out_mode),
    .config_write   (config_write),
    .clear_write    (clear_write),
    .clear_bits     (clear_bits),
    .config_pending (config_pending),
    .error_status   (error_status),
    .block_count    (block_count),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .stat_error     (stat_error),
    .block_start    (block_start),
    .cfg_enable     (cfg_enable),
    .cfg_out_mode   (cfg_out_mode)
  );

  tmc_tap #(
    .PARTITIONS (PARTITIONS)
  ) u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .mbist_request  (mbist_request),
    .mbist_finished (mbist_finished),
    .mbist_results  (mbist_results)
  );

endmodule
