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

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {63'd0, faulty && raddr_in == 6'd5};
    end
  end

endmodule
