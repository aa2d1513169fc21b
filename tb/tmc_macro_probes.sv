`timescale 1ns/1ps

// pins of each macro at its own clock edge, for the enable check
module tmc_bank_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index;

  initial begin
    index = tmc_model_pkg::macro_index($sformatf("%m"));
    tmc_partition_tb_pkg::probe_found($sformatf("%m"));
  end

  always @(posedge clk) tmc_partition_tb_pkg::bank_sample(index, ce_in, we_in);

endmodule

module tmc_matte_probe (
  input logic       clk,
  input logic       ren_in,
  input logic       wen_in,
  input logic [5:0] raddr_in,
  input logic [5:0] waddr_in
);

  int index;

  initial begin
    index = tmc_model_pkg::macro_index($sformatf("%m"));
    tmc_partition_tb_pkg::probe_found($sformatf("%m"));
  end

  always @(posedge clk) tmc_partition_tb_pkg::matte_sample(index, ren_in, wen_in, raddr_in, waddr_in);

endmodule

// The probes go into the macro models, so the names hold in the RTL and in flat netlists alike.
bind fakeram7_256x32 tmc_bank_probe u_enable_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeregfile_64x64 tmc_matte_probe u_enable_probe (.clk(wclk), .ren_in(ren_in), .wen_in(wen_in),
                                                       .raddr_in(raddr_in), .waddr_in(waddr_in));
