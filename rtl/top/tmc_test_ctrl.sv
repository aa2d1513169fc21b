module tmc_test_ctrl #(
  parameter int PARTITIONS = 8
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      test_mode,
  output logic                      core_reset_n,

  input  logic                      mbist_request,
  input  logic [PARTITIONS-1:0]     mbist_done,
  input  logic [PARTITIONS-1:0]     mbist_fail,
  input  logic [4*PARTITIONS-1:0]   mbist_fail_macro,
  output logic                      mbist_run,
  output logic                      mbist_finished,
  output logic [6*PARTITIONS-1:0]   mbist_results
);

  logic request_sync;
  logic request_seen;
  logic run_start;
  logic results_cleared;
  logic run_finish;

  tmc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  tmc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (mbist_request),
    .q   (request_sync)
  );

  // the edge detector also follows the request during a core reset, so a
  // request that is still high after the release starts nothing
  always_ff @(posedge core_clk) begin
    request_seen <= request_sync;
  end

  assign run_start = request_sync && !request_seen && !mbist_run;

  // the partitions clear their results one round trip after mbist_run rises,
  // so the done bits are trusted only after they have been seen low
  assign run_finish = mbist_run && results_cleared && (&mbist_done);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mbist_run <= 1'b0;
      results_cleared <= 1'b0;
      mbist_finished <= 1'b0;
    end else if (run_start) begin
      mbist_run <= 1'b1;
      results_cleared <= 1'b0;
      mbist_finished <= 1'b0;
    end else if (run_finish) begin
      mbist_run <= 1'b0;
      mbist_finished <= 1'b1;
    end else if (mbist_run && !(|mbist_done)) begin
      results_cleared <= 1'b1;
    end
  end

  // result capture, held until the next run ends
  always_ff @(posedge core_clk) begin
    if (run_finish) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        mbist_results[6*p +: 6] <= {mbist_fail_macro[4*p +: 4], mbist_fail[p], mbist_done[p]};
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_reset_n) !(mbist_run && mbist_finished));

endmodule
