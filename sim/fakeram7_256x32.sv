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

  // fault for MBIST tests: +macro_fault=TEXT sticks bit 0 of word 5 at 1 in
  // every instance whose hierarchical name contains TEXT
  bit faulty;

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
  end

  // a write replaces the word; every access returns the old word; idle holds the output
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {31'd0, faulty && addr_in == 8'd5};
    end
  end

endmodule
