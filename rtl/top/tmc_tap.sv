module tmc_tap #(
  parameter int PARTITIONS = 8
) (
  input  logic                      tck,
  input  logic                      trst_n,
  input  logic                      tms,
  input  logic                      tdi,
  output logic                      tdo,
  output logic                      tdo_en,

  output logic                      mbist_request,
  input  logic                      mbist_finished,
  input  logic [6*PARTITIONS-1:0]   mbist_results
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_RUN    = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h17AC_0001;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [48:0] data_shift;
  logic [48:0] data_capture;
  logic [48:0] data_shifted;
  logic [48:0] status;
  logic        finished_sync;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // mbist status, qualified by the synchronized done flag
  tmc_sync #(
    .WIDTH (1)
  ) u_finished_sync (
    .clk (tck),
    .d   (mbist_finished),
    .q   (finished_sync)
  );

  always_comb begin
    status = '0;
    status[0] = finished_sync;
    status[6*PARTITIONS:1] = finished_sync ? mbist_results : '0;
  end

  // data registers share one shift register, entered at the selected length
  always_comb begin
    case (instruction)
      IDCODE:       data_capture = {17'b0, IDCODE_VALUE};
      MBIST_STATUS: data_capture = status;
      MBIST_RUN:    data_capture = {48'b0, mbist_request};
      default:      data_capture = '0;
    endcase
  end

  always_comb begin
    data_shifted = data_shift;
    case (instruction)
      IDCODE:       data_shifted[31:0] = {tdi, data_shift[31:1]};
      MBIST_STATUS: data_shifted = {tdi, data_shift[48:1]};
      default:      data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_RUN) begin
      mbist_request <= data_shift[0];
    end
  end

  // output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR && ir_shift[0]) || (state == SHIFT_DR && data_shift[0]);
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
