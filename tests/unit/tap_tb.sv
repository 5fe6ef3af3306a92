// Unit testbench for the TAP controller and its data registers.
`timescale 1ns/1ps

module tap_tb;

  localparam real TCK_HALF = 25.0;

  localparam logic [31:0] IDCODE_VALUE = 32'h10C9D001;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode;
  logic mbist_run;
  logic [28:0] mbist_status = 29'h0ABC_1235;

  tap_ctrl u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // TDO moves only on falling TCK
  always @(tdo) begin
    if (trst_n === 1'b1)
      check(tck === 1'b0, "TDO changed while TCK was high");
  end

  // TAP DRIVER
  // TMS and TDI change after falling TCK, and TDO is sampled on rising TCK as a tester does.
  task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic step(input bit tms_value);
    bit unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle, shift length bits through IR or DR and return to Run-Test/Idle.
  task automatic scan(input bit ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit value;
    data_out = '0;
    step(1'b1);
    if (ir)
      step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, {60'd0, instruction}, out);
    captured = out[3:0];
  endtask

  logic [63:0] out;
  logic [3:0]  captured;

  initial begin
    #(4 * TCK_HALF);

    // Shifts do nothing while TRST_N is low
    repeat (3) step(1'b0);
    check(tdo === 1'b0 && test_mode === 1'b0 && mbist_run === 1'b0, "outputs not cleared in TAP reset");
    // The release of TRST_N is synchronized to TCK, so the TAP leaves Test-Logic-Reset only
    // after two rising edges. The tester holds TMS high meanwhile.
    trst_n = 1'b1;
    #(4 * TCK_HALF);
    step(1'b0);
    step(1'b0);
    check(u_tap.state == u_tap.TEST_LOGIC_RESET, "TAP left Test-Logic-Reset during the reset release");
    reset_by_tms();

    // IDCODE after reset
    scan(1'b0, 32, 64'd0, out);
    check(out[31:0] === IDCODE_VALUE, $sformatf("IDCODE after reset reads %h", out[31:0]));
    check(tdo === 1'b0, "TDO not low outside a shift");

    // IR capture value
    load_ir(4'hF, captured);
    check(captured === 4'b0101, $sformatf("IR captured %b", captured));

    // BYPASS is one bit long and captures 0
    scan(1'b0, 9, 64'h1B5, out);
    check(out[8:0] === {8'hB5, 1'b0}, $sformatf("BYPASS returned %h", out[8:0]));
    load_ir(4'h0, captured);
    scan(1'b0, 5, 64'h1F, out);
    check(out[4:0] === 5'b11110, "unused instruction 0x0 is not BYPASS");

    // IDCODE by instruction
    load_ir(4'h1, captured);
    scan(1'b0, 32, 64'd0, out);
    check(out[31:0] === IDCODE_VALUE, "IDCODE by instruction");

    // SCAN_MODE
    load_ir(4'h8, captured);
    scan(1'b0, 1, 64'd1, out);
    check(out[0] === 1'b0 && test_mode === 1'b1, "SCAN_MODE did not set test_mode");
    scan(1'b0, 1, 64'd1, out);
    check(out[0] === 1'b1, "SCAN_MODE does not capture test_mode");
    scan(1'b0, 1, 64'd0, out);
    check(test_mode === 1'b0, "SCAN_MODE did not clear test_mode");
    scan(1'b0, 1, 64'd1, out);

    // test_mode holds across other instructions and falls in Test-Logic-Reset
    load_ir(4'h1, captured);
    check(test_mode === 1'b1, "test_mode lost on an instruction change");
    reset_by_tms();
    check(test_mode === 1'b0, "test_mode survived Test-Logic-Reset");
    scan(1'b0, 32, 64'd0, out);
    check(out[31:0] === IDCODE_VALUE, "IDCODE not selected after Test-Logic-Reset");

    // MBIST_CTRL
    load_ir(4'h9, captured);
    scan(1'b0, 1, 64'd1, out);
    check(mbist_run === 1'b1, "MBIST_CTRL did not set RUN");
    scan(1'b0, 1, 64'd0, out);
    check(out[0] === 1'b1 && mbist_run === 1'b0, "MBIST_CTRL capture or clear");
    scan(1'b0, 1, 64'd1, out);

    // MBIST_STATUS is 29 bits, running first, and its update does nothing
    load_ir(4'hA, captured);
    #(10 * TCK_HALF);
    scan(1'b0, 29 + 4, 64'h1_FFFF_FFFF, out);
    check(out[28:0] === mbist_status, $sformatf("MBIST_STATUS reads %h", out[28:0]));
    check(out[32:29] === 4'hF, "MBIST_STATUS is not 29 bits long");
    check(mbist_run === 1'b1, "MBIST_STATUS update changed RUN");
    mbist_status = 29'h1543_2AB6;
    #(10 * TCK_HALF);
    scan(1'b0, 29, 64'd0, out);
    check(out[28:0] === mbist_status, "MBIST_STATUS does not follow the controller");

    // Pause states keep the shift register
    load_ir(4'h1, captured);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 32; i++) begin
      bit value;
      clock(i == 15 || i == 31, 1'b0, value);
      out[i] = value;
      if (i == 15) begin
        step(1'b0);   // Pause-DR
        step(1'b0);
        step(1'b1);   // Exit2-DR
        step(1'b0);   // Shift-DR
      end
    end
    step(1'b1);
    step(1'b0);
    check(out[31:0] === IDCODE_VALUE, $sformatf("IDCODE through Pause-DR reads %h", out[31:0]));

    // TRST_N clears everything at once
    trst_n = 1'b0;
    #(TCK_HALF);
    check(test_mode === 1'b0 && mbist_run === 1'b0, "TRST_N did not clear the registers");
    trst_n = 1'b1;
    #(4 * TCK_HALF);
    reset_by_tms();
    scan(1'b0, 32, 64'd0, out);
    check(out[31:0] === IDCODE_VALUE, "IDCODE not selected after TRST_N");

    if (errors == 0)
      $display("PASS tap_tb");
    else
      $fatal(1, "FAIL tap_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL tap_tb: watchdog");
  end

endmodule
