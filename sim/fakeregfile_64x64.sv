`include "sim/tmc_macro_pins_pkg.sv"

// simulation model of the kit's 64x64 register file, one read and one write port
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  // faults for MBIST tests, in every instance whose hierarchical name contains
  // TEXT: +macro_fault=TEXT sticks bit 0 of word 5 at 1, and
  // +macro_stuckN=WORD:BIT:VALUE:TEXT (N from 0 without gaps) sticks the
  // given bit at VALUE
  bit faulty;
  logic [5:0] fault_word = 6'd5;
  logic [5:0] fault_bit = 6'd0;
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
        if (word < 0 || word > 63 || bit_index < 0 || bit_index > 63)
          $fatal(1, "+macro_stuck%0d=%s: no such bit in %m", n, text);
        faulty = 1'b1;
        fault_word = 6'(word);
        fault_bit = 6'(bit_index);
        fault_value = value[0];
        $display("macro fault: %m bit %0d of word %0d stuck at %0d", bit_index, word, value);
      end
    end
  end

  function automatic logic [63:0] read_word(logic [5:0] address, logic [63:0] word);
    if (faulty && address == fault_word) word[fault_bit] = fault_value;
    return word;
  endfunction

  // pins at each write-clock edge, for the partition bench's enable check
  int pins_id;

  initial pins_id = tmc_macro_pins_pkg::register($sformatf("%m"));

  always @(posedge wclk) tmc_macro_pins_pkg::sample(pins_id, ren_in, wen_in, raddr_in, waddr_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(raddr_in, mem[raddr_in]);
    end
  end

endmodule
