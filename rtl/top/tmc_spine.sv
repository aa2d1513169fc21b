module tmc_spine #(
  parameter int PARTITIONS = 8,
  localparam int COPIES = (PARTITIONS + 1) / 2
) (
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  input  logic                       fill_valid,
  // reserved fields are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]               fill_data,
  input  logic [127:0]               side_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       side_valid,
  input  logic                       cfg_enable,
  input  logic [1:0]                 cfg_out_mode,
  input  logic                       mbist_run,

  output logic [COPIES-1:0]          reset_q_n,
  output logic [PARTITIONS-1:0]      fill_valid_q,
  output logic [COPIES-1:0][511:0]   fill_data_q,
  output logic [PARTITIONS-1:0]      side_valid_q,
  output logic [COPIES-1:0][127:0]   side_data_q,
  output logic [COPIES-1:0]          cfg_enable_q,
  output logic [COPIES-1:0][1:0]     cfg_out_mode_q,
  output logic [COPIES-1:0]          mbist_run_q,
  output logic                       block_start_q
);

  localparam logic [3:0] START = 4'd4;

  logic         fill_valid_s1;
  logic [2:0]   fill_partition_s1;
  logic [486:0] fill_beat_s1;
  logic         side_valid_s1;
  logic [3:0]   side_type_s1;
  logic [2:0]   side_partition_s1;
  logic [102:0] side_body_s1;
  logic         side_start_s1;
  logic         reset_s1_n;
  logic         cfg_enable_s1;
  logic [1:0]   cfg_out_mode_s1;
  logic         mbist_run_s1;

  // stage 1 at the west pins
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fill_valid_s1 <= 1'b0;
      side_valid_s1 <= 1'b0;
    end else begin
      fill_valid_s1 <= fill_valid;
      side_valid_s1 <= side_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_partition_s1 <= fill_data[498:496];
    fill_beat_s1 <= {fill_data[488], fill_data[485:0]};
    side_type_s1 <= side_data[127:124];
    side_partition_s1 <= side_data[122:120];
    side_body_s1 <= {side_data[116], side_data[112], side_data[100:0]};
  end

  always_ff @(posedge core_clk) begin
    reset_s1_n <= core_reset_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_enable_s1 <= 1'b0;
      cfg_out_mode_s1 <= 2'd0;
      mbist_run_s1 <= 1'b0;
    end else begin
      cfg_enable_s1 <= cfg_enable;
      cfg_out_mode_s1 <= cfg_out_mode;
      mbist_run_s1 <= mbist_run;
    end
  end

  assign side_start_s1 = side_type_s1 == START;

  // block count event, taken with the configuration that travels beside the START
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      block_start_q <= 1'b0;
    end else begin
      block_start_q <= side_valid_s1 && side_start_s1 && cfg_enable_s1 && !mbist_run_s1;
    end
  end

  // stage 2, one copy beside each pair of partitions. The copies hold equal
  // values and must not be merged by synthesis, because each one drives its
  // own pair.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    localparam int FIRST = 2 * c;
    localparam int LANES = PARTITIONS - FIRST < 2 ? PARTITIONS - FIRST : 2;

    logic             reset_s2_n;
    logic             cfg_enable_s2;
    logic [1:0]       cfg_out_mode_s2;
    logic             mbist_run_s2;
    logic [LANES-1:0] fill_valid_s2;
    logic [LANES-1:0] side_valid_s2;
    logic             fill_load;
    logic             side_load;
    logic             fill_clock;
    logic             side_clock;
    logic [486:0]     fill_beat;
    logic [106:0]     side_beat;

    always_ff @(posedge core_clk) begin
      reset_s2_n <= reset_s1_n;
    end

    // the copy takes its reset from stage 1, one cycle behind, as its data
    // does, so that no reset net spans the column within a cycle
    always_ff @(posedge core_clk) begin
      if (!reset_s1_n) begin
        cfg_enable_s2 <= 1'b0;
        cfg_out_mode_s2 <= 2'd0;
        mbist_run_s2 <= 1'b0;
      end else begin
        cfg_enable_s2 <= cfg_enable_s1;
        cfg_out_mode_s2 <= cfg_out_mode_s1;
        mbist_run_s2 <= mbist_run_s1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!reset_s1_n) begin
        fill_valid_s2 <= '0;
        side_valid_s2 <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          fill_valid_s2[lane] <= fill_valid_s1 && fill_partition_s1 == 3'(FIRST + lane);
          side_valid_s2[lane] <= side_valid_s1 && (side_start_s1 || side_partition_s1 == 3'(FIRST + lane));
        end
      end
    end

    // a copy loads only beats for its own pair, and every START
    assign fill_load = fill_valid_s1 && fill_partition_s1[2:1] == 2'(c);
    assign side_load = side_valid_s1 && (side_start_s1 || side_partition_s1[2:1] == 2'(c));

    tmc_clock_gate u_fill_gate (
      .clk       (core_clk),
      .enable    (fill_load),
      .scan_en   (scan_en),
      .gated_clk (fill_clock)
    );

    tmc_clock_gate u_side_gate (
      .clk       (core_clk),
      .enable    (side_load),
      .scan_en   (scan_en),
      .gated_clk (side_clock)
    );

    always_ff @(posedge fill_clock) begin
      fill_beat <= fill_beat_s1;
    end

    always_ff @(posedge side_clock) begin
      side_beat <= {side_type_s1, side_body_s1};
    end

    assign reset_q_n[c] = reset_s2_n;
    assign cfg_enable_q[c] = cfg_enable_s2;
    assign cfg_out_mode_q[c] = cfg_out_mode_s2;
    assign mbist_run_q[c] = mbist_run_s2;
    assign fill_valid_q[FIRST +: LANES] = fill_valid_s2;
    assign side_valid_q[FIRST +: LANES] = side_valid_s2;

    // the partitions ignore the tag's and the header's partition fields
    assign fill_data_q[c] = {23'd0, fill_beat[486], 2'd0, fill_beat[485:0]};
    assign side_data_q[c] = {side_beat[106:103], 7'd0, side_beat[102], 3'd0, side_beat[101], 11'd0, side_beat[100:0]};
  end

  assert property (@(posedge core_clk) disable iff (!core_reset_n) $onehot0(fill_valid_q));

endmodule
