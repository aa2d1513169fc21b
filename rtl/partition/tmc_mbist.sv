module tmc_mbist (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       mbist_run,
  input  logic [8:0] mismatch,
  output logic       mbist_active,
  output logic       test_enable,
  output logic       test_write,
  output logic [7:0] test_address,
  output logic       test_data,
  output logic       matte_enable,
  output logic       bank_check,
  output logic       matte_check,
  output logic       check_expect,
  output logic       done,
  output logic       fail,
  output logic [3:0] fail_macro
);

  // the controller clock runs only around a run and in reset
  logic mbist_clk;

  tmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (mbist_run | mbist_active | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (mbist_clk)
  );

  always_ff @(posedge mbist_clk) begin
    mbist_active <= mbist_run;
  end

  // march c- elements
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       two_ops;
  logic       down;
  logic       address_done;
  logic       element_done;
  logic       next_down;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign address_done = ~two_ops | phase;
  assign element_done = address_done & (down ? (address == 8'd0) : (address == 8'd255));

  assign test_enable = running;
  assign test_write = (element == 3'd0) | (two_ops & phase);
  assign test_address = address;
  assign test_data = (element == 3'd1) | (element == 3'd3);
  assign matte_enable = running & (address[7:6] == 2'd0);

  // read results come back four cycles after the read is issued
  logic       issue_check;
  logic       issue_last;
  logic [2:0] bank_token;
  logic [2:0] matte_token;
  logic [3:0] last_token;
  logic [2:0] expect_token;

  assign issue_check = running & ~test_write;
  assign issue_last = running & element_done & (element == 3'd5);

  assign bank_check = bank_token[2];
  assign matte_check = matte_token[2];
  assign check_expect = expect_token[2];

  function automatic logic [3:0] lowest_index(input logic [8:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int n = 8; n >= 0; n--) begin
      if (bits[n]) begin
        index = 4'(n);
      end
    end
    return index;
  endfunction

  always_ff @(posedge mbist_clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      bank_token <= '0;
      matte_token <= '0;
      last_token <= '0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 4'd0;
    end else if (mbist_run && !mbist_active) begin
      running <= 1'b1;
      bank_token <= '0;
      matte_token <= '0;
      last_token <= '0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 4'd0;
    end else if (!mbist_run) begin
      running <= 1'b0;
      bank_token <= '0;
      matte_token <= '0;
      last_token <= '0;
    end else begin
      if (issue_last) begin
        running <= 1'b0;
      end
      bank_token <= {bank_token[1:0], issue_check};
      matte_token <= {matte_token[1:0], issue_check & matte_enable};
      last_token <= {last_token[2:0], issue_last};
      if (last_token[3]) begin
        done <= 1'b1;
      end
      if (!fail && mismatch != 9'd0) begin
        fail <= 1'b1;
        fail_macro <= lowest_index(mismatch);
      end
    end
  end

  always_ff @(posedge mbist_clk) begin
    expect_token <= {expect_token[1:0], (element == 3'd2) | (element == 3'd4)};
    if (mbist_run && !mbist_active) begin
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (running) begin
      if (element_done) begin
        element <= element + 3'd1;
        address <= next_down ? 8'd255 : 8'd0;
        phase <= 1'b0;
      end else if (address_done) begin
        address <= down ? address - 8'd1 : address + 8'd1;
        phase <= 1'b0;
      end else begin
        phase <= 1'b1;
      end
    end
  end

endmodule
