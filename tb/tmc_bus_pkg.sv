package tmc_bus_pkg;

  // register offsets
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_OUTMODE     = 12'h004;
  localparam logic [11:0] REG_ERROR       = 12'h008;
  localparam logic [11:0] REG_ERROR_CLEAR = 12'h00C;
  localparam logic [11:0] REG_BLOCKS      = 12'h010;
  localparam logic [11:0] REG_IDENT       = 12'h014;
  localparam logic [11:0] REG_STATUS      = 12'h018;

  localparam logic [15:0] IDENT_PART     = 16'h7AC0;
  localparam logic [7:0]  IDENT_REVISION = 8'h01;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE      = 32'h17AC0001;
  localparam int          MBIST_STATUS_BITS = 49;

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      default:        return TAP_RESET;
    endcase
  endfunction

  // every other code selects bypass
  function automatic int tap_dr_length(logic [3:0] instruction);
    case (instruction)
      IR_IDCODE:       return 32;
      IR_MBIST_RUN:    return 1;
      IR_MBIST_STATUS: return MBIST_STATUS_BITS;
      default:         return 1;
    endcase
  endfunction

  function automatic logic [MBIST_STATUS_BITS-1:0] mbist_status_pass(int partitions);
    logic [MBIST_STATUS_BITS-1:0] status;
    status = '0;
    status[0] = 1'b1;
    for (int p = 0; p < partitions; p++) begin
      status[6*p+1] = 1'b1;
    end
    return status;
  endfunction

endpackage
