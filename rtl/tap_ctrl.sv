// IEEE 1149.1 TAP controller with a 4-bit instruction register.
module tap_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic        mbist_run,
  input  logic [28:0] mbist_status   // clk domain
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE  = 4'h1;

  // TAP RESET
  logic rst_tap_n;

  reset_sync u_trst_sync (
    .clk        (tck),
    .rst_in_n   (trst_n),
    .test_mode  (1'b0),
    .test_rst_n (trst_n),
    .rst_out_n  (rst_tap_n)
  );

  // STATE MACHINE
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_tap_n) begin
    if (!rst_tap_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  // The shift stage works on rising TCK and the instruction changes on falling TCK in
  // Update-IR and Test-Logic-Reset, as the standard requires.
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge rst_tap_n) begin
    if (!rst_tap_n)
      ir_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(negedge tck or negedge rst_tap_n) begin
    if (!rst_tap_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // DATA REGISTERS
  logic dr_tdo;

  tap_regs u_tap_regs (
    .tck              (tck),
    .rst_tap_n        (rst_tap_n),
    .test_logic_reset (state == TEST_LOGIC_RESET),
    .instruction      (instruction),
    .capture_dr       (state == CAPTURE_DR),
    .shift_dr         (state == SHIFT_DR),
    .update_dr        (state == UPDATE_DR),
    .tdi              (tdi),
    .dr_tdo           (dr_tdo),
    .test_mode        (test_mode),
    .mbist_run        (mbist_run),
    .mbist_status     (mbist_status)
  );

  // TDO
  always_ff @(negedge tck or negedge rst_tap_n) begin
    if (!rst_tap_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_tdo;
    else
      tdo <= 1'b0;
  end

  // TDO ENABLE
  // The pad drives tdo only while data is shifted. The enable changes on the same falling edge
  // as tdo, so the line is released half a TCK period after Exit1-IR or Exit1-DR is entered.
  always_ff @(negedge tck or negedge rst_tap_n) begin
    if (!rst_tap_n)
      tdo_en <= 1'b0;
    else if (state == SHIFT_IR || state == SHIFT_DR)
      tdo_en <= 1'b1;
    else
      tdo_en <= 1'b0;
  end

endmodule
