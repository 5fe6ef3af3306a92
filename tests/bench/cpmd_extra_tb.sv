`timescale 1ns / 1ps

module cpmd_extra_tb;

  // REGISTER MAP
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

  localparam logic [15:0] CTRL_RESET     = 16'h0060;
  localparam logic [15:0] CTRL_RUN       = 16'h0001;
  localparam logic [15:0] CTRL_SOFT      = 16'h0002;
  localparam logic [15:0] CTRL_MU_7      = 16'h005C;   // TRAIN_EN with MU_SHIFT 7
  localparam logic [15:0] CTRL_MU_9      = 16'h0064;   // TRAIN_EN with MU_SHIFT 9
  localparam logic [15:0] STATUS_LOCK      = 16'h0001;
  localparam logic [15:0] STATUS_TRAINED   = 16'h0002;
  localparam logic [15:0] STATUS_DP_RESET  = 16'h0004;
  localparam logic [15:0] STATUS_TAP_READY = 16'h0008;
  localparam logic [15:0] IRQ_LOCK_GAINED  = 16'h0001;
  localparam logic [15:0] IRQ_LOCK_LOST    = 16'h0002;
  localparam logic [15:0] IRQ_TRAIN_DONE   = 16'h0008;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;

  // SIGNAL FORMAT
  localparam int  FRAME_SYMBOLS = 1024;
  localparam int  FRAME_SAMPLES = 2048;
  localparam int  TAPS = 24;
  localparam int  BUFFER_SAMPLES = 256;
  localparam real FRAME_US = 184.32;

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

  // SPI CAPTURE TIMES
  // A read takes its register after the 8th rising SCK edge of the frame
  int     sck_rises;
  longint capture_cycle;

  always @(negedge spi_cs_n)
    sck_rises = 0;

  always @(posedge spi_sck) begin
    sck_rises++;
    if (sck_rises == 8)
      capture_cycle = cycle;
  end

  // RUN STATE
  string test_name;
  bit    failed;

  initial begin
    rst_n = 1'b1;
    test_en = 1'b0;
    clk_enable = 1'b0;
    cycle = 0;
    sck_rises = 0;
    capture_cycle = 0;
    failed = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.2727;
    clk_period_ns = 2.0 * $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "symmetric";
    u_spi.clk_period_ns = clk_period_ns;
    u_checker.clk_period_ns = clk_period_ns;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  task automatic start_watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s did not finish within %.0f us", test_name, limit_us));
      end
    join_none
  endtask

  // COMMON SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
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

  // Resets the chip with adc_clk stopped, so the capture drops the first two samples
  task automatic power_up();
    clk_enable = 1'b1;
    u_tap.reset_by_trst();
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(100);
    u_spi.monitor_on = 1'b1;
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

  // TESTS
  initial begin
    #(0.001);
    case (test_name)
      "symmetric":        test_symmetric();
      "locked_peak":      test_locked_peak();
      "one_missed_pilot": test_one_missed_pilot();
      "first_check_missed": test_first_check_missed();
      "tap_select_reset": test_tap_select_reset();
      "slipped_pilot":    test_slipped_pilot();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    if (!(failed || u_adc.failed || u_spi.failed || u_tap.failed || u_checker.failed))
      $display("BENCH PASS");
    $finish;
  end

  // EQUAL ANTENNAS
  // With the same samples on both antennas, both start from the same taps and every update uses
  // the one combined error, so the two antennas must hold equal taps after any training pass.
  // The passes run with odd step sizes, which the main testbench never uses.
  task automatic read_active_tap(input int tap, input bit antenna, output logic [31:0] value);
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    reg_write(REG_TAP_SELECT, {10'd0, antenna, 5'(tap)});
    reg_read(REG_TAP_I, tap_i);
    reg_read(REG_TAP_Q, tap_q);
    value = {tap_i, tap_q};
  endtask

  task automatic compare_antennas(input int pass);
    logic [31:0] tap_a;
    logic [31:0] tap_b;
    logic [31:0] initial_tap;
    int          moved;
    moved = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      read_active_tap(tap, 1'b0, tap_a);
      read_active_tap(tap, 1'b1, tap_b);
      if (tap_a !== tap_b)
        fail($sformatf("after training pass %0d, active tap %0d reads %08h on antenna A and %08h on antenna B",
                       pass, tap, tap_a, tap_b));
      initial_tap = (tap == 12) ? 32'h2000_0000 : 32'h0000_0000;
      if (tap_a !== initial_tap)
        moved++;
    end
    $display("symmetric: pass %0d left %0d of %0d taps away from their initial values on both antennas", pass,
             moved, TAPS);
    if (moved == 0)
      fail($sformatf("training pass %0d moved no tap", pass));
  endtask

  task automatic test_symmetric();
    start_watchdog(8.0 * FRAME_US);
    u_adc.load("tests/cases/workload/adc.hex");
    for (int index = 0; index < u_adc.sample_count; index++)
      u_adc.samples[index][19:0] = u_adc.samples[index][39:20];
    power_up();
    reg_write(REG_IRQ_ENABLE, IRQ_TRAIN_DONE);
    reg_write(REG_CTRL, CTRL_MU_7 | CTRL_RUN);
    u_adc.start();

    // Pause the engine after each pass and read the taps
    wait_irq(3.0 * FRAME_US, "for the first training pass");
    u_adc.stop();
    reg_write(REG_IRQ_STATUS, IRQ_TRAIN_DONE);
    compare_antennas(1);

    reg_write(REG_CTRL, CTRL_MU_9 | CTRL_RUN);
    u_adc.start();
    wait_irq(1.2 * FRAME_US, "for the second training pass");
    u_adc.stop();
    compare_antennas(2);
  endtask

  // STRONGER PEAK WHILE LOCKED
  // Synthetic frames carry the pilot template at samples 4 to 67, with the signs of two samples
  // inverted on both antennas, which gives a metric of 240, and the lock check's second template
  // at samples 68 to 131. The third frame also carries the whole first template at sample 1004,
  // with a metric of 256. The frame position must keep counting through it, because a locked
  // search never moves the frame position.
  localparam logic [63:0] TEMPLATE_I = 64'hFCE0_007F_FC3F_1C63;
  localparam logic [63:0] TEMPLATE_Q = 64'h61F0_7E1F_0F01_C706;
  localparam logic [63:0] CHECK_I    = 64'h0000_787F_FC43_FE19;
  localparam logic [63:0] CHECK_Q    = 64'hFC00_E001_F1FF_0780;
  localparam int          LEAD_SAMPLES = 200;       // two of them are dropped after the reset
  localparam int          PILOT_START = 4;
  localparam int          STRONGER_START = 1004;
  localparam int          PEAK_THRESHOLD = 200;

  bit [31:0] noise_state = 32'h6C8E_9CF5;

  function automatic logic [9:0] level_of(input bit negative);
    return negative ? 10'h380 : 10'h080;
  endfunction

  function automatic logic [39:0] noise_word();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return {level_of(noise_state[0]), level_of(noise_state[1]), level_of(noise_state[2]), level_of(noise_state[3])};
  endfunction

  function automatic logic [39:0] template_word(input int index, input bit weakened);
    bit sign_i;
    bit sign_q;
    sign_i = TEMPLATE_I[index];
    sign_q = TEMPLATE_Q[index];
    if (weakened && (index == 10 || index == 40)) begin
      sign_i = !sign_i;
      sign_q = !sign_q;
    end
    return {level_of(sign_i), level_of(sign_q), level_of(sign_i), level_of(sign_q)};
  endfunction

  function automatic logic [39:0] check_word(input int index);
    return {level_of(CHECK_I[index]), level_of(CHECK_Q[index]), level_of(CHECK_I[index]), level_of(CHECK_Q[index])};
  endfunction

  // A frame numbered missing_frame carries noise in place of its pilot, and one numbered
  // missing_check in place of the lock check's second template.
  task automatic load_frames(input int frames, input int missing_frame = -1, input bit stronger = 1'b1,
                             input int missing_check = -1, input int lead = LEAD_SAMPLES);
    logic [39:0] words [$];
    repeat (lead)
      words.push_back(noise_word());
    for (int frame = 0; frame < frames; frame++) begin
      for (int sample = 0; sample < FRAME_SAMPLES; sample++) begin
        if (frame != missing_frame && sample >= PILOT_START && sample < PILOT_START + 64)
          words.push_back(template_word(sample - PILOT_START, 1'b1));
        else if (frame != missing_frame && frame != missing_check && sample >= PILOT_START + 64
                 && sample < PILOT_START + 128)
          words.push_back(check_word(sample - PILOT_START - 64));
        else if (stronger && frame == 2 && sample >= STRONGER_START && sample < STRONGER_START + 64)
          words.push_back(template_word(sample - STRONGER_START, 1'b0));
        else
          words.push_back(noise_word());
      end
    end
    u_adc.load_words(words);
  endtask

  // Feeds samples with adc_clk stopped between steps, so the engine stops at a known symbol
  task automatic advance(input int samples, input logic [15:0] from_position, output logic [15:0] position,
                         input string what);
    logic [15:0] expected;
    u_adc.run_cycles(samples);
    wait_buffer_drained();
    reg_read(REG_FRAME_POSITION, position);
    expected = 16'((int'(from_position) + samples / 2) % FRAME_SYMBOLS);
    $display("locked_peak: FRAME_POSITION %0d %s", position, what);
    if (position !== expected)
      fail($sformatf("FRAME_POSITION %0d %s, expected %0d, %0d symbols after %0d", position, what, expected,
                     samples / 2, from_position));
    if (lock !== 1'b1)
      fail($sformatf("lock is low %s", what));
  endtask

  task automatic test_locked_peak();
    logic [15:0] position;
    logic [15:0] later;
    logic [15:0] status;

    start_watchdog(6.0 * FRAME_US);
    load_frames(4);
    power_up();
    reg_write(REG_SYNC_THRESHOLD, 16'(PEAK_THRESHOLD));
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);

    // The first pilot sets the frame position and the second confirms it
    u_adc.run_cycles(LEAD_SAMPLES + FRAME_SAMPLES + 600);
    wait_buffer_drained();
    if (lock !== 1'b1)
      fail("no lock after the second pilot");
    reg_read(REG_FRAME_POSITION, position);
    $display("locked_peak: FRAME_POSITION %0d after the second pilot", position);

    // Past the stronger template in the third frame, then past the fourth pilot
    advance(FRAME_SAMPLES - 600 + 1400, position, later, "past the stronger template");
    advance(FRAME_SAMPLES - 1400 + 600, later, position, "past the fourth pilot");
    reg_read(REG_IRQ_STATUS, status);
    if ((status & IRQ_LOCK_LOST) != 16'h0000)
      fail("LOCK_LOST is set after the stronger template");
    reg_read(REG_STATUS, status);
    if ((status & STATUS_LOCK) == 16'h0000)
      fail("STATUS.LOCK is clear after the fourth pilot");
  endtask

  // TAP SELECTION ACROSS DATA PATH RESETS
  // A TAP_SELECT write made while the data path is held in reset is kept, and its snapshot must
  // follow once the hold ends, first after SOFT_RESET and then after the hold of a march.
  localparam int          SNAPSHOT_CYCLES = 64;
  localparam logic [15:0] SELECT_TAP_12_A = 16'h000C;
  localparam logic [15:0] SELECT_TAP_12_B = 16'h002C;
  localparam logic [15:0] INITIAL_TAP_12  = 16'h2000;

  task automatic expect_snapshot(input logic [15:0] tap_i, input logic [15:0] tap_q, input string what);
    reg_expect(REG_TAP_I, tap_i, {"TAP_I ", what});
    reg_expect(REG_TAP_Q, tap_q, {"TAP_Q ", what});
  endtask

  // SPI polling sees the fall of DP_RESET only to within one read, so TAP_READY is judged at the
  // first read taken more than 64 core cycles after one that already showed DP_RESET clear. Each
  // capture may lie a cycle later behind the synchronizers, hence the cycle in hand.
  task automatic wait_tap_ready(input real limit_us, input string what);
    logic [15:0] status;
    longint      clear_cycle;
    realtime     deadline;

    clear_cycle = -1;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & STATUS_DP_RESET) != 16'h0000) begin
        if (clear_cycle >= 0)
          fail($sformatf("DP_RESET is set again %s", what));
        if ($realtime > deadline)
          fail($sformatf("DP_RESET is still set %.0f us %s", limit_us, what));
      end else begin
        if (clear_cycle < 0)
          clear_cycle = capture_cycle;
        if ((status & STATUS_TAP_READY) != 16'h0000)
          break;
        if (capture_cycle > clear_cycle + SNAPSHOT_CYCLES + 1)
          fail($sformatf("TAP_READY is still 0 %0d core cycles after STATUS showed DP_RESET clear %s",
                         capture_cycle - clear_cycle, what));
      end
    end
    if (status !== STATUS_TAP_READY)
      fail($sformatf("STATUS 0x%04h once the snapshot is ready %s, expected 0x%04h", status, what,
                     STATUS_TAP_READY));
  endtask

  task automatic mbist_write_run(input bit run);
    logic [63:0] captured;
    u_tap.load_ir(IR_MBIST_CTRL);
    u_tap.shift_dr(1, 64'(run), captured);
  endtask

  task automatic mbist_read_status(output logic [28:0] status);
    logic [63:0] captured;
    u_tap.load_ir(IR_MBIST_STATUS);
    u_tap.shift_dr(29, 64'd0, captured);
    status = captured[28:0];
  endtask

  task automatic test_tap_select_reset();
    logic [28:0] mbist;
    int          polls;

    start_watchdog(400.0);
    power_up();

    // Snapshot out of reset
    reg_write(REG_TAP_SELECT, SELECT_TAP_12_A);
    reg_expect(REG_STATUS, STATUS_TAP_READY, "STATUS after a TAP_SELECT write");
    expect_snapshot(INITIAL_TAP_12, 16'h0000, "of active tap 12 of antenna A after reset");

    // Selection written under SOFT_RESET
    reg_write(REG_CTRL, CTRL_RESET | CTRL_SOFT);
    reg_write(REG_TAP_SELECT, SELECT_TAP_12_A);
    wait_cycles(128);
    reg_expect(REG_STATUS, STATUS_DP_RESET, "STATUS under SOFT_RESET after a TAP_SELECT write");
    reg_expect(REG_TAP_I, 16'h0000, "TAP_I under SOFT_RESET");
    reg_write(REG_CTRL, CTRL_RESET);
    wait_tap_ready(20.0, "after SOFT_RESET was cleared");
    expect_snapshot(INITIAL_TAP_12, 16'h0000, "of the selection written under SOFT_RESET");

    // Selection written during a march
    mbist_write_run(1'b1);
    reg_write(REG_TAP_SELECT, SELECT_TAP_12_B);
    mbist_read_status(mbist);
    if (mbist[1:0] !== 2'b01)
      fail($sformatf("MBIST_STATUS 0x%08h after the TAP_SELECT write, expected RUNNING", mbist));
    reg_expect(REG_STATUS, STATUS_DP_RESET, "STATUS during MBIST after a TAP_SELECT write");
    polls = 0;
    do begin
      mbist_read_status(mbist);
      polls++;
      if (polls > 100)
        fail("MBIST did not finish");
    end while (!mbist[1]);
    wait_tap_ready(20.0, "after the march");
    reg_expect(REG_TAP_SELECT, SELECT_TAP_12_B, "TAP_SELECT written during MBIST");
    expect_snapshot(INITIAL_TAP_12, 16'h0000, "of the selection written during MBIST");
    mbist_write_run(1'b0);
  endtask

  // SLIPPED PILOT
  // The slip case carries one noise-free signal on both antennas, with every pilot at the same
  // carrier phase. Samples are fed with adc_clk stopped until the engine stands at position 300 of
  // the frame after lock. The input buffers then fill with RUN clear and 161 samples are dropped,
  // which moves the stream by 80.5 symbols against the frame position. The window of position 33
  // then ends on pilot sample 228, whose metric of 144 still reaches the threshold, so the pilot
  // checks alone do not show that the frame position is wrong.
  localparam int SLIP_PILOT_SAMPLE = 100;     // ADC sample at which the first whole pilot arrives
  localparam int SLIP_DROPS = 161;
  localparam int RESET_DROPS = 2;             // dropped by the capture after rst_n with adc_clk stopped
  localparam int HELD_SAMPLES = 2;            // waiting in the capture while adc_clk is stopped
  localparam int SLIP_PILOT_SLOT = (SLIP_PILOT_SAMPLE - RESET_DROPS) / 2;
  localparam int RUN_POSITION = 300;

  longint case_start;                         // adc_clk cycles before the case

  // Feeds samples until the engine has run the slot of a frame position, with frames counted from
  // the first whole pilot
  task automatic run_to_position(input int frame, input int position);
    longint      target;
    logic [15:0] reached;
    target = RESET_DROPS + HELD_SAMPLES + 2 * (SLIP_PILOT_SLOT + FRAME_SYMBOLS * frame + position + 1);
    u_adc.run_cycles(int'(case_start + target - u_adc.cycles));
    wait_buffer_drained();
    reg_read(REG_FRAME_POSITION, reached);
    if (reached !== 16'(position))
      fail($sformatf("FRAME_POSITION %0d after %0d ADC samples, expected %0d", reached, target, position));
  endtask

  // The capture sees room that the engine freed while adc_clk was stopped only through its pointer
  // synchronizer, so a restart from full buffers drops a few more samples. Their number is taken
  // from a fill with noise before the case, and the case fill stops that many short of 161.
  task automatic measure_restart_drops(output int drops);
    logic [15:0] full_count;
    logic [15:0] count;

    u_adc.set_noise(1'b1);
    u_adc.run_cycles(BUFFER_SAMPLES + 8);
    #(300.0);
    reg_read(REG_OVERFLOW_COUNT, full_count);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    wait_buffer_drained();
    u_adc.run_cycles(8);
    #(300.0);
    reg_read(REG_OVERFLOW_COUNT, count);
    reg_write(REG_CTRL, CTRL_RESET);
    u_adc.set_noise(1'b0);
    drops = int'(count) - int'(full_count);
    $display("slipped_pilot: a restart from full buffers drops %0d samples", drops);
    if (drops > 3)
      fail($sformatf("a restart from full buffers dropped %0d samples, at most three are allowed", drops));
  endtask

  task automatic test_slipped_pilot();
    logic [15:0] count;
    logic [15:0] status;
    longint      drops_end;
    longint      deadline;
    int          restart_drops;
    int          last_before;
    int          segments;

    start_watchdog(12.0 * FRAME_US);
    power_up();
    measure_restart_drops(restart_drops);

    u_adc.load("tests/cases/slip/adc.hex");
    u_checker.load("tests/cases/slip/data.hex");
    power_up();
    case_start = u_adc.cycles;
    u_checker.byte_checks = 1'b1;
    u_checker.clock_checks = 1'b1;
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_LOST);
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);

    // Lock at position 33 of the second whole pilot
    run_to_position(1, 32);
    if (lock !== 1'b0)
      fail("lock is high before position 33 of the second whole pilot");
    run_to_position(1, 33);
    if (lock !== 1'b1)
      fail("lock is low after position 33 of the second whole pilot");
    reg_expect(REG_IRQ_STATUS, IRQ_LOCK_GAINED, "IRQ_STATUS after the first lock");
    reg_write(REG_IRQ_STATUS, IRQ_LOCK_GAINED);

    // Bytes after the first training pass
    run_to_position(2, RUN_POSITION);
    reg_expect(REG_STATUS, STATUS_LOCK | STATUS_TRAINED, "STATUS before the slip");
    reg_expect(REG_BUFFER_LEVEL, 16'h0000, "BUFFER_LEVEL before the slip");
    $display("slipped_pilot: %0d segments checked before the slip", u_checker.segments_checked);
    if (u_checker.segments_checked < 8)
      fail($sformatf("%0d segments checked before the slip, expected at least 8", u_checker.segments_checked));

    // Fill and drop
    reg_write(REG_CTRL, CTRL_RESET);
    last_before = u_checker.last_index;
    u_checker.restart(1'b1, 0);
    u_adc.run_cycles(BUFFER_SAMPLES + 8);
    #(300.0);
    reg_expect(REG_BUFFER_LEVEL, 16'(BUFFER_SAMPLES), "BUFFER_LEVEL after the fill");
    reg_read(REG_OVERFLOW_COUNT, count);
    $display("slipped_pilot: %0d dropped when the buffers were first seen full", count);
    u_adc.run_cycles(SLIP_DROPS - restart_drops - int'(count));
    #(300.0);
    reg_expect(REG_OVERFLOW_COUNT, 16'(SLIP_DROPS - restart_drops), "OVERFLOW_COUNT after the fill");

    // Restart
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    wait_buffer_drained();
    u_adc.start();
    drops_end = u_adc.cycles + restart_drops;
    #(2000.0);
    reg_expect(REG_OVERFLOW_COUNT, 16'(SLIP_DROPS), "OVERFLOW_COUNT after the restart");

    // LOCK_LOST within two frames
    while (irq !== 1'b1) begin
      if (u_adc.cycles > drops_end + 2 * FRAME_SAMPLES)
        fail($sformatf("LOCK_LOST is not set %0d samples after %0d drops while locked (lock %b, %0d bytes unmatched)",
                       2 * FRAME_SAMPLES, SLIP_DROPS, lock, u_checker.bytes_discarded));
      #(200.0);
    end
    $display("slipped_pilot: LOCK_LOST %0d samples after the drops", u_adc.cycles - drops_end);
    reg_read(REG_IRQ_STATUS, status);
    if ((status & IRQ_LOCK_LOST) == 16'h0000)
      fail($sformatf("irq rose with IRQ_STATUS 0x%04h, expected LOCK_LOST", status));
    if (lock !== 1'b0)
      fail("lock is high with LOCK_LOST set");
    reg_write(REG_IRQ_STATUS, 16'h000F);
    u_checker.restart(1'b0, last_before + 1);

    // New lock and its bytes
    deadline = u_adc.cycles + 5 * FRAME_SAMPLES / 2;
    while (lock !== 1'b1) begin
      if (u_adc.cycles > deadline)
        fail("lock did not return within 2.5 frames of LOCK_LOST");
      #(200.0);
    end
    $display("slipped_pilot: lock again %0d samples after the drops", u_adc.cycles - drops_end);
    segments = u_checker.segments_checked;
    deadline = u_adc.cycles + 3 * FRAME_SAMPLES / 2;
    while (u_checker.segments_checked < segments + 3) begin
      if (u_adc.cycles > deadline)
        fail("three checked segments did not follow within 1.5 frames of the new lock");
      #(200.0);
    end
    u_adc.stop();
    reg_expect(REG_STATUS, STATUS_LOCK | STATUS_TRAINED, "STATUS after the new lock");
    reg_expect(REG_OVERFLOW_COUNT, 16'(SLIP_DROPS), "OVERFLOW_COUNT at the end");
  endtask

  // ONE MISSED PILOT
  // The fourth pilot of the synthetic frames is missing. One miss after a hit must keep the lock,
  // because only a second miss in a row clears it.
  task automatic test_one_missed_pilot();
    logic [15:0] status;

    start_watchdog(8.0 * FRAME_US);
    load_frames(6, 3, 1'b0);
    power_up();
    reg_write(REG_SYNC_THRESHOLD, 16'(PEAK_THRESHOLD));
    reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
    u_adc.run_cycles(LEAD_SAMPLES + 6 * FRAME_SAMPLES - 200);
    wait_buffer_drained();
    if (lock !== 1'b1)
      fail("lock is low after one missed pilot");
    reg_read(REG_IRQ_STATUS, status);
    if ((status & IRQ_LOCK_LOST) != 16'h0000)
      fail("LOCK_LOST is set after one missed pilot");
    reg_read(REG_STATUS, status);
    if ((status & STATUS_LOCK) == 16'h0000)
      fail("STATUS.LOCK is clear after one missed pilot");
  endtask

  // FIRST CHECK MISSED
  // The frame in which lock is gained lacks the second template, so the first check of the lock is
  // a miss, which must keep the lock. The run is made twice, the second with one symbol more before
  // the first pilot, so that the slots before that check differ in number by one.
  task automatic test_first_check_missed();
    logic [15:0] status;

    start_watchdog(12.0 * FRAME_US);
    for (int extra = 0; extra < 2; extra++) begin
      load_frames(4, -1, 1'b0, 1, LEAD_SAMPLES + 2 * extra);
      power_up();
      reg_write(REG_SYNC_THRESHOLD, 16'(PEAK_THRESHOLD));
      reg_write(REG_CTRL, CTRL_RESET | CTRL_RUN);
      u_adc.run_cycles(LEAD_SAMPLES + 2 * extra + 4 * FRAME_SAMPLES - 200);
      wait_buffer_drained();
      reg_read(REG_IRQ_STATUS, status);
      if ((status & IRQ_LOCK_LOST) != 16'h0000)
        fail($sformatf("LOCK_LOST is set after a missed first check (run %0d)", extra));
      if (lock !== 1'b1)
        fail($sformatf("lock is low after a missed first check (run %0d)", extra));
    end
  endtask

endmodule
