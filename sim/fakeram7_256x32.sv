`include "sim/tmc_macro_pins_pkg.sv"

// simulation model of the kit's 256x32 single-port SRAM
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [0:255];

  // faults for MBIST tests, in every instance whose hierarchical name contains
  // TEXT: +macro_fault=TEXT sticks bit 0 of word 5 at 1, and
  // +macro_stuckN=WORD:BIT:VALUE:TEXT (N from 0 without gaps) sticks the
  // given bit at VALUE
  bit faulty;
  logic [7:0] fault_word = 8'd5;
  logic [4:0] fault_bit = 5'd0;
  bit fault_value = 1'b1;

  function automatic bit name_contains(string name, string text);
    if (text.len() == 0 || text.len() > name.len()) return 1'b0;
    for (int first = 0; first + text.len() <= name.len(); first++) begin
      if (name.substr(first, first + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string text;
    faulty = 1'b0;
    if ($value$plusargs("macro_fault=%s", text)) faulty = name_contains($sformatf("%m"), text);
    for (int n = 0; $value$plusargs($sformatf("macro_stuck%0d=%%s", n), text); n++) begin
      int word, bit_index, value, fields;
      string name;
      fields = $sscanf(text, "%d:%d:%d:%s", word, bit_index, value, name);
      if (fields != 4 || value < 0 || value > 1)
        $fatal(1, "+macro_stuck%0d=%s: expected WORD:BIT:VALUE:TEXT", n, text);
      if (name_contains($sformatf("%m"), name)) begin
        if (word < 0 || word > 255 || bit_index < 0 || bit_index > 31)
          $fatal(1, "+macro_stuck%0d=%s: no such bit in %m", n, text);
        faulty = 1'b1;
        fault_word = 8'(word);
        fault_bit = 5'(bit_index);
        fault_value = value[0];
        $display("macro fault: %m bit %0d of word %0d stuck at %0d", bit_index, word, value);
      end
    end
  end

  function automatic logic [31:0] read_word(logic [7:0] address, logic [31:0] word);
    if (faulty && address == fault_word) word[fault_bit] = fault_value;
    return word;
  endfunction

  // pins at each edge, for the partition bench's enable check
  int pins_id;

  initial pins_id = tmc_macro_pins_pkg::register($sformatf("%m"));

  always @(posedge clk) tmc_macro_pins_pkg::sample(pins_id, ce_in, we_in, 6'd0, 6'd0);

  // a write replaces the word; every access returns the old word; idle holds the output
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word(addr_in, mem[addr_in]);
    end
  end

endmodule
