`timescale 1ns/10ps

module four_state_top_tb;

  localparam int PARTITIONS = 8;
  localparam real CORE_PERIOD = 1.0;
  localparam real BUS_PERIOD = 3.0;
  localparam real TAP_PERIOD = 20.0;
  localparam real UNKNOWN_TIME = 45.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int BUS_RESET_CYCLES = 2;
  localparam int TAP_RESET_CYCLES = 1;
  localparam int WATCH_CYCLES = 700;

  localparam logic [11:0] REGISTERS [8] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h100};

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'bx;
  logic hresetn = 1'bx;
  logic trst_n = 1'bx;

  logic        hsel = 1'b0;
  logic [11:0] haddr = 'x;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;

  wire [PARTITIONS-1:0]      pix_valid;
  wire [30*PARTITIONS-1:0]   pix_data;
  wire [31:0]                hrdata;
  wire                       hreadyout;
  wire                       hresp;
  wire                       tdo;
  wire                       tdo_en;
  wire [4*PARTITIONS+1:0]    scan_out;

  // the three clocks are asynchronous, so each starts at its own phase
  initial begin
    #0.13;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end
  initial begin
    #0.71;
    forever #(BUS_PERIOD / 2) hclk = ~hclk;
  end
  initial begin
    #3.3;
    forever #(TAP_PERIOD / 2) tck = ~tck;
  end

  // control inputs idle, data inputs unknown
  tarazona_mc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fill_valid (1'b0),
    .fill_data  ('x),
    .side_valid (1'b0),
    .side_data  ('x),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     ('x),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (1'b1),
    .tdi        (1'bx),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out)
  );

  int errors = 0;

  function automatic bit control_unknown();
    return $isunknown({pix_valid, hreadyout, hresp, tdo_en, scan_out});
  endfunction

  task automatic check_outputs(int cycle);
    if (control_unknown()) begin
      if (errors < 10) begin
        $display("ERROR core cycle %0d after release: pix_valid %b hreadyout %b hresp %b tdo_en %b scan_out %b",
                 cycle, pix_valid, hreadyout, hresp, tdo_en, scan_out);
      end
      errors++;
    end
  endtask

  task automatic read_register(logic [11:0] address);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 1'b0;
    haddr = 'x;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 'x;
    #(BUS_PERIOD / 2 - 0.1);
    if ($isunknown(hrdata)) begin
      $display("ERROR read of 0x%03h returns %h", address, hrdata);
      errors++;
    end else begin
      $display("read 0x%03h: %08h", address, hrdata);
    end
  endtask

  initial begin
    #UNKNOWN_TIME;
    if (!control_unknown()) begin
      $display("ERROR control outputs are known before any reset, so the start is not unknown");
      errors++;
    end

    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (BUS_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        @(negedge tck);
        trst_n = 1'b0;
        repeat (TAP_RESET_CYCLES) @(negedge tck);
        trst_n = 1'b1;
      end
    join
    $display("core_rst_n low for %0d core_clk cycles, hresetn for %0d hclk cycles, trst_n for %0d tck cycle",
             CORE_RESET_CYCLES, BUS_RESET_CYCLES, TAP_RESET_CYCLES);

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    foreach (REGISTERS[index]) read_register(REGISTERS[index]);

    if (errors == 0) $display("four-state: PASS, control outputs known for %0d core cycles after the resets, %0d reads",
                              WATCH_CYCLES, $size(REGISTERS));
    else $display("four-state: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
