module tap_ctrl #(
  parameter int MACROS = 11
) (
  input  logic              tck,
  input  logic              trst_n,
  input  logic              core_rst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              mbist_request,
  input  logic              mbist_done,
  input  logic [MACROS-1:0] mbist_result
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h2AC0_0001;

  // controller
  tap_state_t state;
  tap_state_t state_next;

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
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction shift register
  logic [3:0] ir_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= INSTRUCTION_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // current instruction, updated on the falling edge
  logic [3:0] instruction;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
      mbist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
      mbist_request <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      mbist_request <= ir_shift == INSTRUCTION_MBIST;
    end
  end

  // memory test status into the test clock, also cleared by the core reset, because that reset
  // clears done and the fail bits at once and a capture just after it would otherwise read a pass
  logic done_sync;
  logic done_rst_n;

  assign done_rst_n = trst_n & core_rst_n;

  sync_2ff u_sync_done (
    .clk   (tck),
    .rst_n (done_rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // data registers share one shift register, entered at the selected length
  localparam int DR_WIDTH = 32;

  logic                select_idcode;
  logic                select_mbist;
  logic [DR_WIDTH-1:0] dr_shift;
  logic [DR_WIDTH-1:0] dr_capture;
  logic [DR_WIDTH-1:0] dr_shifted;

  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_mbist = instruction == INSTRUCTION_MBIST;

  always_comb begin
    dr_capture = '0;
    dr_shifted = {1'b0, dr_shift[DR_WIDTH-1:1]};
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
      dr_shifted[DR_WIDTH-1] = tdi;
    end else if (select_mbist) begin
      dr_capture[MACROS:0] = {done_sync, mbist_result & {MACROS{done_sync}}};
      dr_shifted[MACROS] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // test data out, low outside the shift states
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
