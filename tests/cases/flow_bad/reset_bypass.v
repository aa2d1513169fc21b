module tarazona_mc(core_clk, core_rst_n, test_mode, q);
  input core_clk;
  input core_rst_n;
  input test_mode;
  output q;
  wire high, stage1_n, stage1, stage2_n, stage2, test_mode_n, reset_n, reset_n_copy, spine_n;

  TIEHIx1_ASAP7_75t_R tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R \u_test_ctrl.u_core_reset_sync.stage1$_DFF_PN0_  (.CLK(core_clk), .D(high),
    .RESETN(core_rst_n), .SETN(high), .QN(stage1_n));
  INVx1_ASAP7_75t_R stage1_inverter (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_test_ctrl.u_core_reset_sync.stage2$_DFF_PN0_  (.CLK(core_clk), .D(stage1),
    .RESETN(core_rst_n), .SETN(high), .QN(stage2_n));
  INVx1_ASAP7_75t_R stage2_inverter (.A(stage2_n), .Y(stage2));
  INVx1_ASAP7_75t_R \u_test_ctrl.u_core_reset_sync.u_test_mode_inverter  (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R \u_test_ctrl.u_core_reset_sync.u_bypass  (.A1(test_mode), .A2(core_rst_n),
    .B1(test_mode_n), .B2(stage2), .Y(reset_n));
  AO22x1_ASAP7_75t_R \u_test_ctrl.u_core_reset_sync.u_bypass_1  (.A1(test_mode), .A2(core_rst_n),
    .B1(test_mode_n), .B2(stage2), .Y(reset_n_copy));
  DFFASRHQNx1_ASAP7_75t_R \u_spine.reset_s1_n$_DFF_PN0_  (.CLK(core_clk), .D(reset_n),
    .RESETN(core_rst_n), .SETN(reset_n_copy), .QN(spine_n));
  INVx1_ASAP7_75t_R out_inverter (.A(spine_n), .Y(q));
endmodule
