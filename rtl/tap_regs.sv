// TAP data registers: IDCODE, BYPASS, SCAN_MODE, MBIST_CTRL and MBIST_STATUS.
module tap_regs (
  input  logic        tck,
  input  logic        rst_tap_n,
  input  logic        test_logic_reset,
  input  logic [3:0]  instruction,
  input  logic        capture_dr,
  input  logic        shift_dr,
  input  logic        update_dr,
  input  logic        tdi,
  output logic        dr_tdo,
  output logic        test_mode,
  output logic        mbist_run,
  input  logic [28:0] mbist_status   // {cycles[15:0], pass[10:0], done, running}, clk domain
);

  localparam logic [31:0] IDCODE_VALUE = 32'h10C9D001;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE    = 4'h8;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;

  // STATUS SYNCHRONIZER
  // The controller holds cycles and pass flags still once done is set, so the bits are
  // synchronized one by one and read consistently after done.
  logic [28:0] status_sync;

  synchronizer #(
    .WIDTH (29)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_tap_n),
    .d     (mbist_status),
    .q     (status_sync)
  );

  // SELECTED REGISTER
  logic [4:0]  last_bit;      // length - 1
  logic [31:0] capture_value;

  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        last_bit      = 5'd31;
        capture_value = IDCODE_VALUE;
      end
      IR_SCAN_MODE: begin
        last_bit      = 5'd0;
        capture_value = {31'd0, test_mode};
      end
      IR_MBIST_CTRL: begin
        last_bit      = 5'd0;
        capture_value = {31'd0, mbist_run};
      end
      IR_MBIST_STATUS: begin
        last_bit      = 5'd28;
        capture_value = {3'd0, status_sync};
      end
      default: begin
        last_bit      = 5'd0;
        capture_value = 32'd0;
      end
    endcase
  end

  // SHIFT REGISTER
  // One register serves every instruction, and TDI enters at the last bit of the selected one.
  logic [31:0] dr_shift;
  logic [31:0] shifted;

  always_comb begin
    shifted = {1'b0, dr_shift[31:1]};
    shifted[last_bit] = tdi;
  end

  always_ff @(posedge tck or negedge rst_tap_n) begin
    if (!rst_tap_n)
      dr_shift <= 32'd0;
    else if (capture_dr)
      dr_shift <= capture_value;
    else if (shift_dr)
      dr_shift <= shifted;
  end

  assign dr_tdo = dr_shift[0];

  // UPDATE REGISTERS
  // test_mode leaves this register without a synchronizer. It changes only while the tester
  // holds clk and adc_clk still.
  always_ff @(negedge tck or negedge rst_tap_n) begin
    if (!rst_tap_n) begin
      test_mode <= 1'b0;
      mbist_run <= 1'b0;
    end else if (test_logic_reset) begin
      test_mode <= 1'b0;
      mbist_run <= 1'b0;
    end else if (update_dr) begin
      if (instruction == IR_SCAN_MODE)
        test_mode <= dr_shift[0];
      if (instruction == IR_MBIST_CTRL)
        mbist_run <= dr_shift[0];
    end
  end

endmodule
