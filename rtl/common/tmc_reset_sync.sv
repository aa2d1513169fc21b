module tmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  // asserted at once, released after two clock edges
  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test bypass as kit cells: a mapped multiplexer can gain a consensus term
  // that lets the raw reset past the synchronizer in functional mode
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_sync)
  );

endmodule
