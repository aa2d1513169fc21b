`timescale 1ns/10ps

module four_state_partition_tb;

  localparam real PERIOD = 1.0;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 600;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'bx;

  wire        pix_valid;
  wire [29:0] pix_data;
  wire [3:0]  stat_error;
  wire        mbist_done;
  wire        mbist_fail;
  wire [3:0]  mbist_fail_macro;
  wire [3:0]  scan_out;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // control inputs idle, data inputs unknown
  tmc_partition dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fill_valid       (1'b0),
    .fill_data        ('x),
    .side_valid       (1'b0),
    .side_data        ('x),
    .cfg_enable       (1'b0),
    .cfg_out_mode     (2'bxx),
    .mbist_run        (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'bxxxx),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .stat_error       (stat_error),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_macro (mbist_fail_macro),
    .scan_out         (scan_out)
  );

  int errors = 0;

  function automatic bit control_unknown();
    return $isunknown({pix_valid, stat_error, mbist_done, mbist_fail, mbist_fail_macro, scan_out});
  endfunction

  task automatic check_outputs(int cycle);
    if (control_unknown()) begin
      if (errors < 10) begin
        $display("ERROR cycle %0d after release: pix_valid %b stat_error %b mbist_done %b mbist_fail %b mbist_fail_macro %b scan_out %b",
                 cycle, pix_valid, stat_error, mbist_done, mbist_fail, mbist_fail_macro, scan_out);
      end
      errors++;
    end
  endtask

  initial begin
    repeat (UNKNOWN_CYCLES) @(negedge core_clk);
    if (!control_unknown()) begin
      $display("ERROR control outputs are known before the reset, so the start is not unknown");
      errors++;
    end
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core_rst_n low for %0d core_clk cycles", RESET_CYCLES);

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    if (errors == 0) $display("four-state: PASS, control outputs known for %0d cycles after core_rst_n", WATCH_CYCLES);
    else $display("four-state: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
