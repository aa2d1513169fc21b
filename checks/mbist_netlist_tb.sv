`timescale 1ns/10ps

module mbist_netlist_tb;

  localparam int PARTITIONS = 8;
  localparam real BUS_PERIOD = 3.0;
  localparam real TAP_PERIOD = 20.0;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int STATUS_BITS = 1 + 6 * PARTITIONS;
  localparam int POLL_GAP = 40;
  localparam int POLL_LIMIT = 20;

  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire tdo;
  wire tdo_en;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    $display("core_clk period %.3f ns", core_period);
    forever #(core_period / 2) core_clk = ~core_clk;
  end
  initial begin
    #0.71;
    forever #(BUS_PERIOD / 2) hclk = ~hclk;
  end
  initial begin
    #3.3;
    forever #(TAP_PERIOD / 2) tck = ~tck;
  end

  tarazona_mc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fill_valid (1'b0),
    .fill_data  ('0),
    .side_valid (1'b0),
    .side_data  ('0),
    .pix_valid  (),
    .pix_data   (),
    .hclk       (hclk),
    .hresetn    (hresetn),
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
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  int errors = 0;

  // TMS and TDI change on the falling edge, TDO is read at the rising edge
  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int cycles);
    logic ignored;
    repeat (cycles) tap_step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle through a shift state and back
  task automatic tap_shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic load_instruction(logic [3:0] instruction);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(instruction), captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      $display("ERROR IR capture reads %b", captured[3:0]);
      errors++;
    end
  endtask

  // the report is judged against the campaign by the script that runs the bench
  task automatic show_status(logic [STATUS_BITS-1:0] status);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [5:0] field;
      field = status[6 * p + 1 +: 6];
      $display("partition %0d: done %b fail %b macro %0d", p, field[0], field[1], field[5:2]);
    end
  endtask

  initial begin
    logic [63:0] status;
    logic [63:0] again;
    logic [63:0] ignored;
    bit done;
    string fault_text;

    if ($value$plusargs("macro_fault=%s", fault_text)) $display("planted fault: %s", fault_text);

    // resets, then the TAP to Run-Test/Idle
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_idle(4);

    load_instruction(IR_MBIST_RUN);
    tap_shift(1'b0, 1, 64'd1, ignored);
    load_instruction(IR_MBIST_STATUS);

    done = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !done; poll++) begin
      tap_idle(POLL_GAP);
      tap_shift(1'b0, STATUS_BITS, '0, status);
      done = status[0] === 1'b1;
    end
    $display("MBIST_STATUS %h at %.0f ns", status[STATUS_BITS-1:0], $realtime);

    if (!done) begin
      $display("ERROR MBIST not done after %0d polls", POLL_LIMIT);
      errors++;
    end else begin
      show_status(status[STATUS_BITS-1:0]);
      tap_idle(POLL_GAP);
      tap_shift(1'b0, STATUS_BITS, '0, again);
      if (again[STATUS_BITS-1:0] !== status[STATUS_BITS-1:0]) begin
        $display("ERROR MBIST_STATUS reads %h on the next capture", again[STATUS_BITS-1:0]);
        errors++;
      end
    end

    $display("mbist-netlist: bench done, %0d errors", errors);
    $finish;
  end

endmodule
