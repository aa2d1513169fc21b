`timescale 1ns/10ps

module scan_shift_tb;

  // chain ports, lengths, polarities and cell counts, written from the chain definition
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int WINDOW = 256;
  localparam int CELL_SHIFTS = 16;
  localparam int GATED_CYCLES = 16;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    return length;
  endfunction

  localparam int SHIFTS = longest() + WINDOW;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP
  tarazona_mc dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .fill_valid (1'b0),
    .fill_data  ('0),
    .side_valid (1'b0),
    .side_data  ('0),
    .pix_valid  (),
    .pix_data   (),
    .hclk       (clk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .tck        (1'b0),
    .trst_n     (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (),
    .tdo_en     (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tmc_partition dut (
    .core_clk         (clk),
    .core_rst_n       (1'b1),
    .fill_valid       (1'b0),
    .fill_data        ('0),
    .side_valid       (1'b0),
    .side_data        ('0),
    .cfg_enable       (1'b0),
    .cfg_out_mode     ('0),
    .mbist_run        (1'b0),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .pix_valid        (),
    .pix_data         (),
    .stat_error       (),
    .mbist_done       (),
    .mbist_fail       (),
    .mbist_fail_macro (),
    .scan_out         (scan_out)
  );
`endif

  logic [CHAINS-1:0] shifted_in [SHIFTS];
  logic [CHAINS-1:0] shifted_out [SHIFTS];
  int errors = 0;
  int gated_errors = 0;
  int cell_errors [CHAINS] = '{default: 0};

  // mismatches of chain against a delay and polarity over the last WINDOW shifts
  function automatic int mismatches(int chain, int delay, bit inverts);
    int count = 0;
    for (int shift = SHIFTS - WINDOW; shift < SHIFTS; shift++) begin
      if (shifted_out[shift][CHAIN_OUT[chain]] !== (shifted_in[shift - delay][CHAIN_IN[chain]] ^ inverts)) count++;
    end
    return count;
  endfunction

  `include "scan_cells.svh"

  // a cell holds the scan_in bit from as many shifts back as there are flops up to and including it,
  // through the parity of the stages before it. Lockup latches are transparent here, since the clock is low.
  task automatic check_cells(int shift);
    int entry = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay = 0;
      for (int index = 0; index < CHAIN_CELLS[chain]; index++) begin
        logic expected;
        delay += int'(CELL_FLOP[entry]);
        expected = shifted_in[shift - delay][CHAIN_IN[chain]] ^ CELL_PARITY[entry];
        if (cell_value[entry] !== expected) begin
          if (cell_errors[chain] < 3) begin
            $display("ERROR chain %0d cell %0d: holds %b, expected %b at shift %0d", chain, index, cell_value[entry],
                     expected, shift);
          end
          cell_errors[chain]++;
        end
        entry++;
      end
    end
  endtask

  function automatic string polarity(bit inverts);
    return inverts ? "inverted" : "true";
  endfunction

  task automatic report_chain(int chain);
    int seen_delay = -1;
    bit seen_inverts;
    string expected;
    string ports;
    ports = $sformatf("scan_in[%0d] to scan_out[%0d]", CHAIN_IN[chain], CHAIN_OUT[chain]);
    expected = $sformatf("%0d shifts %s", CHAIN_LENGTH[chain], polarity(CHAIN_INVERTS[chain]));
    if (mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]) == 0) begin
      $display("%s: %s, pass", ports, expected);
      return;
    end
    for (int delay = 0; delay <= SHIFTS - WINDOW && seen_delay < 0; delay++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        if (mismatches(chain, delay, 1'(inverts)) == 0) begin
          seen_delay = delay;
          seen_inverts = 1'(inverts);
        end
      end
    end
    if (seen_delay < 0) begin
      $display("ERROR %s: expected %s, no delay up to %0d matches", ports, expected, SHIFTS - WINDOW);
    end else begin
      $display("ERROR %s: expected %s, seen %0d shifts %s", ports, expected, seen_delay, polarity(seen_inverts));
    end
    errors++;
  endtask

  task automatic report_cells(int chain);
    string ports;
    ports = $sformatf("scan_in[%0d] to scan_out[%0d]", CHAIN_IN[chain], CHAIN_OUT[chain]);
    if (cell_errors[chain] == 0) begin
      $display("%s: %0d cells hold their bits in %0d shifts, pass", ports, CHAIN_CELLS[chain], CELL_SHIFTS);
    end else begin
      $display("ERROR %s: %0d cells, %0d mismatches in %0d shifts", ports, CHAIN_CELLS[chain], cell_errors[chain],
               CELL_SHIFTS);
      errors++;
    end
  endtask

  initial begin
    // every chain at once, scan_out and the cells read just before the rising edge
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      scan_in = CHAINS'({$urandom, $urandom});
      shifted_in[shift] = scan_in;
      #(PERIOD / 2 - 0.1);
      shifted_out[shift] = scan_out;
      if (shift >= SHIFTS - CELL_SHIFTS) check_cells(shift);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      report_chain(chain);
      report_cells(chain);
    end

    // outside shift every scan_out must be low
    @(negedge clk);
    scan_en = 1'b0;
    for (int cycle = 0; cycle < GATED_CYCLES; cycle++) begin
      scan_in = CHAINS'({$urandom, $urandom});
      #(PERIOD / 2 - 0.1);
      if (scan_out !== '0) begin
        if (gated_errors == 0) $display("ERROR scan_out is %b with scan_en low, cycle %0d", scan_out, cycle);
        gated_errors++;
      end
      @(negedge clk);
    end
    $display("scan_en low: scan_out not low in %0d of %0d cycles", gated_errors, GATED_CYCLES);
    errors += gated_errors;

    if (errors == 0) $display("scan-shift: PASS, %0d chains", CHAINS);
    else $display("scan-shift: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
