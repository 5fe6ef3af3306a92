`timescale 1ns / 1ps

module cpmd_tb;

  // REGISTER MAP
  localparam logic [6:0] REG_ID             = 7'h00;
  localparam logic [6:0] REG_CTRL           = 7'h01;
  localparam logic [6:0] REG_STATUS         = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] REG_OVERFLOW_COUNT = 7'h05;
  localparam logic [6:0] REG_BUFFER_LEVEL   = 7'h06;
  localparam logic [6:0] REG_SYNC_THRESHOLD = 7'h07;
  localparam logic [6:0] REG_FRAME_POSITION = 7'h08;
  localparam logic [6:0] REG_TAP_SELECT     = 7'h09;
  localparam logic [6:0] REG_TAP_I          = 7'h0A;
  localparam logic [6:0] REG_TAP_Q          = 7'h0B;

  localparam logic [15:0] CHIP_ID      = 16'hC9D1;
  localparam logic [15:0] CTRL_RESET   = 16'h0060;
  localparam logic [15:0] CTRL_RUN     = 16'h0001;
  localparam logic [15:0] CTRL_SOFT    = 16'h0002;
  localparam logic [15:0] CTRL_TRAIN   = 16'h0040;
  localparam logic [15:0] STATUS_LOCK      = 16'h0001;
  localparam logic [15:0] STATUS_TRAINED   = 16'h0002;
  localparam logic [15:0] STATUS_DP_RESET  = 16'h0004;
  localparam logic [15:0] STATUS_TAP_READY = 16'h0008;
  localparam logic [15:0] IRQ_LOCK_GAINED  = 16'h0001;
  localparam logic [15:0] IRQ_LOCK_LOST    = 16'h0002;
  localparam logic [15:0] IRQ_OVERFLOW     = 16'h0004;
  localparam logic [15:0] IRQ_TRAIN_DONE   = 16'h0008;

  // TAP INSTRUCTIONS
  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_SCAN_MODE    = 4'h8;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h9;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'hA;
  localparam logic [3:0]  IR_BYPASS       = 4'hF;
  localparam logic [31:0] IDCODE          = 32'h10C9_D001;
  localparam logic [10:0] ALL_MACROS      = 11'h7FF;
  localparam logic [10:0] INPUT_BUFFERS   = 11'h003;

  // SIGNAL FORMAT
  localparam int  FRAME_SYMBOLS = 1024;
  localparam int  PILOT_SYMBOLS = 128;
  localparam int  FRAME_BYTES = 224;
  localparam int  BUFFER_SAMPLES = 256;
  localparam real FRAME_US = 184.32;     // 2048 samples at 90 ns
  localparam int  MARCH_MIN_CYCLES = 5120;   // 10N on both ports of a two-port macro
  localparam int  MBIST_MAX_CYCLES = 30000;

  // PINS
  logic       clk;
  logic       rst_n;
  logic       test_en;
  wire        adc_clk;
  wire  [9:0] adc_a_data;
  wire  [9:0] adc_b_data;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_clk;
  wire        lock;
  wire        irq;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        tck;
  wire        tms;
  wire        tdi;
  wire        tdo;
  wire        trst_n;

  cpmd_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_a_data (adc_a_data),
    .adc_b_data (adc_b_data),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_clk    (out_clk),
    .lock       (lock),
    .irq        (irq),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_en    (test_en)
  );

  adc_source u_adc (
    .adc_clk    (adc_clk),
    .adc_a_data (adc_a_data),
    .adc_b_data (adc_b_data)
  );

  spi_master u_spi (
    .rst_n    (rst_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  tap_master u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  byte_checker u_checker (
    .clk       (clk),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // CORE CLOCK
  real    clk_period_ns;
  bit     clk_enable;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever begin
      wait (clk_enable);
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle++;

  // RUN STATE
  string   test_name;
  bit      reset_checks;
  bit      lock_must_hold;
  longint  lock_fall_cycle;
  longint  reset_fall_cycle;
  int      lock_rises;
  bit      failed;

  initial begin
    rst_n = 1'b1;
    test_en = 1'b0;
    clk_enable = 1'b0;
    cycle = 0;
    reset_checks = 1'b0;
    lock_must_hold = 1'b0;
    lock_fall_cycle = 0;
    reset_fall_cycle = 0;
    lock_rises = 0;
    failed = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.2727;

    // Keep the period on the 1 ps grid, so that edges computed from it fall on real clock edges
    clk_period_ns = 2.0 * $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    u_spi.clk_period_ns = clk_period_ns;
    u_checker.clk_period_ns = clk_period_ns;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0t, core cycle %0d)", message, $realtime, cycle);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  task automatic note(input string message);
    $display("%10.3f us: %s", $realtime / 1000.0, message);
  endtask

  task automatic start_watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s did not finish within %.0f us", test_name, limit_us));
      end
    join_none
  endtask

  // GLOBAL CHECKS
  always @(negedge rst_n)
    reset_fall_cycle = cycle;

  always @(posedge clk) begin
    if (reset_checks && rst_n === 1'b0 && cycle > reset_fall_cycle + 2) begin
      if (out_valid !== 1'b0 || lock !== 1'b0 || irq !== 1'b0 || (u_spi.from_chip() && spi_miso !== 1'b1))
        fail($sformatf("outputs not quiet while rst_n is low: out_valid %b lock %b irq %b spi_miso %b (released reads 1)",
                       out_valid, lock, irq, spi_miso));
    end
    if (reset_checks && rst_n === 1'b1 && cycle > reset_fall_cycle + 200) begin
      if ($isunknown({out_valid, lock, irq}) || (u_spi.from_chip() && $isunknown(spi_miso)))
        fail("a control output is unknown after reset");
    end
  end

  always @(negedge lock) begin
    lock_fall_cycle = cycle;
    if (lock_must_hold)
      fail("lock fell while the data path should be undisturbed");
  end

  always @(posedge lock)
    lock_rises++;

  // Two out_clk cycles cover the pipeline between the lock register and the output register.
  always @(negedge out_clk) begin
    if (reset_checks && out_valid === 1'b1 && lock !== 1'b1 && cycle > lock_fall_cycle + 8)
      fail("out_valid is high while lock is low");
  end

  // COMMON SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    u_spi.expect_value(address, expected, what);
  endtask

  task automatic reg_expect_masked(input logic [6:0] address, input logic [15:0] mask,
                                   input logic [15:0] expected, input string what);
    logic [15:0] data;
    u_spi.read(address, data);
    if ((data & mask) !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, address, data, expected, mask));
  endtask

  task automatic power_up();
    reset_checks = 1'b0;
    clk_enable = 1'b1;
    u_tap.reset_by_trst();
    rst_n = 1'b0;
    wait_cycles(16);
    reset_checks = 1'b1;
    u_checker.byte_checks = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(100);
    u_spi.monitor_on = 1'b1;
    u_checker.clock_checks = 1'b1;
  endtask

  task automatic load_case(input string name);
    u_adc.load({"tests/cases/", name, "/adc.hex"});
    u_checker.load({"tests/cases/", name, "/data.hex"});
  endtask

  task automatic start_traffic(input string name);
    load_case(name);
    power_up();
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.start();
  endtask

  task automatic wait_lock(input logic level, input real limit_us, input string what);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (lock !== level) begin
      if ($realtime > deadline)
        fail($sformatf("lock did not become %b within %.0f us %s", level, limit_us, what));
      #(200.0);
    end
  endtask

  task automatic wait_segments(input int count, input real limit_us, input string what);
    int      target;
    realtime deadline;
    target = u_checker.segments_checked + count;
    deadline = $realtime + limit_us * 1000.0;
    while (u_checker.segments_checked < target) begin
      if ($realtime > deadline)
        fail($sformatf("%0d checked segments did not arrive within %.0f us %s", count, limit_us, what));
      #(200.0);
    end
  endtask

  // Waits until the burst in progress has delivered the given number of bytes
  task automatic wait_mid_burst(input int bytes_into_segment);
    realtime deadline;
    deadline = $realtime + 2.0 * FRAME_US * 1000.0;
    while (!(u_checker.aligned && u_checker.last_index % 16 == bytes_into_segment - 1)) begin
      if ($realtime > deadline)
        fail("no burst to interrupt");
      @(negedge out_clk);
    end
  endtask

  task automatic wait_irq(input real limit_us, input string what);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (irq !== 1'b1) begin
      if ($realtime > deadline)
        fail($sformatf("irq did not rise within %.0f us %s", limit_us, what));
      #(200.0);
    end
  endtask

  task automatic wait_buffer_drained();
    logic [15:0] level;
    realtime     deadline;
    deadline = $realtime + 100000.0;
    do begin
      reg_read(REG_BUFFER_LEVEL, level);
      if ($realtime > deadline)
        fail($sformatf("the engine left %0d samples in the input buffer", level));
    end while (level > 1);
  endtask

  // TAP SNAPSHOTS
  task automatic tap_snapshot(input int tap, input bit antenna, input bit bank,
                              output logic [15:0] tap_i, output logic [15:0] tap_q);
    reg_write(REG_TAP_SELECT, {9'd0, bank, antenna, 5'(tap)});
    reg_expect_masked(REG_STATUS, STATUS_TAP_READY, STATUS_TAP_READY, "TAP_READY after a snapshot");
    reg_read(REG_TAP_I, tap_i);
    reg_read(REG_TAP_Q, tap_q);
  endtask

  task automatic expect_initial_tap(input int tap, input bit antenna, input bit bank, input string what);
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    logic [15:0] expected_i;
    tap_snapshot(tap, antenna, bank, tap_i, tap_q);
    expected_i = tap == 12 ? 16'h2000 : 16'h0000;
    if (tap_i !== expected_i || tap_q !== 16'h0000)
      fail($sformatf("%s: tap %0d of antenna %s, %s bank reads %04h %04h, expected %04h 0000", what, tap,
                     antenna ? "B" : "A", bank ? "training" : "active", tap_i, tap_q, expected_i));
  endtask

  // MBIST
  task automatic mbist_start();
    logic [63:0] captured;
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(1, 64'd1, captured);
  endtask

  task automatic mbist_stop();
    logic [63:0] captured;
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(1, 64'd0, captured);
  endtask

  task automatic mbist_status(output logic [28:0] status);
    logic [63:0] captured;
    u_tap.shift_dr(29, 64'd0, captured);
    status = captured[28:0];
  endtask

  // CYCLES counts from 1 at the synchronized start, and each of its bits crosses into tck on its
  // own. A bit read during the run therefore shows its value at one of the last 30 core cycles
  // before Capture-DR, and only bits that change within that window may read either way.
  task automatic check_running_cycles(input logic [15:0] cycles, input realtime started, input realtime captured);
    int          newest;
    logic [15:0] may_be_high;
    logic [15:0] may_be_low;

    newest = int'((captured - started) / clk_period_ns);
    if (newest < 31)
      fail("MBIST_STATUS was captured too soon after the start to judge CYCLES");
    may_be_high = '0;
    may_be_low = '0;
    for (int count = newest - 30; count <= newest; count++) begin
      may_be_high |= 16'(count);
      may_be_low |= ~16'(count);
    end
    if ((cycles & ~may_be_high) !== 16'h0000 || (~cycles & ~may_be_low) !== 16'h0000)
      fail($sformatf("MBIST CYCLES reads %0d during the run, %0d core cycles after the start", cycles, newest));
  endtask

  // Polls until DONE and checks the flags and the cycle count against the polling times
  task automatic mbist_finish(input realtime started, output int cycles);
    logic [28:0] status;
    realtime     last_busy;
    int          polls;

    u_tap.load_ir(IR_MBIST_STATUS);
    last_busy = started;
    polls = 0;
    forever begin
      mbist_status(status);
      polls++;
      if (status[1])
        break;
      if (!status[0])
        fail($sformatf("MBIST_STATUS shows neither RUNNING nor DONE after the start (0x%08h)", status));
      last_busy = u_tap.last_capture_dr;
      check_running_cycles(status[28:13], started, last_busy);
      if (polls > 200)
        fail("MBIST did not finish");
    end
    cycles = status[28:13];
    if (status[0])
      fail("MBIST_STATUS shows RUNNING together with DONE");
    if (status[12:2] !== ALL_MACROS)
      fail($sformatf("MBIST pass flags 0x%03h, expected 0x7FF", status[12:2]));
    if (cycles < MARCH_MIN_CYCLES || cycles >= MBIST_MAX_CYCLES)
      fail($sformatf("MBIST took %0d cycles, outside %0d to %0d", cycles, MARCH_MIN_CYCLES, MBIST_MAX_CYCLES - 1));

    // The start crosses into clk and DONE back into tck, so the count lies inside the polling window
    if (cycles > (u_tap.last_capture_dr - started) / clk_period_ns ||
        cycles < (last_busy - started) / clk_period_ns - 30)
      fail($sformatf("MBIST CYCLES %0d disagrees with the polling window of %.0f to %.0f core cycles", cycles,
                     (last_busy - started) / clk_period_ns, (u_tap.last_capture_dr - started) / clk_period_ns));
  endtask

  task automatic mbist_complete(output int cycles);
    mbist_start();
    mbist_finish(u_tap.last_update_dr, cycles);
  endtask

  // TESTS
  initial begin
    #(0.001);
    case (test_name)
      "workload":      test_workload();
      "mbist":         test_mbist();
      "tap":           test_tap();
      "spi":           test_spi();
      "reset_rst":     test_reset_rst();
      "reset_trst":    test_reset_trst();
      "reset_soft":    test_reset_soft();
      "mbist_traffic": test_mbist_traffic();
      "acquire":       test_acquire();
      "overflow":      test_overflow();
      "collision":     test_collision();
      "controls":      test_controls();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d bytes delivered, %0d checked in %0d segments, %0d SPI frames, worst MISO delay %.1f ns",
             test_name, u_checker.bytes_seen, u_checker.bytes_checked, u_checker.segments_checked, u_spi.frames,
             u_spi.worst_miso_delay);
    $display("%s: spi_miso handed over %0d times, taken at most %.1f ns after spi_cs_n fell", test_name,
             u_spi.handovers, u_spi.worst_enable_delay);
    if (!(failed || u_adc.failed || u_spi.failed || u_tap.failed || u_checker.failed))
      $display("BENCH PASS");
    $finish;
  end

  // WORKLOAD
  // The engine is paused until the input buffer is nearly full, then measured from the
  // spacing of output segments while the backlog drains.
  function automatic int symbol_of(input int data_index);
    return (data_index / FRAME_BYTES) * FRAME_SYMBOLS + PILOT_SYMBOLS + (data_index % FRAME_BYTES) * 4;
  endfunction

  task automatic test_workload();
    logic [15:0] level;
    logic [15:0] restart_level;
    longint      run_cycle;
    longint      drained_cycle;
    int          first;
    int          last;
    real         symbol_cycles;
    real         wait_time;

    start_watchdog(9.0 * FRAME_US);
    start_traffic("workload");
    wait_segments(2, 3.0 * FRAME_US, "after the start");
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT while locked");

    // Fill the buffer
    reg_write(REG_CTRL, CTRL_RESET);
    do begin
      reg_read(REG_BUFFER_LEVEL, level);
      if (level > 240)
        fail($sformatf("BUFFER_LEVEL %0d overshot the fill target", level));
    end while (level < 180);

    // The read took its value 1.7 us before returning and the write commits 2.35 us after it starts
    wait_time = (250.0 - level) * 90.0 - 1700.0 - 2350.0;
    if (wait_time > 0.0)
      #(wait_time);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    run_cycle = cycle;
    reg_read(REG_BUFFER_LEVEL, restart_level);
    if (restart_level < 200 || restart_level > BUFFER_SAMPLES)
      fail($sformatf("BUFFER_LEVEL %0d after the restart, expected near 250", restart_level));
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT after the fill");

    // Drain
    do begin
      reg_read(REG_BUFFER_LEVEL, level);
      if ($realtime > 8.5 * FRAME_US * 1000.0)
        fail("the backlog did not drain");
    end while (level > 8);
    drained_cycle = cycle;

    first = -1;
    last = -1;
    for (int record = 0; record < u_checker.record_count; record++) begin
      if (u_checker.record_cycle[record] > run_cycle && u_checker.record_cycle[record] <= drained_cycle) begin
        if (first < 0)
          first = record;
        last = record;
      end
    end
    if (first < 0 || last - first < 8)
      fail("too few output segments during the drain to measure the throughput");
    symbol_cycles = real'(u_checker.record_cycle[last] - u_checker.record_cycle[first]) /
                    real'(symbol_of(u_checker.record_index[last]) - symbol_of(u_checker.record_index[first]));
    $display("drain: level %0d at restart, %0d segments over %0d symbols, %0d core cycles", restart_level,
             last - first, symbol_of(u_checker.record_index[last]) - symbol_of(u_checker.record_index[first]),
             u_checker.record_cycle[last] - u_checker.record_cycle[first]);
    $display("FIGURE symbol_cycles %.3f", symbol_cycles);
    if (symbol_cycles < 23.9 || symbol_cycles > 24.05)
      fail($sformatf("%.3f core cycles a symbol while draining, expected the 24-cycle slot", symbol_cycles));

    wait_segments(2, FRAME_US, "after the drain");
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT after the drain");
    reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED, STATUS_LOCK | STATUS_TRAINED, "STATUS at the end");
  endtask

  // MBIST
  task automatic test_mbist();
    logic [28:0] status;
    int          cycles;
    int          repeat_cycles;

    start_watchdog(800.0);
    power_up();
    u_adc.set_noise(1'b1);
    u_adc.start();
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);

    u_tap.load_ir(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS 0x%08h before any test, expected RUNNING and DONE low", status));

    mbist_complete(cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_DP_RESET, 16'h0000, "STATUS after MBIST");

    // DONE holds until RUN is written 0
    mbist_status(status);
    if (status[1] !== 1'b1 || status[28:13] !== 16'(cycles))
      fail("DONE or CYCLES did not hold after the end of MBIST");
    mbist_stop();
    u_tap.load_ir(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS 0x%08h after RUN was written 0", status));

    // Abort by RUN = 0, then by trst_n
    mbist_start();
    u_tap.load_ir(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("MBIST_STATUS 0x%08h after a start, expected RUNNING", status));
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, STATUS_DP_RESET, "DP_RESET during MBIST");
    mbist_stop();
    u_tap.load_ir(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS 0x%08h after an abort, expected idle", status));
    wait_cycles(20);
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, 16'h0000, "DP_RESET after an aborted MBIST");

    mbist_start();
    u_tap.reset_by_trst();
    u_tap.load_ir(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS 0x%08h after trst_n, expected idle", status));
    wait_cycles(20);
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, 16'h0000, "DP_RESET after trst_n ended MBIST");

    // A second full test gives the same count, and a SOFT_RESET written meanwhile holds on after it
    mbist_start();
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN | CTRL_SOFT);
    mbist_finish(u_tap.last_update_dr, repeat_cycles);
    if (repeat_cycles < cycles - 2 || repeat_cycles > cycles + 2)
      fail($sformatf("a repeated MBIST took %0d cycles against %0d", repeat_cycles, cycles));
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, STATUS_DP_RESET, "DP_RESET under SOFT_RESET after MBIST");
    mbist_stop();
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, 16'h0000, "DP_RESET after SOFT_RESET was cleared");

    // SOFT_RESET cleared during MBIST takes effect when MBIST ends
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN | CTRL_SOFT);
    mbist_start();
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, STATUS_DP_RESET, "DP_RESET during MBIST after SOFT_RESET was cleared");
    mbist_finish(u_tap.last_update_dr, repeat_cycles);
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, 16'h0000, "DP_RESET after MBIST");
    mbist_stop();
    expect_initial_tap(12, 1'b0, 1'b0, "after MBIST");
    expect_initial_tap(12, 1'b1, 1'b1, "after MBIST");
    expect_initial_tap(3, 1'b1, 1'b0, "after MBIST");

    check_mbist_in_scan_mode();
  endtask

  // SCAN MODE AROUND MBIST
  // SCAN_MODE changes only with clk and adc_clk stopped low, so both are stopped for the update.
  // The output clock is clk itself in scan mode, so its period is not checked there.
  task automatic set_scan_mode(input bit value);
    logic [63:0] captured;
    u_adc.stop();
    u_checker.clock_checks = 1'b0;
    clk_enable = 1'b0;
    wait_ns(2.0 * clk_period_ns);
    u_tap.load_ir(IR_SCAN_MODE);
    u_tap.shift_dr(1, 64'(value), captured);
    clk_enable = 1'b1;
  endtask

  // Leaves scan mode as the tester does, then pulses rst_n
  task automatic leave_scan_mode();
    set_scan_mode(1'b0);
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(100);
    u_checker.clock_checks = 1'b1;
  endtask

  task automatic check_mbist_in_scan_mode();
    logic [28:0] status;
    realtime     started;
    int          polls;
    int          cycles;

    // RUN written in scan mode holds MBIST at RUNNING, for longer than a whole test takes
    set_scan_mode(1'b1);
    u_spi.expect_released("in scan mode with spi_cs_n high");
    mbist_start();
    started = u_tap.last_update_dr;
    u_tap.load_ir(IR_MBIST_STATUS);
    do begin
      mbist_status(status);
      if (status[1:0] !== 2'b01)
        fail($sformatf("MBIST_STATUS 0x%08h with RUN set in scan mode, expected RUNNING without DONE", status));
    end while (u_tap.last_capture_dr - started < MBIST_MAX_CYCLES * clk_period_ns);
    mbist_stop();
    u_tap.load_ir(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS 0x%08h after RUN was written 0 in scan mode", status));
    check_scan_out_clk();
    leave_scan_mode();

    // Scan mode entered in the port A pass of a march, with adc_clk stopped
    mbist_start();
    wait_cycles(1000);
    set_scan_mode(1'b1);
    u_tap.load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
      if (polls > 200)
        fail("MBIST did not finish after scan mode was entered during the march");
    end while (!status[1]);
    if (status[12:2] !== (ALL_MACROS & ~INPUT_BUFFERS))
      fail($sformatf("MBIST pass flags 0x%03h after scan mode was entered during the march, expected 0x%03h",
                     status[12:2], ALL_MACROS & ~INPUT_BUFFERS));
    mbist_stop();
    leave_scan_mode();

    // Back in functional mode every macro passes again
    mbist_complete(cycles);
    mbist_stop();
  endtask

  // The clk_div4 branch runs on clk in scan mode, so out_clk must follow clk in phase.
  task automatic check_scan_out_clk();
    repeat (4) begin
      @(posedge clk);
      wait_ns(clk_period_ns / 4.0);
      if (out_clk !== 1'b1)
        fail($sformatf("out_clk %b a quarter period after a rising clk edge in scan mode", out_clk));
      @(negedge clk);
      wait_ns(clk_period_ns / 4.0);
      if (out_clk !== 1'b0)
        fail($sformatf("out_clk %b a quarter period after a falling clk edge in scan mode", out_clk));
    end
  endtask

  // TAP
  task automatic test_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [3:0]  ir_capture;
    logic [3:0]  unknown [11];

    start_watchdog(200.0);
    power_up();

    // IDCODE after trst_n, without an IR scan
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE after trst_n reads 0x%08h", captured[31:0]));

    // Register lengths, seen where the pattern leaves the register
    pattern = 64'hA5C3_96F0_0F69_3C5A;
    u_tap.shift_dr(48, pattern, captured);
    if (captured[31:0] !== IDCODE || captured[47:32] !== pattern[15:0])
      fail($sformatf("IDCODE register is not 32 bits long (0x%012h)", captured[47:0]));

    u_tap.shift_ir(IR_BYPASS, ir_capture);
    if (ir_capture !== 4'b0101)
      fail($sformatf("IR capture 0x%h, expected 0x5", ir_capture));
    u_tap.shift_dr(24, pattern, captured);
    if (captured[23:0] !== {pattern[22:0], 1'b0})
      fail($sformatf("BYPASS is not a one-bit delay capturing 0 (0x%06h)", captured[23:0]));

    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.shift_dr(40, {24'd0, 40'hFF_FFFF_FFFF}, captured);
    if (captured[39:29] !== 11'h7FF)
      fail("MBIST_STATUS is not 29 bits long");

    u_tap.load_ir(IR_IDCODE);
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE after IR 0x1 reads 0x%08h", captured[31:0]));

    // One-bit control registers. The last bit shifted in is 0, so neither scan mode nor MBIST starts.
    u_tap.load_ir(IR_SCAN_MODE);
    u_tap.shift_dr(8, 64'h5B, captured);
    if (captured[7:1] !== 7'h5B)
      fail($sformatf("SCAN_MODE is not one bit long (0x%02h)", captured[7:0]));
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(8, 64'h6D, captured);
    if (captured[7:1] !== 7'h6D)
      fail($sformatf("MBIST_CTRL is not one bit long (0x%02h)", captured[7:0]));
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, 16'h0000, "DP_RESET after shifting MBIST_CTRL");

    // Every instruction without a register selects BYPASS
    unknown = '{4'h0, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hB, 4'hC, 4'hD, 4'hE};
    foreach (unknown[code]) begin
      u_tap.load_ir(unknown[code]);
      pattern = {$urandom, $urandom};
      u_tap.shift_dr(12, pattern, captured);
      if (captured[11:0] !== {pattern[10:0], 1'b0})
        fail($sformatf("IR 0x%h does not select BYPASS (0x%03h)", unknown[code], captured[11:0]));
    end

    // Test-Logic-Reset by TMS selects IDCODE again, also from inside a shift
    u_tap.load_ir(IR_BYPASS);
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE after Test-Logic-Reset by TMS reads 0x%08h", captured[31:0]));
    u_tap.load_ir(IR_BYPASS);
    u_tap.clocks(1'b1, 1);
    u_tap.clocks(1'b0, 6);
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail("IDCODE is not selected after leaving Shift-DR by TMS");

    // Pause-DR keeps the shift position
    u_tap.load_ir(IR_IDCODE);
    tap_shift_with_pause(captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE shifted through Pause-DR reads 0x%08h", captured[31:0]));

    // trst_n in the middle of a shift
    u_tap.load_ir(IR_BYPASS);
    tap_reset_in_shift();
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE after trst_n in a shift reads 0x%08h", captured[31:0]));

    // Pause-IR and Exit2-IR, which no instruction load passes
    tap_walk_ir_states();
    u_tap.load_ir(IR_IDCODE);
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE after a walk through the IR states reads 0x%08h", captured[31:0]));

    // The core keeps working beside the TAP
    reg_expect(REG_ID, CHIP_ID, "ID beside TAP traffic");
    if (u_tap.tdo_edges < 100)
      fail("tdo toggled too rarely to judge its timing");
    u_tap.check_line_coverage();
  endtask

  // Shift-IR, Exit1-IR, Pause-IR, Exit2-IR, Shift-IR again and Update-IR, loading BYPASS
  task automatic tap_walk_ir_states();
    logic unused;
    u_tap.clocks(1'b1, 2);
    u_tap.clocks(1'b0, 1);
    for (int bit_number = 0; bit_number < 2; bit_number++)
      u_tap.clock(1'b0, 1'b1, unused);
    u_tap.clock(1'b1, 1'b1, unused);
    u_tap.clocks(1'b0, 3);
    u_tap.clocks(1'b1, 1);
    u_tap.clock(1'b0, 1'b1, unused);
    u_tap.clock(1'b1, 1'b1, unused);
    u_tap.clocks(1'b1, 1);
    u_tap.clocks(1'b0, 1);
  endtask

  task automatic tap_shift_with_pause(output logic [63:0] captured);
    logic sampled;
    captured = '0;
    u_tap.clocks(1'b1, 1);
    u_tap.clocks(1'b0, 2);
    for (int bit_number = 0; bit_number < 32; bit_number++) begin
      u_tap.clock(bit_number == 15 || bit_number == 31, 1'b0, sampled);
      captured[bit_number] = sampled;
      if (bit_number == 15) begin
        u_tap.clocks(1'b0, 3);
        u_tap.clocks(1'b1, 1);
        u_tap.clocks(1'b0, 1);
      end
    end
    u_tap.clocks(1'b1, 1);
    u_tap.clocks(1'b0, 1);
  endtask

  // Enters Shift-DR, asserts trst_n between edges and tries an IR scan while it is low
  task automatic tap_reset_in_shift();
    u_tap.clocks(1'b1, 1);
    u_tap.clocks(1'b0, 5);
    @(posedge tck);
    #(10.0);
    u_tap.assert_trst();
    u_tap.clocks(1'b1, 2);
    u_tap.clocks(1'b0, 2);
    u_tap.clocks(1'b1, 6);
    u_tap.release_trst();
  endtask

  // SPI
  task automatic test_spi();
    logic [15:0] value;
    logic [6:0]  aliases [6];

    start_watchdog(2000.0);
    power_up();

    // Reset values
    reg_expect(REG_ID, CHIP_ID, "ID reset value");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL reset value");
    reg_expect(REG_STATUS, 16'h0000, "STATUS reset value");
    reg_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE reset value");
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT reset value");
    reg_expect(REG_BUFFER_LEVEL, 16'h0000, "BUFFER_LEVEL reset value");
    reg_expect(REG_SYNC_THRESHOLD, 16'h0080, "SYNC_THRESHOLD reset value");
    reg_expect(REG_FRAME_POSITION, 16'h0000, "FRAME_POSITION reset value");
    reg_expect(REG_TAP_SELECT, 16'h0000, "TAP_SELECT reset value");
    reg_expect(REG_TAP_I, 16'h0000, "TAP_I reset value");
    reg_expect(REG_TAP_Q, 16'h0000, "TAP_Q reset value");
    for (int address = 12; address < 128; address += (address < 32 ? 1 : 9))
      reg_expect(7'(address), 16'h0000, "undefined address");
    reg_expect(7'h7F, 16'h0000, "undefined address");

    // Read and write fields
    reg_write(REG_IRQ_ENABLE, 16'hFFFF);
    reg_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE unused bits");
    reg_write(REG_IRQ_ENABLE, 16'h0005);
    reg_expect(REG_IRQ_ENABLE, 16'h0005, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 16'h000A);
    reg_expect(REG_IRQ_ENABLE, 16'h000A, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    reg_write(REG_SYNC_THRESHOLD, 16'hFFFF);
    reg_expect(REG_SYNC_THRESHOLD, 16'h01FF, "SYNC_THRESHOLD unused bits");
    reg_write(REG_SYNC_THRESHOLD, 16'h0155);
    reg_expect(REG_SYNC_THRESHOLD, 16'h0155, "SYNC_THRESHOLD");
    reg_write(REG_SYNC_THRESHOLD, 16'h00AA);
    reg_expect(REG_SYNC_THRESHOLD, 16'h00AA, "SYNC_THRESHOLD");
    reg_write(REG_SYNC_THRESHOLD, 16'h0080);
    reg_write(REG_CTRL, 16'hFFFF);
    reg_expect(REG_CTRL, 16'h007F, "CTRL unused bits");
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET | STATUS_LOCK, STATUS_DP_RESET, "DP_RESET under SOFT_RESET");
    reg_write(REG_CTRL, 16'h0000);
    reg_expect(REG_CTRL, 16'h0000, "CTRL cleared");
    reg_expect_masked(REG_STATUS, STATUS_DP_RESET, 16'h0000, "DP_RESET after SOFT_RESET");
    reg_write(REG_CTRL, 16'h0028);
    reg_expect(REG_CTRL, 16'h0028, "CTRL MU_SHIFT");
    reg_write(REG_CTRL, CTRL_RESET);
    reg_write(REG_TAP_SELECT, 16'hFF8C);
    reg_expect(REG_TAP_SELECT, 16'h000C, "TAP_SELECT unused bits");
    reg_write(REG_TAP_SELECT, 16'h0055);
    reg_expect(REG_TAP_SELECT, 16'h0055, "TAP_SELECT");
    reg_write(REG_TAP_SELECT, 16'h002A);
    reg_expect(REG_TAP_SELECT, 16'h002A, "TAP_SELECT");

    // Read-only registers ignore writes
    reg_write(REG_ID, 16'h1234);
    reg_expect(REG_ID, CHIP_ID, "ID after a write");
    reg_write(REG_STATUS, 16'hFFFF);
    reg_expect_masked(REG_STATUS, 16'hFFF7, 16'h0000, "STATUS after a write");
    reg_write(REG_BUFFER_LEVEL, 16'h00FF);
    reg_expect(REG_BUFFER_LEVEL, 16'h0000, "BUFFER_LEVEL after a write");
    reg_write(REG_FRAME_POSITION, 16'h03FF);
    reg_expect(REG_FRAME_POSITION, 16'h0000, "FRAME_POSITION after a write");
    reg_write(REG_TAP_I, 16'h1111);
    reg_write(REG_TAP_Q, 16'h2222);

    // Writes to undefined addresses change nothing, including the aliases of defined ones
    aliases = '{7'h0C, 7'h11, 7'h24, 7'h41, 7'h47, 7'h7F};
    foreach (aliases[index])
      reg_write(aliases[index], 16'hFFFF);
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after undefined writes");
    reg_expect(REG_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after undefined writes");
    reg_expect(REG_SYNC_THRESHOLD, 16'h0080, "SYNC_THRESHOLD after undefined writes");
    reg_expect(REG_TAP_SELECT, 16'h002A, "TAP_SELECT after undefined writes");
    foreach (aliases[index])
      reg_expect(aliases[index], 16'h0000, "undefined address after a write");

    // Initial taps after reset
    for (int tap = 0; tap < 24; tap++)
      expect_initial_tap(tap, 1'b0, 1'b0, "after reset");
    for (int tap = 0; tap < 24; tap++)
      expect_initial_tap(tap, 1'b1, 1'b1, "after reset");
    expect_initial_tap(12, 1'b0, 1'b1, "after reset");
    expect_initial_tap(12, 1'b1, 1'b0, "after reset");
    expect_initial_tap(0, 1'b1, 1'b0, "after reset");
    expect_initial_tap(23, 1'b0, 1'b1, "after reset");

    // Aborted and long frames
    test_spi_frames();
    test_spi_clock_stopped();

    // Write-one-to-clear, clear-on-write and the interrupt pin
    u_adc.set_noise(1'b1);
    u_adc.run_cycles(BUFFER_SAMPLES + 40);
    wait_cycles(20);
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, "IRQ_STATUS after an overflow");
    if (irq !== 1'b0)
      fail("irq is high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, IRQ_OVERFLOW);
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq is low with OVERFLOW set and enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_GAINED | IRQ_LOCK_LOST | IRQ_TRAIN_DONE);
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq is high with only OVERFLOW set and OVERFLOW disabled");
    reg_write(REG_IRQ_ENABLE, 16'h000F);
    reg_write(REG_IRQ_STATUS, IRQ_LOCK_GAINED | IRQ_LOCK_LOST | IRQ_TRAIN_DONE);
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, "IRQ_STATUS after clearing other bits");
    reg_write(REG_IRQ_STATUS, 16'h0000);
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, "IRQ_STATUS after writing zeros");
    reg_read(REG_OVERFLOW_COUNT, value);
    if (value == 16'h0000 || value > 16'd40)
      fail($sformatf("OVERFLOW_COUNT %0d after 40 samples beyond a full buffer", value));
    reg_write(REG_OVERFLOW_COUNT, 16'h0000);
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT after a write");
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, "IRQ_STATUS after clearing OVERFLOW_COUNT");
    reg_write(REG_IRQ_STATUS, IRQ_OVERFLOW);
    reg_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after write-one-to-clear");
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq is high after IRQ_STATUS was cleared");
    reg_expect(REG_BUFFER_LEVEL, 16'(BUFFER_SAMPLES), "BUFFER_LEVEL of a full buffer");
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED | STATUS_DP_RESET, 16'h0000, "STATUS at the end");
    if (u_spi.worst_miso_delay == 0)
      fail("no MISO change was timed");
    $display("worst MISO delay %.1f ns after the falling SCK edge, budget %.1f ns", u_spi.worst_miso_delay,
             5.0 * clk_period_ns);
  endtask

  task automatic test_spi_frames();
    logic [15:0] value;

    for (int edges = 0; edges < 24; edges += (edges < 8 ? 4 : (edges < 20 ? 3 : 1))) begin
      u_spi.frame(1'b0, REG_SYNC_THRESHOLD, 16'h0123, edges, value);
      reg_expect(REG_SYNC_THRESHOLD, 16'h0080, $sformatf("SYNC_THRESHOLD after a write frame cut at %0d edges", edges));
    end
    u_spi.frame(1'b1, REG_ID, 16'h0000, 14, value);
    if (value[15:10] !== CHIP_ID[15:10])
      fail($sformatf("a read cut at 14 edges gave 0x%04h before the cut", value));
    reg_expect(REG_ID, CHIP_ID, "ID after a cut read");
    u_spi.frame(1'b1, REG_SYNC_THRESHOLD, 16'h0000, 32, value);
    if (value !== 16'h0080)
      fail($sformatf("a read with 32 edges gave 0x%04h", value));
    u_spi.frame(1'b0, REG_SYNC_THRESHOLD, 16'h0111, 30, value);
    reg_expect(REG_SYNC_THRESHOLD, 16'h0111, "SYNC_THRESHOLD after a write with extra edges");
    reg_write(REG_SYNC_THRESHOLD, 16'h0080);
  endtask

  // MISO WITH CLK STOPPED
  // A read of ID is cut in its data phase, where the chip drives bit 14 high, and the clock stops
  // there. The synchronized select then keeps its last value, so selecting the chip again drives
  // the line at once, while a select that no clock edge has seen since the chip was released
  // must leave the line free.
  task automatic stop_clock();
    wait_cycles(1);
    clk_enable = 1'b0;
    wait_ns(10.0 * clk_period_ns);
  endtask

  task automatic test_spi_clock_stopped();
    logic [15:0] value;

    u_spi.open_frame(1'b1, REG_ID, 16'h0000, 9, value);
    if (value[15] !== 1'b1)
      fail("bit 15 of ID was not read before the clock stopped");
    wait_cycles(6);
    stop_clock();
    u_spi.expect_driven(1'b1, "with clk stopped in the data phase of a read");
    u_spi.close_frame();

    spi_cs_n_only(1'b0);
    u_spi.expect_driven(1'b1, "when selected again after a frame cut by the stopped clk");
    spi_cs_n_only(1'b1);
    clk_enable = 1'b1;
    wait_cycles(10);

    stop_clock();
    spi_cs_n_only(1'b0);
    wait_ns(20.0 * clk_period_ns);
    u_spi.expect_released("when selected with clk stopped");
    spi_cs_n_only(1'b1);
    clk_enable = 1'b1;
    wait_cycles(10);
    reg_expect(REG_ID, CHIP_ID, "ID in the first frame after clk restarted");
  endtask

  // Moves spi_cs_n with no SCK edge, as the master does on an empty frame
  task automatic spi_cs_n_only(input logic level);
    if (level)
      u_spi.deselect();
    else
      u_spi.select();
    wait_ns(5.0);
  endtask

  // RESET BY RST_N
  task automatic test_reset_rst();
    logic [15:0] value;
    logic [63:0] captured;
    int          last_before;

    start_watchdog(8.0 * FRAME_US);
    start_traffic("workload");
    reg_write(REG_IRQ_ENABLE, 16'h000F);
    reg_write(REG_SYNC_THRESHOLD, 16'h0078);
    wait_segments(2, 3.0 * FRAME_US, "after the start");
    if (lock !== 1'b1 || irq !== 1'b1)
      fail("lock and irq should be high before the reset");

    // Assert in the middle of a burst, of a read frame and of a TAP shift
    wait_mid_burst(6);
    last_before = u_checker.last_index;
    fork
      u_spi.read(REG_ID, value);
      u_tap.shift_dr(32, 64'd0, captured);
      begin
        #(30.0 * u_spi.half_ns + 1.3);
        u_checker.clock_checks = 1'b0;
        rst_n = 1'b0;
        u_checker.set_quiet(1'b1, "while rst_n is low");
      end
    join
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE shifted across the fall of rst_n reads 0x%08h", captured[31:0]));

    // SPI is ignored in reset, with the line released, and the TAP keeps working
    reg_write(REG_SYNC_THRESHOLD, 16'h0123);
    reg_read(REG_ID, value);
    if (value !== 16'hFFFF)
      fail($sformatf("a read in reset returned 0x%04h, expected the pull-up's 0xFFFF", value));
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE while rst_n is low reads 0x%08h", captured[31:0]));

    // Release with an SPI frame starting at once
    u_checker.set_quiet(1'b0, "");
    u_checker.restart(1'b0, last_before + FRAME_BYTES / 2);
    fork
      rst_n = 1'b1;
      reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    join
    reg_expect(REG_CTRL, CTRL_RESET | CTRL_RUN, "CTRL written in the first frame after rst_n");
    reg_expect(REG_SYNC_THRESHOLD, 16'h0080, "SYNC_THRESHOLD after rst_n");
    reg_expect(REG_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after rst_n");
    reg_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after rst_n");
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT after rst_n");
    reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED, 16'h0000, "STATUS after rst_n");
    reg_read(REG_BUFFER_LEVEL, value);
    if (value > 16)
      fail($sformatf("BUFFER_LEVEL %0d shortly after rst_n with the engine running", value));
    u_checker.clock_checks = 1'b1;

    wait_lock(1'b1, 2.5 * FRAME_US, "after rst_n");
    wait_segments(3, 2.0 * FRAME_US, "after rst_n");
  endtask

  // RESET BY TRST_N
  task automatic test_reset_trst();
    logic [63:0] captured;

    start_watchdog(5.0 * FRAME_US);

    // Scan mode with the clocks stopped, left by trst_n
    u_tap.reset_by_trst();
    u_tap.load_ir(IR_SCAN_MODE);
    u_tap.shift_dr(1, 64'd1, captured);
    u_tap.reset_by_trst();
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail("IDCODE is not selected after trst_n in scan mode");

    start_traffic("traffic");
    reg_expect(REG_ID, CHIP_ID, "ID after leaving scan mode by trst_n");
    wait_segments(2, 3.0 * FRAME_US, "after the start");
    lock_must_hold = 1'b1;

    u_tap.load_ir(IR_BYPASS);
    fork
      tap_reset_in_shift();
      reg_expect(REG_ID, CHIP_ID, "ID read across trst_n");
    join
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE after trst_n in traffic reads 0x%08h", captured[31:0]));
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.shift_dr(29, 64'd0, captured);
    if (captured[1:0] !== 2'b00)
      fail("MBIST is not idle after trst_n");
    u_tap.reset_by_trst();

    wait_segments(3, FRAME_US, "after trst_n");
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT after trst_n");
    reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED | STATUS_DP_RESET, STATUS_LOCK | STATUS_TRAINED,
                      "STATUS after trst_n");
    lock_must_hold = 1'b0;
  endtask

  // OUTPUT WORD IN RESET
  // The soft reset clears the staging register, and the output registers take it at the next
  // out_clk edge, so out_data shows 0 and not the last byte
  task automatic expect_output_cleared(input string what);
    @(negedge out_clk);
    if (out_data !== 8'h00 || out_valid !== 1'b0)
      fail($sformatf("out_data 0x%02h out_valid %b %s, expected 0x00 and low", out_data, out_valid, what));
  endtask

  // FRAME POSITION UNDER SOFT RESET
  // RUN and SOFT_RESET reach CTRL by the same path, so commits exactly 15 slots apart put the soft reset
  // into the first cycle of slot 15 of a back-to-back run from a stocked buffer. The cycles on either
  // side are tried too. FRAME_POSITION must keep the position of a slot that ran, 14 or 15.
  localparam int CUT_SLOT = 15;

  task automatic check_position_under_soft_reset();
    realtime     start;
    realtime     commit;
    logic [15:0] position;

    for (int offset = -1; offset <= 1; offset++) begin
      reg_write(REG_CTRL, CTRL_RESET);
      u_adc.run_cycles(2 * CUT_SLOT + 10);
      wait_ns(500.0);
      @(negedge clk);
      start = $realtime;
      aligned_write(REG_CTRL, CTRL_RESET | CTRL_RUN, commit);
      #(start + (24 * CUT_SLOT + offset) * clk_period_ns - $realtime);
      aligned_write(REG_CTRL, CTRL_RESET | CTRL_RUN | CTRL_SOFT, commit);
      reg_read(REG_FRAME_POSITION, position);
      if (position != CUT_SLOT - 1 && position != CUT_SLOT)
        fail($sformatf("FRAME_POSITION %0d under a SOFT_RESET %0d cycles from the start of slot %0d, expected %0d or %0d",
                       position, offset, CUT_SLOT, CUT_SLOT - 1, CUT_SLOT));
    end
  endtask

  // SOFT RESET
  task automatic test_reset_soft();
    logic [15:0] value;
    logic [63:0] captured;
    int          last_before;

    start_watchdog(9.0 * FRAME_US);
    start_traffic("workload");
    reg_write(REG_SYNC_THRESHOLD, 16'h0078);
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_LOST);
    wait_segments(2, 3.0 * FRAME_US, "after the start");
    reg_write(REG_IRQ_STATUS, 16'h000F);

    // In traffic, held for longer than the buffer takes to fill
    wait_mid_burst(6);
    last_before = u_checker.last_index;
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN | CTRL_SOFT);
    wait_ns(60.0);
    u_checker.set_quiet(1'b1, "under SOFT_RESET");
    wait_ns(200.0);
    expect_output_cleared("under SOFT_RESET");
    if (lock !== 1'b0)
      fail("lock is high under SOFT_RESET");
    reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED | STATUS_DP_RESET, STATUS_DP_RESET,
                      "STATUS under SOFT_RESET");
    u_tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE under SOFT_RESET reads 0x%08h", captured[31:0]));
    wait_ns(BUFFER_SAMPLES * 90.0 + 5000.0);
    reg_expect(REG_BUFFER_LEVEL, 16'h0000, "BUFFER_LEVEL under SOFT_RESET");
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT under SOFT_RESET");
    reg_expect_masked(REG_IRQ_STATUS, IRQ_LOCK_LOST, 16'h0000, "LOCK_LOST under SOFT_RESET (a reset never sets it)");
    if (irq !== 1'b0)
      fail("irq is high under SOFT_RESET");
    reg_expect(REG_SYNC_THRESHOLD, 16'h0078, "SYNC_THRESHOLD kept under SOFT_RESET");
    reg_expect(REG_IRQ_ENABLE, IRQ_LOCK_LOST, "IRQ_ENABLE kept under SOFT_RESET");
    reg_expect(REG_CTRL, CTRL_RESET | CTRL_RUN | CTRL_SOFT, "CTRL kept under SOFT_RESET");

    // Release, then an access straight away
    u_checker.set_quiet(1'b0, "");
    u_checker.restart(1'b0, last_before + FRAME_BYTES / 2);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    reg_expect(REG_CTRL, CTRL_RESET | CTRL_RUN, "CTRL in the first frame after SOFT_RESET");
    reg_expect(REG_ID, CHIP_ID, "ID after SOFT_RESET");
    wait_lock(1'b1, 2.5 * FRAME_US, "after SOFT_RESET");
    wait_segments(2, 2.0 * FRAME_US, "after SOFT_RESET");

    // Again with adc_clk stopped, where the buffer must restart empty
    wait_mid_burst(10);
    u_adc.stop();
    wait_buffer_drained();
    last_before = u_checker.last_index;
    reg_write(REG_CTRL, CTRL_RESET | CTRL_SOFT);
    wait_ns(60.0);
    u_checker.set_quiet(1'b1, "under SOFT_RESET with adc_clk stopped");
    wait_ns(500.0);
    if (lock !== 1'b0)
      fail("lock is high under SOFT_RESET with adc_clk stopped");
    check_position_under_soft_reset();
    reg_write(REG_CTRL, CTRL_RESET);
    reg_expect(REG_BUFFER_LEVEL, 16'h0000, "BUFFER_LEVEL after SOFT_RESET with adc_clk stopped");
    u_adc.run_cycles(40);
    wait_ns(500.0);
    reg_read(REG_BUFFER_LEVEL, value);
    if (value < 32 || value > 40)
      fail($sformatf("BUFFER_LEVEL %0d after 40 fresh samples", value));
    u_checker.set_quiet(1'b0, "");
    u_checker.restart(1'b0, last_before + FRAME_BYTES / 2);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.start();
    wait_lock(1'b1, 2.5 * FRAME_US, "after SOFT_RESET with adc_clk stopped");
    wait_segments(2, 2.0 * FRAME_US, "after SOFT_RESET with adc_clk stopped");
    if (u_checker.alignments != 3)
      fail($sformatf("%0d alignments of the delivered bytes, expected 3", u_checker.alignments));
  endtask

  // MBIST IN TRAFFIC
  task automatic test_mbist_traffic();
    int      cycles;
    int      last_before;
    realtime started;

    start_watchdog(6.0 * FRAME_US);
    start_traffic("workload");
    wait_segments(2, 3.0 * FRAME_US, "after the start");
    wait_mid_burst(4);
    last_before = u_checker.last_index;
    mbist_start();
    started = u_tap.last_update_dr;
    fork
      mbist_finish(started, cycles);
      begin
        #(started + 24.0 * clk_period_ns - $realtime);
        u_checker.set_quiet(1'b1, "during MBIST");
        reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED | STATUS_DP_RESET, STATUS_DP_RESET,
                          "STATUS during MBIST");
        reg_expect(REG_ID, CHIP_ID, "ID during MBIST");
        reg_expect(REG_BUFFER_LEVEL, 16'h0000, "BUFFER_LEVEL during MBIST");
      end
    join
    $display("MBIST in traffic: %0d cycles", cycles);
    if (lock !== 1'b0)
      fail("lock is high after MBIST");
    expect_initial_tap(12, 1'b0, 1'b0, "right after MBIST");
    expect_initial_tap(11, 1'b0, 1'b0, "right after MBIST");
    expect_initial_tap(12, 1'b1, 1'b1, "right after MBIST");
    expect_initial_tap(13, 1'b1, 1'b0, "right after MBIST");
    mbist_stop();
    u_checker.set_quiet(1'b0, "");
    u_checker.restart(1'b0, last_before + FRAME_BYTES / 2);
    wait_lock(1'b1, 2.5 * FRAME_US, "after MBIST");
    wait_segments(2, 2.0 * FRAME_US, "after MBIST");
  endtask

  // ACQUISITION AND LOSS OF LOCK
  // Waits for irq and clears what it finds, since a training pass may show up on the way
  task automatic wait_irq_event(input logic [15:0] event_bits, input real limit_us, input string what);
    logic [15:0] status;
    realtime     deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      wait_irq(deadline > $realtime ? (deadline - $realtime) / 1000.0 : 0.0, what);
      reg_read(REG_IRQ_STATUS, status);
      if (status === 16'h0000 || (status & ~(event_bits | IRQ_TRAIN_DONE)) !== 16'h0000)
        fail($sformatf("IRQ_STATUS 0x%04h when irq rose %s", status, what));
      if ((status & IRQ_LOCK_GAINED) != 16'h0000 && lock !== 1'b1)
        fail("LOCK_GAINED is set while lock is low");
      if ((status & IRQ_LOCK_LOST) != 16'h0000 && lock !== 1'b0)
        fail("LOCK_LOST is set while lock is high");
      reg_write(REG_IRQ_STATUS, status);
      wait_cycles(4);
      if (irq !== 1'b0)
        fail($sformatf("irq stays high after clearing IRQ_STATUS %s", what));
      if ((status & event_bits) !== 16'h0000)
        break;
    end
  endtask

  task automatic test_acquire();
    logic [15:0] status;
    int          last_before;
    int          lock_pointer;
    int          needed;
    longint      noise_start;

    start_watchdog(9.0 * FRAME_US);
    load_case("acquire");
    power_up();
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_GAINED);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.start();

    // Lock, and a training pass that does not raise irq while disabled
    wait_irq_event(IRQ_LOCK_GAINED, 2.2 * FRAME_US, "for LOCK_GAINED");
    lock_pointer = u_adc.pointer;
    note($sformatf("LOCK_GAINED at ADC sample %0d", lock_pointer));
    reg_expect_masked(REG_STATUS, STATUS_LOCK, STATUS_LOCK, "STATUS after LOCK_GAINED");
    do begin
      reg_read(REG_STATUS, status);
      if (irq !== 1'b0)
        fail("irq rose with only LOCK_GAINED enabled");
    end while (!status[1] && lock === 1'b1);
    reg_expect_masked(REG_IRQ_STATUS, IRQ_TRAIN_DONE | IRQ_LOCK_GAINED, IRQ_TRAIN_DONE, "IRQ_STATUS after training");
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_GAINED | IRQ_LOCK_LOST | IRQ_TRAIN_DONE);
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq does not show a pending TRAIN_DONE once enabled");
    wait_irq_event(IRQ_TRAIN_DONE, 1.0, "for the first training pass");

    // Bytes across the next bank swap
    wait_segments(1, FRAME_US, "after training");
    wait_irq_event(IRQ_TRAIN_DONE, 1.1 * FRAME_US, "for the second training pass");
    wait_segments(2, FRAME_US, "after the second training pass");
    wait_mid_burst(16);

    // The new lock comes one pilot after the first pilot past the noise
    needed = lock_pointer + 2048 * ((u_adc.pointer - lock_pointer + 2047) / 2048 + 1) + 1400;
    if (u_adc.sample_count < needed)
      fail($sformatf("the acquire case holds %0d samples, and a new acquisition after the noise needs about %0d",
                     u_adc.sample_count, needed));

    // Noise for two frames and a part, so the pilots return at a new frame position
    last_before = u_checker.last_index;
    u_checker.restart(1'b1, 0);
    noise_start = u_adc.cycles;
    u_adc.set_noise(1'b1);
    note($sformatf("noise from ADC sample %0d, %0d bytes checked", u_adc.pointer, u_checker.bytes_checked));
    wait_irq_event(IRQ_LOCK_LOST, 2.1 * FRAME_US, "for LOCK_LOST");
    note($sformatf("LOCK_LOST after %0d noise samples", u_adc.cycles - noise_start));
    reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED, 16'h0000, "STATUS after LOCK_LOST");
    u_checker.restart(1'b0, last_before + 1);
    while (u_adc.cycles < noise_start + 2 * 2048 + 333)
      #(1000.0);
    u_adc.set_noise(1'b0);

    // New acquisition
    wait_irq_event(IRQ_LOCK_GAINED, 2.2 * FRAME_US, "for LOCK_GAINED after the noise");
    note($sformatf("LOCK_GAINED again at ADC sample %0d", u_adc.pointer));
    reg_expect_masked(REG_STATUS, STATUS_LOCK, STATUS_LOCK, "STATUS after the second LOCK_GAINED");
    wait_irq_event(IRQ_TRAIN_DONE, 1.2 * FRAME_US, "for TRAIN_DONE after the second lock");
    reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED, STATUS_LOCK | STATUS_TRAINED,
                      "STATUS after the second training pass");
    wait_segments(3, FRAME_US, "after the second lock");
    if (lock_rises != 2)
      fail($sformatf("lock rose %0d times, expected 2", lock_rises));
  endtask

  // OVERFLOW
  // Drops into a full buffer are counted exactly, so the count is taken on to 0x2000
  task automatic check_overflow_carry(input int count);
    u_adc.run_cycles(16'h2000 - count);
    wait_ns(300.0);
    reg_expect(REG_OVERFLOW_COUNT, 16'h2000, "OVERFLOW_COUNT after 8192 samples into a full buffer");
  endtask

  task automatic test_overflow();
    logic [15:0] level;
    logic [15:0] count;
    int          extra;

    start_watchdog(1100.0);
    power_up();
    reg_write(REG_IRQ_ENABLE, IRQ_OVERFLOW);
    u_adc.set_noise(1'b1);

    u_adc.run_cycles(200);
    wait_ns(300.0);
    reg_read(REG_BUFFER_LEVEL, level);
    // The first edges after a cold start go to the ADC domain's reset synchronizer and write pipeline
    if (level < 192 || level > 200)
      fail($sformatf("BUFFER_LEVEL %0d after 200 samples with RUN clear", level));
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT below capacity");
    reg_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS below capacity");
    if (irq !== 1'b0)
      fail("irq is high before an overflow");

    // Every sample beyond the capacity is dropped and counted once. A stopped adc_clk may hold
    // one accepted sample in the write pipeline that BUFFER_LEVEL does not show yet, so the
    // count from a partly filled buffer is the excess or one more, while from a full buffer it is exact.
    extra = 37;
    u_adc.run_cycles(BUFFER_SAMPLES - level + extra);
    wait_ns(300.0);
    reg_expect(REG_BUFFER_LEVEL, 16'(BUFFER_SAMPLES), "BUFFER_LEVEL after the overflow");
    reg_read(REG_OVERFLOW_COUNT, count);
    if (count != 16'(extra) && count != 16'(extra + 1))
      fail($sformatf("OVERFLOW_COUNT %0d after %0d samples beyond the capacity", count, extra));
    reg_write(REG_OVERFLOW_COUNT, 16'h0000);
    u_adc.run_cycles(50);
    wait_ns(300.0);
    reg_expect(REG_OVERFLOW_COUNT, 16'd50, "OVERFLOW_COUNT after 50 samples into a full buffer");
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, "IRQ_STATUS after the overflow");
    if (irq !== 1'b1)
      fail("irq is low with OVERFLOW set and enabled");
    check_overflow_carry(50);

    // Any write clears the count, and the status bit stays until its own write
    reg_write(REG_OVERFLOW_COUNT, 16'hBEEF);
    reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT after a write");
    if (irq !== 1'b1)
      fail("clearing OVERFLOW_COUNT cleared the interrupt");
    reg_write(REG_IRQ_STATUS, IRQ_OVERFLOW);
    reg_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after write-one-to-clear");
    if (irq !== 1'b0)
      fail("irq stays high after OVERFLOW was cleared");
    u_adc.run_cycles(5);
    wait_ns(300.0);
    reg_expect(REG_OVERFLOW_COUNT, 16'd5, "OVERFLOW_COUNT after five more samples");
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, "IRQ_STATUS after five more samples");

    // With RUN set nothing more is dropped, once the ADC side has seen the engine's first reads
    // through its pointer synchronizer
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.start();
    wait_ns(3000.0);
    reg_read(REG_OVERFLOW_COUNT, count);
    if (count < 16'd5 || count > 16'd8)
      fail($sformatf("OVERFLOW_COUNT %0d after restarting a full buffer, expected 5 and at most three more", count));
    wait_ns(20000.0);
    u_adc.stop();
    wait_buffer_drained();
    reg_expect(REG_OVERFLOW_COUNT, count, "OVERFLOW_COUNT while the engine keeps up");
    check_deep_drain();
  endtask

  // Fills the buffer past half its capacity from empty pointers, then drains it with adc_clk
  // stopped. The write pointer then sits in the upper half of its range while the level passes 128.
  task automatic check_deep_drain();
    logic [15:0] level;
    int          samples;

    reg_write(REG_CTRL, CTRL_RESET | CTRL_SOFT);
    reg_write(REG_CTRL, CTRL_RESET);
    samples = 140;
    u_adc.run_cycles(samples);
    wait_ns(300.0);

    // Up to four samples go to the capture's reset synchronizer, and two may not be shown yet
    reg_read(REG_BUFFER_LEVEL, level);
    if (level < samples - 6 || level > samples)
      fail($sformatf("BUFFER_LEVEL %0d after %0d samples following SOFT_RESET", level, samples));
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    wait_buffer_drained();
  endtask

  // WRITE-ONE-TO-CLEAR AGAINST A HARDWARE EVENT
  realtime irq_fall_time;
  realtime irq_rise_time;
  int      irq_falls;

  always @(negedge irq) begin
    irq_fall_time = $realtime;
    irq_falls++;
  end

  always @(posedge irq)
    irq_rise_time = $realtime;

  // SCK edges are put on falling core clock edges so that every synchronizer decision is repeatable.
  task automatic aligned_write(input logic [6:0] address, input logic [15:0] data, output realtime commit);
    u_spi.half_ns = 7.0 * clk_period_ns;
    u_spi.write(address, data);
    commit = u_spi.last_commit;
    u_spi.half_ns = 50.0;
  endtask

  task automatic aligned_drop(input realtime at);
    #(at - $realtime);
    u_adc.run_cycles(1);
  endtask

  task automatic test_collision();
    realtime     commit;
    realtime     edge_time;
    realtime     frame_start;
    int          write_latency;
    int          event_latency;
    int          falls_before;
    logic [15:0] count;
    int          counted [5];

    start_watchdog(600.0);
    irq_falls = 0;
    power_up();
    reg_write(REG_IRQ_ENABLE, IRQ_OVERFLOW);
    u_adc.set_noise(1'b1);
    u_adc.run_cycles(BUFFER_SAMPLES + 4);
    wait_ns(300.0);
    if (irq !== 1'b1)
      fail("no overflow interrupt with a full buffer");

    // Latency from the 24th rising SCK edge to irq falling
    @(negedge clk);
    aligned_write(REG_IRQ_STATUS, IRQ_OVERFLOW, commit);
    wait_ns(200.0);
    if (irq !== 1'b0)
      fail("irq did not fall after write-one-to-clear");
    write_latency = int'((irq_fall_time - commit) / clk_period_ns - 0.5);

    // Latency from the rising adc_clk edge of a dropped sample to irq rising
    @(negedge clk);
    edge_time = $realtime + 10.0 * clk_period_ns;
    aligned_drop(edge_time);
    wait_ns(300.0);
    if (irq !== 1'b1)
      fail("irq did not rise for a dropped sample");
    event_latency = int'((irq_rise_time - edge_time) / clk_period_ns - 0.5);
    $display("collision: write latency %0d, event latency %0d core cycles", write_latency, event_latency);

    // One cycle early, the same cycle and one cycle late
    for (int offset = -1; offset <= 1; offset++) begin
      if (irq !== 1'b1) begin
        u_adc.run_cycles(1);
        wait_ns(300.0);
      end
      falls_before = irq_falls;
      @(negedge clk);
      frame_start = $realtime;
      fork
        aligned_write(REG_IRQ_STATUS, IRQ_OVERFLOW, commit);
        aligned_drop(frame_start + 47.0 * 7.0 * clk_period_ns + (write_latency - event_latency + offset) * clk_period_ns);
      join
      wait_ns(300.0);
      case (offset)
        -1: if (irq !== 1'b0)
              fail("a drop one cycle before the clearing write survived it");
        0:  if (irq !== 1'b1 || irq_falls != falls_before)
              fail("write-one-to-clear won against a drop in the same core cycle");
        default: if (irq !== 1'b1 || irq_falls != falls_before + 1)
              fail("a drop one cycle after the clearing write did not set the bit again");
      endcase
    end
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, "IRQ_STATUS after the collisions");

    // The count under the same sweep. A drop before the clear is lost, and one from the same cycle on counts.
    for (int offset = -2; offset <= 2; offset++) begin
      @(negedge clk);
      frame_start = $realtime;
      fork
        aligned_write(REG_OVERFLOW_COUNT, 16'h0000, commit);
        aligned_drop(frame_start + 47.0 * 7.0 * clk_period_ns + (write_latency - event_latency + offset) * clk_period_ns);
      join
      wait_ns(300.0);
      reg_read(REG_OVERFLOW_COUNT, count);
      if (count > 1)
        fail($sformatf("OVERFLOW_COUNT %0d after one drop around its clear", count));
      counted[offset + 2] = count;
    end
    $display("collision: OVERFLOW_COUNT %0d %0d %0d %0d %0d for drops at -2 to +2 cycles", counted[0], counted[1],
             counted[2], counted[3], counted[4]);
    if (counted[0] != 0 || counted[2] != 1 || counted[3] != 1 || counted[4] != 1 || counted[1] > counted[2])
      fail("OVERFLOW_COUNT does not count a drop that meets the clearing write");
  endtask

  // CONTROL FIELDS
  task automatic test_controls();
    logic [15:0] status;
    logic [15:0] position;
    logic [15:0] later;
    realtime     deadline;

    start_watchdog(28.0 * FRAME_US);
    load_case("workload");
    power_up();

    // A threshold above the largest metric never detects a pilot
    reg_write(REG_SYNC_THRESHOLD, 16'h01FF);
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_GAINED);
    reg_write(REG_CTRL, (CTRL_RESET & ~CTRL_TRAIN) | CTRL_RUN);
    u_adc.start();
    wait_ns(1.15 * FRAME_US * 1000.0);
    if (lock !== 1'b0 || irq !== 1'b0)
      fail("a pilot was detected above the largest metric");

    // Lock without training delivers nothing
    reg_write(REG_SYNC_THRESHOLD, 16'h0080);
    wait_lock(1'b1, 2.2 * FRAME_US, "with the default threshold");
    reg_read(REG_FRAME_POSITION, position);
    wait_ns(2000.0);
    reg_read(REG_FRAME_POSITION, later);
    if (position > 1023 || later > 1023 || ((later - position) & 16'h03FF) < 22 || ((later - position) & 16'h03FF) > 28)
      fail($sformatf("FRAME_POSITION went from %0d to %0d in 4.5 us, about 25 symbols", position, later));
    deadline = $realtime + 1.1 * FRAME_US * 1000.0;
    while ($realtime < deadline) begin
      reg_read(REG_STATUS, status);
      if (status[1])
        fail("TRAINED is set with TRAIN_EN clear");
      wait_ns(20000.0);
    end
    reg_expect_masked(REG_IRQ_STATUS, IRQ_TRAIN_DONE, 16'h0000, "TRAIN_DONE with TRAIN_EN clear");
    if (u_checker.bytes_seen != 0)
      fail("bytes were delivered without a training pass");

    // Training resumes with TRAIN_EN, and its pass ends in the slot of frame position 276
    reg_write(REG_IRQ_STATUS, 16'h000F);
    reg_write(REG_IRQ_ENABLE, IRQ_TRAIN_DONE);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    wait_irq(1.1 * FRAME_US, "for TRAIN_DONE after TRAIN_EN was set");
    reg_read(REG_FRAME_POSITION, position);
    if (position < 276 || position > 292)
      fail($sformatf("FRAME_POSITION %0d just after TRAIN_DONE, expected shortly after 276", position));
    wait_segments(2, 1.8 * FRAME_US, "after TRAIN_EN was set");
    reg_expect_masked(REG_STATUS, STATUS_TRAINED | STATUS_LOCK, STATUS_TRAINED | STATUS_LOCK, "STATUS after training");

    u_adc.stop();
    check_search_restart();
    check_noisy();
    check_carrier();
    check_metric_reset();
  endtask

  // PILOT SEARCH AFTER A SOFT RESET
  localparam logic [63:0] TEMPLATE_I = 64'hFCE0_007F_FC3F_1C63;
  localparam logic [63:0] TEMPLATE_Q = 64'h61F0_7E1F_0F01_C706;
  localparam int          SEARCH_FILL_SAMPLES = 40;   // 20 slots at most, well inside the 31 of the window fill

  // The stimulus is 64 zeros and two copies of the template, one sample apart, on both antennas.
  // The capture drops up to four samples after the reset, so either copy may be the one that starts
  // on a slot boundary and gives the full metric of 256.
  task automatic check_search_restart();
    logic [39:0] words [$];
    logic [9:0]  sign_i;
    logic [9:0]  sign_q;
    logic [15:0] position;
    logic [15:0] later;

    repeat (64)
      words.push_back(40'd0);
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < 64; index++) begin
        sign_i = TEMPLATE_I[index] ? 10'h380 : 10'h080;
        sign_q = TEMPLATE_Q[index] ? 10'h380 : 10'h080;
        words.push_back({sign_i, sign_q, sign_i, sign_q});
      end
      words.push_back(40'd0);
    end
    repeat (8)
      words.push_back(40'd0);
    u_adc.load_words(words);

    // A zero threshold passes every metric, yet the stale window may not set a frame position
    reg_write(REG_SYNC_THRESHOLD, 16'h0000);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN | CTRL_SOFT);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.run_cycles(SEARCH_FILL_SAMPLES);
    wait_ns(1000.0);
    reg_read(REG_FRAME_POSITION, position);
    if (position > SEARCH_FILL_SAMPLES / 2 - 1)
      fail($sformatf("FRAME_POSITION %0d after %0d samples from SOFT_RESET, the window fill allows no peak yet",
                     position, SEARCH_FILL_SAMPLES));

    // Only a whole template reaches the largest metric. The last slot then lies 68 or 69 positions
    // past the first copy's pilot start, or 36 or 37 past the second's, because the last samples
    // may still wait in the capture with adc_clk stopped.
    reg_write(REG_SYNC_THRESHOLD, 16'h0100);
    u_adc.run_cycles(words.size() - 1 - SEARCH_FILL_SAMPLES);
    wait_ns(1000.0);
    reg_read(REG_FRAME_POSITION, later);
    $display("search restart: FRAME_POSITION %0d after the window fill, %0d after the template", position, later);
    if (later != 68 && later != 69 && later != 36 && later != 37)
      fail($sformatf("FRAME_POSITION %0d after the template at the largest threshold, expected 68, 69, 36 or 37",
                     later));
  endtask

  // EXACT DECISIONS AND TAPS AT LOW SNR
  localparam int          NOISY_DROPPED = 2;     // samples the capture drops after rst_n ends, with adc_clk stopped
  localparam int          NOISY_PASSES = 3;
  localparam int          TAP_WORDS = 48;        // 24 taps of each antenna
  localparam logic [15:0] CTRL_MU_4 = 16'h0050;  // TRAIN_EN with MU_SHIFT 4

  logic [31:0] model_taps [NOISY_PASSES * TAP_WORDS];

  // The snapshot is ready within 64 core cycles of the TAP_SELECT write, which is well before
  // the next frame takes its read data, so TAP_READY is not polled here.
  task automatic compare_taps(input int pass);
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    logic [31:0] expected;
    for (int word = 0; word < TAP_WORDS; word++) begin
      reg_write(REG_TAP_SELECT, {10'd0, 1'(word / 24), 5'(word % 24)});
      reg_read(REG_TAP_I, tap_i);
      reg_read(REG_TAP_Q, tap_q);
      expected = model_taps[pass * TAP_WORDS + word];
      if ({tap_i, tap_q} !== expected)
        fail($sformatf("after training pass %0d, active tap %0d of antenna %s reads %04h %04h, the model has %04h %04h",
                       pass + 1, word % 24, word < 24 ? "A" : "B", tap_i, tap_q, expected[31:16], expected[15:0]));
    end
  endtask

  // Resets the chip and lets it take the first samples of an exact case with the engine stopped.
  // With adc_clk stopped the last sample still waits in the pin registers and the one before
  // it reaches BUFFER_LEVEL only with the next edge, so 16 samples show as 14.
  task automatic start_exact_case(input string name);
    logic [15:0] level;
    u_adc.load({"tests/cases/", name, "/adc.hex"});
    u_checker.load_expected({"tests/cases/", name, "/expect.hex"});
    u_checker.clock_checks = 1'b0;
    power_up();
    u_adc.run_cycles(NOISY_DROPPED + 16);
    wait_ns(300.0);
    reg_read(REG_BUFFER_LEVEL, level);
    if (level != 16'd14)
      fail($sformatf("BUFFER_LEVEL %0d after %0d samples from reset, the %s case assumes %0d dropped", level,
                     NOISY_DROPPED + 16, name, NOISY_DROPPED));
  endtask

  // Runs to the end of the case and lets the last segment drain
  task automatic finish_exact_case(input string name);
    while (u_adc.pointer < u_adc.sample_count - 64)
      #(1000.0);
    u_adc.stop();
    wait_buffer_drained();
    wait_ns(30000.0);
    $display("%s: %0d of the model's %0d bytes compared exactly", name, u_checker.exact_index, u_checker.expect_count);
    if (u_checker.exact_index < u_checker.expect_count - 48)
      fail($sformatf("only %0d of the model's %0d bytes were delivered", u_checker.exact_index, u_checker.expect_count));
  endtask

  // The noisy case is compared byte for byte with the model's own decisions, errors included.
  // After each training pass the ADC clock is paused, which stops the engine, the active taps
  // are compared with the model's, and the step size is changed for the next pass as the model
  // did. The third pass runs with MU_SHIFT 4, which drives taps into saturation.
  task automatic check_noisy();
    for (int word = 0; word < NOISY_PASSES * TAP_WORDS; word++)
      model_taps[word] = 'x;
    $readmemh("tests/cases/noisy/taps.hex", model_taps);
    start_exact_case("noisy");

    reg_write(REG_IRQ_ENABLE, IRQ_TRAIN_DONE);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.start();
    for (int pass = 0; pass < NOISY_PASSES; pass++) begin
      wait_irq(pass == 0 ? 2.5 * FRAME_US : 1.1 * FRAME_US, $sformatf("for training pass %0d of the noisy case", pass + 1));
      u_adc.stop();
      reg_write(REG_IRQ_STATUS, 16'h000F);
      compare_taps(pass);
      if (pass == 1)
        reg_write(REG_CTRL, CTRL_MU_4 | CTRL_RUN);
      else
        reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
      u_adc.start();
    end

    finish_exact_case("noisy");
    if (lock_rises != 2)
      fail($sformatf("lock rose %0d times over both cases, expected 2", lock_rises));
  endtask

  // EXACT DECISIONS WITH NEARLY EQUAL PATH METRICS
  // The carrier case sends an unmodulated carrier in place of the data, so many paths keep nearly
  // equal metrics. The bytes then depend on the last bit of each antenna's output and on the
  // order in which equal states are compared, and they must still be the model's.
  task automatic check_carrier();
    start_exact_case("carrier");

    // The first pilot of the case gives a metric of exactly 192 and every later one more, so the model
    // delivers the same bytes at this threshold as at the default. At 193 its lock comes a frame later.
    reg_write(REG_SYNC_THRESHOLD, 16'd192);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.start();
    finish_exact_case("carrier");
  endtask

  // EXACT DECISIONS AFTER A RESET WITH METRICS LEFT
  // A constant input makes paths that never merge, so a path metric left over from before a reset
  // would change every later decision. Eight symbols before the second reset leave metrics of about
  // 20 to 70 in the trellis, which must all return to zero. Two more samples are sent because the
  // last two wait at the pins while adc_clk is stopped.
  localparam int CONSTANT_FIRST_SYMBOLS = 8;

  task automatic check_metric_reset();
    u_adc.load("tests/cases/constant/adc.hex");
    u_checker.load_expected("tests/cases/constant/expect.hex");
    u_checker.clock_checks = 1'b0;
    power_up();
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.run_cycles(NOISY_DROPPED + 2 * CONSTANT_FIRST_SYMBOLS + 2);
    wait_ns(2000.0);

    power_up();
    reg_write(REG_SYNC_THRESHOLD, 16'h0000);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.start();
    finish_exact_case("constant");
    if (u_checker.exact_index != u_checker.expect_count)
      fail($sformatf("%0d of the model's %0d bytes of the constant case were delivered", u_checker.exact_index,
                     u_checker.expect_count));
  endtask

endmodule
