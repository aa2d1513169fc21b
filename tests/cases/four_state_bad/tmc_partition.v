module tmc_partition(core_clk, core_rst_n, fill_valid, fill_data, side_valid, side_data, cfg_enable,
    cfg_out_mode, mbist_run, test_mode, scan_en, scan_in, pix_valid, pix_data, stat_error, mbist_done,
    mbist_fail, mbist_fail_macro, scan_out);
  input core_clk;
  input core_rst_n;
  input fill_valid;
  input [511:0] fill_data;
  input side_valid;
  input [127:0] side_data;
  input cfg_enable;
  input [1:0] cfg_out_mode;
  input mbist_run;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output pix_valid;
  output [29:0] pix_data;
  output [3:0] stat_error;
  output mbist_done;
  output mbist_fail;
  output [3:0] mbist_fail_macro;
  output [3:0] scan_out;

  wire reset_q_n, reset_q, error_next, error_n, active_next, active_n;

  // the error flag is cleared by the registered reset
  DFFHQNx1_ASAP7_75t_R \west_reset_n$_DFF_P_  (.CLK(core_clk), .D(core_rst_n), .QN(reset_q_n));
  INVx1_ASAP7_75t_R reset_inverter (.A(reset_q_n), .Y(reset_q));
  AND2x2_ASAP7_75t_R error_gate (.A(reset_q), .B(fill_valid), .Y(error_next));
  DFFHQNx1_ASAP7_75t_R \stat_error_q[0]$_DFF_P_  (.CLK(core_clk), .D(error_next), .QN(error_n));
  INVx1_ASAP7_75t_R error_inverter (.A(error_n), .Y(stat_error[0]));
  assign stat_error[3:1] = 3'd0;

  // the block-active flag holds itself and is never reset
  OR2x2_ASAP7_75t_R active_hold (.A(pix_valid), .B(side_valid), .Y(active_next));
  DFFHQNx1_ASAP7_75t_R \active$_DFF_P_  (.CLK(core_clk), .D(active_next), .QN(active_n));
  INVx1_ASAP7_75t_R active_inverter (.A(active_n), .Y(pix_valid));

  assign pix_data = 30'd0;
  assign mbist_done = 1'b0;
  assign mbist_fail = 1'b0;
  assign mbist_fail_macro = 4'd0;
  assign scan_out = 4'd0;
endmodule
