module tmc_matte_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        matte_write,
  input  logic [5:0]  matte_address,
  input  logic [63:0] matte_word,
  input  logic [7:0]  matte_edge,
  input  logic        stage5_valid,
  input  logic        stage5_layer,
  input  logic        stage5_half,
  input  logic [3:0]  stage5_row,
  input  logic        stage5_buffer,
  input  logic        stage8_half,
  input  logic [3:0]  stage8_row,
  input  logic        stage8_buffer,
  input  logic        mbist_select,
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic [5:0]  mbist_address,
  input  logic        mbist_data,
  input  logic        mbist_check,
  input  logic        mbist_expect,
  output logic [63:0] primary_word,
  output logic [7:0]  other_first,
  output logic [7:0]  other_last,
  output logic [7:0]  edge_alpha,
  output logic        mbist_mismatch
);

  // the background cycle reads the half row of column i, the foreground cycle the other half
  logic        read_enable_next;
  logic [5:0]  read_address_next;
  logic        write_enable_next;
  logic [5:0]  write_address_next;
  logic [63:0] write_data_next;

  always_comb begin
    if (mbist_select) begin
      read_enable_next = mbist_enable & ~mbist_write;
      read_address_next = mbist_address;
      write_enable_next = mbist_enable & mbist_write;
      write_address_next = mbist_address;
      write_data_next = {64{mbist_data}};
    end else begin
      read_enable_next = stage5_valid;
      read_address_next = {stage5_buffer, stage5_row, stage5_half ^ stage5_layer};
      write_enable_next = matte_write;
      write_address_next = matte_address;
      write_data_next = matte_word;
    end
  end

  // registers beside the macro
  logic        read_enable;
  logic [5:0]  read_address;
  logic        read_first;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic        read_done;
  logic        read_done_first;
  logic        word_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_enable <= read_enable_next;
      write_enable <= write_enable_next;
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_address_next;
    write_address <= write_address_next;
    read_first <= ~mbist_select & stage5_valid & ~stage5_layer;
    read_done_first <= read_first;
    word_first <= read_done_first;
  end

  logic write_clk;

  tmc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable_next),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_data_next;
  end

  logic [63:0] macro_data;

  tmc_rf_64x64 u_rf (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (macro_data)
  );

  // read data, the first half row kept one cycle longer
  logic        word_clk;
  logic [63:0] word;
  logic        primary_clk;

  tmc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= macro_data;
  end

  tmc_clock_gate u_primary_gate (
    .clk       (clk),
    .enable    (word_first),
    .scan_en   (scan_en),
    .gated_clk (primary_clk)
  );

  always_ff @(posedge primary_clk) begin
    primary_word <= word;
  end

  assign other_first = word[7:0];
  assign other_last = word[63:56];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_mismatch <= 1'b0;
    end else begin
      mbist_mismatch <= mbist_check & (word != {64{mbist_expect}});
    end
  end

  // edge alphas by buffer, row and half
  logic [63:0][7:0] edge_store;

  for (genvar e = 0; e < 64; e++) begin : g_edge
    logic       edge_clk;
    logic [7:0] alpha;

    tmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (matte_write && matte_address == 6'(e)),
      .scan_en   (scan_en),
      .gated_clk (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      alpha <= matte_edge;
    end

    assign edge_store[e] = alpha;
  end

  always_ff @(posedge clk) begin
    edge_alpha <= edge_store[{stage8_buffer, stage8_row, stage8_half}];
  end

endmodule
