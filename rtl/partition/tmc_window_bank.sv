module tmc_window_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [29:0] write_data,
  input  logic        mbist_select,
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_data,
  input  logic        mbist_check,
  input  logic        mbist_expect,
  output logic [29:0] read_data,
  output logic        mbist_mismatch
);

  // macro input select
  logic        enable_next;
  logic        write_next;
  logic [7:0]  address_next;
  logic [31:0] data_next;

  always_comb begin
    if (mbist_select) begin
      enable_next = mbist_enable;
      write_next = mbist_write;
      address_next = mbist_address;
      data_next = {32{mbist_data}};
    end else begin
      enable_next = read_enable | write_enable;
      write_next = write_enable;
      address_next = read_enable ? read_address : write_address;
      data_next = {2'b00, write_data};
    end
  end

  // registers beside the macro
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [31:0] data;
  logic        read_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable <= enable_next;
      write <= write_next;
      read_done <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    address <= address_next;
  end

  logic data_clk;

  tmc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (enable_next & write_next),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_next;
  end

  logic [31:0] macro_data;

  tmc_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (data),
    .rdata (macro_data)
  );

  // read data, or the write data in test mode
  logic        read_clk;
  logic [31:0] read_word;

  tmc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done | test_mode),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= test_mode ? data : macro_data;
  end

  assign read_data = read_word[29:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_mismatch <= 1'b0;
    end else begin
      mbist_mismatch <= mbist_check & (read_word != {32{mbist_expect}});
    end
  end

`ifndef SYNTHESIS
  // a random start can leave reset_n high before any reset has reached the
  // bank, so the rule below is checked only once one has
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // a set is never read and written in the same cycle
  a_read_write : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(read_enable && write_enable));
`endif

endmodule
