module tmc_ahb_regs #(
  parameter int PARTITIONS = 8
) (
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      hsel,
  // hsize, htrans[0] and haddr[1:0] are not decoded, as every access acts on the whole register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic [2:0]                hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      hwrite,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic [31:0]               hrdata,
  output logic                      hreadyout,
  output logic                      hresp,

  output logic                      ctrl_enable,
  output logic [1:0]                out_mode,
  output logic                      config_write,
  output logic                      clear_write,
  output logic [4*PARTITIONS-1:0]   clear_bits,
  input  logic                      config_pending,
  input  logic [4*PARTITIONS-1:0]   error_status,
  input  logic [15:0]               block_count
);

  localparam logic [2:0] CTRL        = 3'd0;
  localparam logic [2:0] OUTMODE     = 3'd1;
  localparam logic [2:0] ERROR       = 3'd2;
  localparam logic [2:0] ERROR_CLEAR = 3'd3;
  localparam logic [2:0] BLOCKS      = 3'd4;
  localparam logic [2:0] IDENT       = 3'd5;
  localparam logic [2:0] STATUS      = 3'd6;

  localparam logic [31:0] IDENT_VALUE = {16'h7AC0, 8'h01, 8'(PARTITIONS)};

  logic       transfer;
  logic       address_hit;
  logic       read_active;
  logic       write_active;
  logic [2:0] register_index;
  logic       ctrl_write;
  logic       outmode_write;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  assign transfer = hsel && hready && htrans[1];
  assign address_hit = haddr[11:5] == 7'd0 && haddr[4:2] != 3'd7;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_active <= 1'b0;
      write_active <= 1'b0;
    end else begin
      read_active <= transfer && !hwrite && address_hit;
      write_active <= transfer && hwrite && address_hit;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      register_index <= haddr[4:2];
    end
  end

  // data phase writes
  assign ctrl_write = write_active && register_index == CTRL;
  assign outmode_write = write_active && register_index == OUTMODE;
  assign clear_write = write_active && register_index == ERROR_CLEAR;
  assign config_write = ctrl_write || outmode_write || clear_write;
  assign clear_bits = hwdata[4*PARTITIONS-1:0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      out_mode <= 2'd0;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= hwdata[0];
      end
      if (outmode_write) begin
        out_mode <= hwdata[1:0];
      end
    end
  end

  // read data straight from the registers, so a read that follows a write
  // sees the value written at the end of the write's data phase
  always_comb begin
    hrdata = '0;
    if (read_active) begin
      case (register_index)
        CTRL:    hrdata[0] = ctrl_enable;
        OUTMODE: hrdata[1:0] = out_mode;
        ERROR:   hrdata[4*PARTITIONS-1:0] = error_status;
        BLOCKS:  hrdata[15:0] = block_count;
        IDENT:   hrdata = IDENT_VALUE;
        STATUS:  hrdata[0] = config_pending;
        default: hrdata = '0;
      endcase
    end
  end

endmodule
