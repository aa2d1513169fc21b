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

  wire [2:0] chain0, chain1, chain2, chain3;
  wire chain1_flipped;
  wire [3:0] chain_end;

  assign pix_valid = 1'b0;
  assign pix_data = 30'd0;
  assign stat_error = 4'd0;
  assign mbist_done = 1'b0;
  assign mbist_fail = 1'b0;
  assign mbist_fail_macro = 4'd0;

  // chain 0 as defined
  SDFHx1_ASAP7_75t_R \c0[0]$_DFF_P_  (.CLK(core_clk), .D(fill_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
  SDFHx1_ASAP7_75t_R \c0[1]$_DFF_P_  (.CLK(core_clk), .D(fill_data[1]), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
  SDFHx1_ASAP7_75t_R \c0[2]$_DFF_P_  (.CLK(core_clk), .D(fill_data[2]), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
  DLLx1_ASAP7_75t_R lockup_0_end (.CLK(core_clk), .D(chain0[2]), .Q(chain_end[0]));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain_end[0]), .B(scan_en), .Y(scan_out[0]));

  // chain 1 gains an inverter between its second and third flops
  SDFHx1_ASAP7_75t_R \c1[0]$_DFF_P_  (.CLK(core_clk), .D(fill_data[3]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
  SDFHx1_ASAP7_75t_R \c1[1]$_DFF_P_  (.CLK(core_clk), .D(fill_data[4]), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
  INVx1_ASAP7_75t_R chain1_inverter (.A(chain1[1]), .Y(chain1_flipped));
  SDFHx1_ASAP7_75t_R \c1[2]$_DFF_P_  (.CLK(core_clk), .D(fill_data[5]), .SE(scan_en), .SI(chain1_flipped), .QN(chain1[2]));
  DLLx1_ASAP7_75t_R lockup_1_end (.CLK(core_clk), .D(chain1[2]), .Q(chain_end[1]));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain_end[1]), .B(scan_en), .Y(scan_out[1]));

  // chain 2 skips its middle flop
  SDFHx1_ASAP7_75t_R \c2[0]$_DFF_P_  (.CLK(core_clk), .D(fill_data[6]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
  SDFHx1_ASAP7_75t_R \c2[1]$_DFF_P_  (.CLK(core_clk), .D(fill_data[7]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[1]));
  SDFHx1_ASAP7_75t_R \c2[2]$_DFF_P_  (.CLK(core_clk), .D(fill_data[8]), .SE(scan_en), .SI(chain2[0]), .QN(chain2[2]));
  DLLx1_ASAP7_75t_R lockup_2_end (.CLK(core_clk), .D(chain2[2]), .Q(chain_end[2]));
  AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(chain_end[2]), .B(scan_en), .Y(scan_out[2]));

  // chain 3 shifts correctly, but its output is not gated by scan_en
  SDFHx1_ASAP7_75t_R \c3[0]$_DFF_P_  (.CLK(core_clk), .D(fill_data[9]), .SE(scan_en), .SI(scan_in[3]), .QN(chain3[0]));
  SDFHx1_ASAP7_75t_R \c3[1]$_DFF_P_  (.CLK(core_clk), .D(fill_data[10]), .SE(scan_en), .SI(chain3[0]), .QN(chain3[1]));
  SDFHx1_ASAP7_75t_R \c3[2]$_DFF_P_  (.CLK(core_clk), .D(fill_data[11]), .SE(scan_en), .SI(chain3[1]), .QN(chain3[2]));
  DLLx1_ASAP7_75t_R lockup_3_end (.CLK(core_clk), .D(chain3[2]), .Q(scan_out[3]));
endmodule
