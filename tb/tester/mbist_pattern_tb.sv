// Writes the MBIST tester pattern from the chip netlist and checks the readout against the specification.
`timescale 1ns / 1ps

module mbist_pattern_tb;
  import tester_pins::*;

  localparam real          PERIOD_NS = 50.0;       // one TCK period, 20 MHz
  localparam real          CLK_PERIOD_NS = 7.2727;
  localparam int           RESET_ROWS = 8;
  localparam int           MARCH_LIMIT_CYCLES = 30000;
  localparam int           MARCH_MIN_CYCLES = 5120;
  localparam logic [31:0]  IDCODE = 32'h10C9D001;
  localparam logic [3:0]   IR_MBIST_CTRL = 4'h9;
  localparam logic [3:0]   IR_MBIST_STATUS = 4'hA;
  localparam logic [10:0]  ALL_MACROS = 11'h7FF;

  pattern_writer #(
    .PERIOD_NS     (PERIOD_NS),
    .STROBE_NS     (40.0),
    .RISE_NS       (25.0),
    .FALL_NS       (50.0),
    .FREE_CLOCK_NS (CLK_PERIOD_NS),
    .FREE_PHASE_NS (1.3),
    .TCK_CYCLES    (1)
  ) u_writer ();

  task automatic load_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    u_writer.label($sformatf("IR = 0x%h", instruction));
    u_writer.tap_scan(1'b1, 4, 64'(instruction), 64'hF, 1'b1, captured);
    if (captured[3:0] !== 4'b0101)
      u_writer.fail($sformatf("the IR captured %b, expected 0101", captured[3:0]));
  endtask

  task automatic read_status(input logic [63:0] mask, output logic [28:0] status);
    logic [63:0] captured;
    u_writer.label("MBIST_STATUS {CYCLES, PASS, DONE, RUNNING}, RUNNING first");
    u_writer.tap_scan(1'b0, 29, 64'd0, mask, 1'b1, captured);
    status = captured[28:0];
  endtask

  initial begin
    string       path;
    logic [63:0] captured;
    logic [28:0] status;
    int          wait_rows;

    if (!$value$plusargs("pattern=%s", path)) begin
      $display("BENCH FAIL: no +pattern=FILE");
      $finish;
    end
    u_writer.pulsed[TCK] = 1'b1;
    u_writer.open_file(path, "MBIST through the TAP: March C- on all eleven SRAMs, PASS = 0x7FF");

    // Power-up reset of the chip and the TAP, with clk running and adc_clk stopped
    u_writer.level = '0;
    u_writer.level[TMS] = 1'b1;
    u_writer.level[TCK] = 1'b1;
    u_writer.level[SPI_CS_N] = 1'b1;
    u_writer.label("reset: rst_n and trst_n low, clk running, adc_clk stopped");
    u_writer.idle(2);
    u_writer.strobed = '1;
    u_writer.strobed[OUT_CLK] = 1'b0;
    u_writer.idle(RESET_ROWS - 2);

    // The trst_n synchronizer ignores two TCK edges, which TMS high covers
    u_writer.label("release rst_n, then trst_n with TMS high");
    u_writer.level[RST_N] = 1'b1;
    u_writer.row();
    u_writer.level[TRST_N] = 1'b1;
    u_writer.tap_clocks(1'b1, 5, 1'b1);
    u_writer.tap_clocks(1'b0, 1, 1'b1);

    u_writer.label("IDCODE, selected by Test-Logic-Reset");
    u_writer.tap_scan(1'b0, 32, 64'd0, 64'hFFFF_FFFF, 1'b1, captured);
    if (captured[31:0] !== IDCODE)
      u_writer.fail($sformatf("IDCODE 0x%08h, expected 0x%08h", captured[31:0], IDCODE));

    load_ir(IR_MBIST_CTRL);
    u_writer.label("MBIST_CTRL.RUN = 1");
    u_writer.tap_scan(1'b0, 1, 64'd1, 64'd1, 1'b1, captured);
    if (captured[0] !== 1'b0)
      u_writer.fail("MBIST_CTRL captured RUN = 1 before the start");

    load_ir(IR_MBIST_STATUS);
    read_status(64'h3, status);
    if (status[1:0] !== 2'b01)
      u_writer.fail($sformatf("MBIST_STATUS shows DONE, RUNNING = %b after the start, expected 01", status[1:0]));

    // The wait alone covers the march's limit of core cycles, so DONE must be set at the readout
    wait_rows = $ceil(MARCH_LIMIT_CYCLES * CLK_PERIOD_NS / PERIOD_NS);
    u_writer.label($sformatf("wait in Run-Test/Idle for %0d TCK cycles", wait_rows));
    u_writer.tap_clocks(1'b0, wait_rows, 1'b1);

    read_status(64'h1FFF_FFFF, status);
    if (status[1:0] !== 2'b10)
      u_writer.fail($sformatf("MBIST_STATUS shows DONE, RUNNING = %b at the readout, expected 10", status[1:0]));
    if (status[12:2] !== ALL_MACROS)
      u_writer.fail($sformatf("MBIST pass flags 0x%03h, expected 0x%03h", status[12:2], ALL_MACROS));
    if (status[28:13] < MARCH_MIN_CYCLES || status[28:13] >= MARCH_LIMIT_CYCLES)
      u_writer.fail($sformatf("MBIST CYCLES %0d, outside %0d to %0d", status[28:13], MARCH_MIN_CYCLES,
                              MARCH_LIMIT_CYCLES - 1));
    $display("FIGURE mbist_pass 0x%03h", status[12:2]);
    $display("FIGURE mbist_cycles %0d", status[28:13]);

    load_ir(IR_MBIST_CTRL);
    u_writer.label("MBIST_CTRL.RUN = 0");
    u_writer.tap_scan(1'b0, 1, 64'd0, 64'd1, 1'b1, captured);
    if (captured[0] !== 1'b1)
      u_writer.fail("MBIST_CTRL captured RUN = 0 before the stop");
    load_ir(IR_MBIST_STATUS);
    read_status(64'h3, status);
    if (status[1:0] !== 2'b00)
      u_writer.fail($sformatf("MBIST_STATUS shows DONE, RUNNING = %b after the stop, expected 00", status[1:0]));
    u_writer.tap_clocks(1'b0, 4, 1'b1);

    u_writer.close_file();
    if (u_writer.errors == 0)
      $display("BENCH PASS");
    else
      $error("the MBIST pattern failed %0d checks", u_writer.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400000.0);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
