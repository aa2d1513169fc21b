// planted: planted_node reaches a scan flop only through an AND gate whose other input is tied low, so no scan point or port observes it
module tmc_partition (core_clk,
    mbist_run,
    scan_en,
    scan_in,
    test_mode,
    data_in,
    data_out,
    scan_out);
 input core_clk;
 input mbist_run;
 input scan_en;
 input scan_in;
 input test_mode;
 input [1:0] data_in;
 output data_out;
 output scan_out;

 wire first_q;
 wire second_q;
 wire planted_node;
 wire tied_low;
 wire gated;
 wire sum;

 SDFHx1_ASAP7_75t_R first (.CLK(core_clk),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(first_q));
 NAND2x1_ASAP7_75t_R node (.A(first_q),
    .B(data_in[1]),
    .Y(planted_node));
 TIELOx1_ASAP7_75t_R tie (.L(tied_low));
 AND2x2_ASAP7_75t_R block (.A(planted_node),
    .B(tied_low),
    .Y(gated));
 XOR2x2_ASAP7_75t_R mix (.A(gated),
    .B(first_q),
    .Y(sum));
 SDFHx1_ASAP7_75t_R second (.CLK(core_clk),
    .D(sum),
    .SE(scan_en),
    .SI(first_q),
    .QN(second_q));
 BUFx2_ASAP7_75t_R data_out_buffer (.A(second_q),
    .Y(data_out));
 AND2x2_ASAP7_75t_R scan_out_gate (.A(second_q),
    .B(scan_en),
    .Y(scan_out));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
