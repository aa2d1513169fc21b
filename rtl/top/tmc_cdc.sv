module tmc_cdc #(
  parameter int PARTITIONS = 8
) (
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      ctrl_enable,
  input  logic [1:0]                out_mode,
  input  logic                      config_write,
  input  logic                      clear_write,
  input  logic [4*PARTITIONS-1:0]   clear_bits,
  output logic                      config_pending,
  output logic [4*PARTITIONS-1:0]   error_status,
  output logic [15:0]               block_count,

  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic [4*PARTITIONS-1:0]   stat_error,
  input  logic                      block_start,
  output logic                      cfg_enable,
  output logic [1:0]                cfg_out_mode
);

  localparam int ERROR_BITS = 4 * PARTITIONS;

  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  resend;
  logic                  resend_sync;
  logic                  reset_send;
  logic                  unsent_write;
  logic                  flight_write;
  logic                  handshake_idle;
  logic                  word_load;
  logic                  word_arrival;
  logic [ERROR_BITS-1:0] clear_mask;
  logic                  held_enable;
  logic [1:0]            held_out_mode;
  logic [ERROR_BITS-1:0] held_clear;
  logic [ERROR_BITS-1:0] error_clear;
  logic [ERROR_BITS-1:0] sticky_error;
  logic                  block_start_near;
  logic [15:0]           block_binary;
  logic [15:0]           block_gray;
  logic [15:0]           block_gray_sync;

  // hclk side of the configuration handshake
  tmc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  tmc_sync #(
    .WIDTH (1)
  ) u_resend_sync (
    .clk (hclk),
    .d   (resend),
    .q   (resend_sync)
  );

  assign handshake_idle = !request && !acknowledge_sync;
  assign word_load = handshake_idle && (unsent_write || reset_send || resend_sync);
  assign config_pending = unsent_write || flight_write;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      reset_send <= 1'b1;
      unsent_write <= 1'b0;
      flight_write <= 1'b0;
      clear_mask <= '0;
    end else begin
      if (word_load) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end

      reset_send <= reset_send && !word_load;
      unsent_write <= config_write || (unsent_write && !word_load);

      if (word_load) begin
        flight_write <= unsent_write;
      end else if (acknowledge_sync) begin
        flight_write <= 1'b0;
      end

      if (word_load) begin
        clear_mask <= clear_write ? clear_bits : '0;
      end else if (clear_write) begin
        clear_mask <= clear_mask | clear_bits;
      end
    end
  end

  // the held word keeps its value through hresetn, because the core side may
  // still be sampling it when the request is dropped
  always_ff @(posedge hclk) begin
    if (word_load) begin
      held_enable <= ctrl_enable;
      held_out_mode <= out_mode;
      held_clear <= clear_mask;
    end
  end

  // core side of the configuration handshake
  tmc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign word_arrival = request_sync && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      resend <= 1'b1;
      cfg_enable <= 1'b0;
      cfg_out_mode <= 2'd0;
    end else begin
      acknowledge <= request_sync;
      resend <= resend && !word_arrival;
      if (word_arrival) begin
        cfg_enable <= held_enable;
        cfg_out_mode <= held_out_mode;
      end
    end
  end

  // sticky errors, a new error wins over a clear of the same bit
  assign error_clear = word_arrival ? held_clear : '0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sticky_error <= '0;
    end else begin
      sticky_error <= (sticky_error & ~error_clear) | stat_error;
    end
  end

  tmc_sync #(
    .WIDTH (ERROR_BITS)
  ) u_error_sync (
    .clk (hclk),
    .d   (sticky_error),
    .q   (error_status)
  );

  // block count, crossed as a gray code
  // the start flag is registered here first because it comes from the west
  // spine, about 330 um away, and the counter needs most of a cycle
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      block_start_near <= 1'b0;
      block_binary <= 16'd0;
      block_gray <= 16'd0;
    end else begin
      block_start_near <= block_start;
      if (block_start_near) begin
        block_binary <= block_binary + 16'd1;
      end
      block_gray <= block_binary ^ (block_binary >> 1);
    end
  end

  tmc_sync #(
    .WIDTH (16)
  ) u_block_sync (
    .clk (hclk),
    .d   (block_gray),
    .q   (block_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_count[i] = ^(block_gray_sync >> i);
    end
  end

  assert property (@(posedge hclk) disable iff (!hresetn) request |=> $stable({held_enable, held_out_mode, held_clear}));

endmodule
