diff -ruN a/tb/cpmd_tb.sv b/tb/cpmd_tb.sv
--- a/tb/cpmd_tb.sv	2026-12-21 04:54:45.618143675 +0000
+++ b/tb/cpmd_tb.sv	2026-12-21 04:54:45.620733869 +0000
@@ -197,12 +197,12 @@
 
   always @(posedge clk) begin
     if (reset_checks && rst_n === 1'b0 && cycle > reset_fall_cycle + 2) begin
-      if (out_valid !== 1'b0 || lock !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0)
-        fail($sformatf("outputs not quiet while rst_n is low: out_valid %b lock %b irq %b spi_miso %b",
+      if (out_valid !== 1'b0 || lock !== 1'b0 || irq !== 1'b0 || (u_spi.from_chip() && spi_miso !== 1'b1))
+        fail($sformatf("outputs not quiet while rst_n is low: out_valid %b lock %b irq %b spi_miso %b (released reads 1)",
                        out_valid, lock, irq, spi_miso));
     end
     if (reset_checks && rst_n === 1'b1 && cycle > reset_fall_cycle + 200) begin
-      if ($isunknown({out_valid, lock, irq, spi_miso}))
+      if ($isunknown({out_valid, lock, irq}) || (u_spi.from_chip() && $isunknown(spi_miso)))
         fail("a control output is unknown after reset");
     end
   end
@@ -455,6 +455,8 @@
     $display("%s: %0d bytes delivered, %0d checked in %0d segments, %0d SPI frames, worst MISO delay %.1f ns",
              test_name, u_checker.bytes_seen, u_checker.bytes_checked, u_checker.segments_checked, u_spi.frames,
              u_spi.worst_miso_delay);
+    $display("%s: spi_miso handed over %0d times, taken at most %.1f ns after spi_cs_n fell", test_name,
+             u_spi.handovers, u_spi.worst_enable_delay);
     if (!(failed || u_adc.failed || u_spi.failed || u_tap.failed || u_checker.failed))
       $display("BENCH PASS");
     $finish;
@@ -647,6 +649,7 @@
 
     // RUN written in scan mode holds MBIST at RUNNING, for longer than a whole test takes
     set_scan_mode(1'b1);
+    u_spi.expect_released("in scan mode with spi_cs_n high");
     mbist_start();
     started = u_tap.last_update_dr;
     u_tap.load_ir(IR_MBIST_STATUS);
@@ -786,10 +789,34 @@
     if (captured[31:0] !== IDCODE)
       fail($sformatf("IDCODE after trst_n in a shift reads 0x%08h", captured[31:0]));
 
+    // Pause-IR and Exit2-IR, which no instruction load passes
+    tap_walk_ir_states();
+    u_tap.load_ir(IR_IDCODE);
+    u_tap.shift_dr(32, 64'd0, captured);
+    if (captured[31:0] !== IDCODE)
+      fail($sformatf("IDCODE after a walk through the IR states reads 0x%08h", captured[31:0]));
+
     // The core keeps working beside the TAP
     reg_expect(REG_ID, CHIP_ID, "ID beside TAP traffic");
     if (u_tap.tdo_edges < 100)
       fail("tdo toggled too rarely to judge its timing");
+    u_tap.check_line_coverage();
+  endtask
+
+  // Shift-IR, Exit1-IR, Pause-IR, Exit2-IR, Shift-IR again and Update-IR, loading BYPASS
+  task automatic tap_walk_ir_states();
+    logic unused;
+    u_tap.clocks(1'b1, 2);
+    u_tap.clocks(1'b0, 1);
+    for (int bit_number = 0; bit_number < 2; bit_number++)
+      u_tap.clock(1'b0, 1'b1, unused);
+    u_tap.clock(1'b1, 1'b1, unused);
+    u_tap.clocks(1'b0, 3);
+    u_tap.clocks(1'b1, 1);
+    u_tap.clock(1'b0, 1'b1, unused);
+    u_tap.clock(1'b1, 1'b1, unused);
+    u_tap.clocks(1'b1, 1);
+    u_tap.clocks(1'b0, 1);
   endtask
 
   task automatic tap_shift_with_pause(output logic [63:0] captured);
@@ -914,6 +941,7 @@
 
     // Aborted and long frames
     test_spi_frames();
+    test_spi_clock_stopped();
 
     // Write-one-to-clear, clear-on-write and the interrupt pin
     u_adc.set_noise(1'b1);
@@ -974,9 +1002,57 @@
     reg_write(REG_SYNC_THRESHOLD, 16'h0080);
   endtask
 
+  // MISO WITH CLK STOPPED
+  // A read of ID is cut in its data phase, where the chip drives bit 14 high, and the clock stops
+  // there. The synchronized select then keeps its last value, so selecting the chip again drives
+  // the line at once, while a select that no clock edge has seen since the chip was released
+  // must leave the line free.
+  task automatic stop_clock();
+    wait_cycles(1);
+    clk_enable = 1'b0;
+    wait_ns(10.0 * clk_period_ns);
+  endtask
+
+  task automatic test_spi_clock_stopped();
+    logic [15:0] value;
+
+    u_spi.open_frame(1'b1, REG_ID, 16'h0000, 9, value);
+    if (value[15] !== 1'b1)
+      fail("bit 15 of ID was not read before the clock stopped");
+    wait_cycles(6);
+    stop_clock();
+    u_spi.expect_driven(1'b1, "with clk stopped in the data phase of a read");
+    u_spi.close_frame();
+
+    spi_cs_n_only(1'b0);
+    u_spi.expect_driven(1'b1, "when selected again after a frame cut by the stopped clk");
+    spi_cs_n_only(1'b1);
+    clk_enable = 1'b1;
+    wait_cycles(10);
+
+    stop_clock();
+    spi_cs_n_only(1'b0);
+    wait_ns(20.0 * clk_period_ns);
+    u_spi.expect_released("when selected with clk stopped");
+    spi_cs_n_only(1'b1);
+    clk_enable = 1'b1;
+    wait_cycles(10);
+    reg_expect(REG_ID, CHIP_ID, "ID in the first frame after clk restarted");
+  endtask
+
+  // Moves spi_cs_n with no SCK edge, as the master does on an empty frame
+  task automatic spi_cs_n_only(input logic level);
+    if (level)
+      u_spi.deselect();
+    else
+      u_spi.select();
+    wait_ns(5.0);
+  endtask
+
   // RESET BY RST_N
   task automatic test_reset_rst();
     logic [15:0] value;
+    logic [63:0] captured;
     int          last_before;
 
     start_watchdog(8.0 * FRAME_US);
@@ -987,11 +1063,12 @@
     if (lock !== 1'b1 || irq !== 1'b1)
       fail("lock and irq should be high before the reset");
 
-    // Assert in the middle of a burst and of a read frame
+    // Assert in the middle of a burst, of a read frame and of a TAP shift
     wait_mid_burst(6);
     last_before = u_checker.last_index;
     fork
       u_spi.read(REG_ID, value);
+      u_tap.shift_dr(32, 64'd0, captured);
       begin
         #(30.0 * u_spi.half_ns + 1.3);
         u_checker.clock_checks = 1'b0;
@@ -999,13 +1076,17 @@
         u_checker.set_quiet(1'b1, "while rst_n is low");
       end
     join
+    if (captured[31:0] !== IDCODE)
+      fail($sformatf("IDCODE shifted across the fall of rst_n reads 0x%08h", captured[31:0]));
 
-    // SPI is ignored in reset
+    // SPI is ignored in reset, with the line released, and the TAP keeps working
     reg_write(REG_SYNC_THRESHOLD, 16'h0123);
     reg_read(REG_ID, value);
-    if (value !== 16'h0000)
-      fail($sformatf("a read in reset returned 0x%04h", value));
-    wait_ns(1500.0);
+    if (value !== 16'hFFFF)
+      fail($sformatf("a read in reset returned 0x%04h, expected the pull-up's 0xFFFF", value));
+    u_tap.shift_dr(32, 64'd0, captured);
+    if (captured[31:0] !== IDCODE)
+      fail($sformatf("IDCODE while rst_n is low reads 0x%08h", captured[31:0]));
 
     // Release with an SPI frame starting at once
     u_checker.set_quiet(1'b0, "");
@@ -1050,7 +1131,10 @@
     lock_must_hold = 1'b1;
 
     u_tap.load_ir(IR_BYPASS);
-    tap_reset_in_shift();
+    fork
+      tap_reset_in_shift();
+      reg_expect(REG_ID, CHIP_ID, "ID read across trst_n");
+    join
     u_tap.shift_dr(32, 64'd0, captured);
     if (captured[31:0] !== IDCODE)
       fail($sformatf("IDCODE after trst_n in traffic reads 0x%08h", captured[31:0]));
@@ -1106,6 +1190,7 @@
   // SOFT RESET
   task automatic test_reset_soft();
     logic [15:0] value;
+    logic [63:0] captured;
     int          last_before;
 
     start_watchdog(9.0 * FRAME_US);
@@ -1127,6 +1212,9 @@
       fail("lock is high under SOFT_RESET");
     reg_expect_masked(REG_STATUS, STATUS_LOCK | STATUS_TRAINED | STATUS_DP_RESET, STATUS_DP_RESET,
                       "STATUS under SOFT_RESET");
+    u_tap.shift_dr(32, 64'd0, captured);
+    if (captured[31:0] !== IDCODE)
+      fail($sformatf("IDCODE under SOFT_RESET reads 0x%08h", captured[31:0]));
     wait_ns(BUFFER_SAMPLES * 90.0 + 5000.0);
     reg_expect(REG_BUFFER_LEVEL, 16'h0000, "BUFFER_LEVEL under SOFT_RESET");
     reg_expect(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT under SOFT_RESET");
diff -ruN a/tb/spi_master.sv b/tb/spi_master.sv
--- a/tb/spi_master.sv	2026-12-21 04:54:45.623224636 +0000
+++ b/tb/spi_master.sv	2026-12-21 04:54:45.625541819 +0000
@@ -5,7 +5,7 @@
   output logic spi_sck,
   output logic spi_cs_n,
   output logic spi_mosi,
-  input  logic spi_miso
+  inout  wire  spi_miso
 );
 
   // The master samples MISO 50 ns after the falling SCK edge at 10 MHz. The chip may take
@@ -13,16 +13,43 @@
   // board and the master's setup time.
   localparam int MISO_BUDGET_CYCLES = 5;
 
+  // The chip takes the line once its synchronized select has followed spi_cs_n, at most three
+  // core cycles after the fall, and its reset synchronizer adds two cycles after rst_n rises.
+  localparam int  ENABLE_CYCLES = 3;
+  localparam int  RESET_RELEASE_CYCLES = 2;
+  localparam real RELEASE_CHECK_NS = 1.0;       // inside the pad's disable time
+  localparam real PROBE_LEAD_NS = 2.0;          // before each rising SCK edge
+
+  typedef enum logic [1:0] {LINE_RELEASED, LINE_LOW, LINE_HIGH, LINE_UNKNOWN} line_state_t;
+
   real     half_ns;                      // SCK high and low time
   real     clk_period_ns;
   bit      monitor_on;
   realtime last_sck_fall;
+  realtime last_cs_fall;
   realtime last_cs_rise;
+  realtime last_rst_rise;
   realtime last_commit;                  // 24th rising edge of the last frame
   realtime worst_miso_delay;
+  realtime worst_enable_delay;
   int      frames;
+  int      handovers;
   bit      failed;
 
+  // SHARED MISO LINE
+  // A second slave shares the line, and a pull-up holds it high while nobody drives it. A
+  // released line reads high, so the probe pulls it low for a moment to tell it from one that
+  // the chip drives high. Two-state simulation gives a driven high there, four-state an X.
+  logic    other_cs_n;                   // select of the second slave
+  logic    other_data;
+  logic    probe_low;
+  bit      borrowed;                     // the second slave or the probe drives the line
+  realtime borrow_end;
+
+  assign spi_miso = other_cs_n ? 1'bz : other_data;
+  assign spi_miso = probe_low ? 1'b0 : 1'bz;
+  pullup (spi_miso);
+
   initial begin
     spi_sck = 1'b0;
     spi_cs_n = 1'b1;
@@ -31,11 +58,20 @@
     clk_period_ns = 7.2727;
     monitor_on = 1'b0;
     last_sck_fall = 0;
+    last_cs_fall = 0;
     last_cs_rise = 0;
+    last_rst_rise = 0;
     last_commit = 0;
     worst_miso_delay = 0;
+    worst_enable_delay = 0;
     frames = 0;
+    handovers = 0;
     failed = 1'b0;
+    other_cs_n = 1'b1;
+    other_data = 1'b0;
+    probe_low = 1'b0;
+    borrowed = 1'b0;
+    borrow_end = -1.0;
   end
 
   task automatic fail(input string message);
@@ -45,22 +81,113 @@
     wait (1'b0);
   endtask
 
+  function automatic bit from_chip();
+    return !borrowed && $realtime != borrow_end;
+  endfunction
+
+  task automatic probe(output line_state_t line_state);
+    logic idle_level;
+    logic pulled_level;
+    wait (!borrowed);
+    borrowed = 1'b1;
+    idle_level = spi_miso;
+    probe_low = 1'b1;
+    #(0.5);
+    pulled_level = spi_miso;
+    borrow_end = $realtime;
+    probe_low = 1'b0;
+    borrowed = 1'b0;
+    #(0.5);
+    if (idle_level === 1'b1 && pulled_level === 1'b0)
+      line_state = LINE_RELEASED;
+    else if (idle_level === 1'b0 && pulled_level === 1'b0)
+      line_state = LINE_LOW;
+    else if (idle_level === 1'b1 && pulled_level !== 1'b0)
+      line_state = LINE_HIGH;
+    else
+      line_state = LINE_UNKNOWN;
+  endtask
+
+  task automatic expect_released(input string what);
+    line_state_t line_state;
+    probe(line_state);
+    if (line_state != LINE_RELEASED)
+      fail($sformatf("spi_miso is not released %s (%s)", what, line_state.name()));
+  endtask
+
+  task automatic expect_driven(input logic level, input string what);
+    line_state_t line_state;
+    line_state_t expected;
+    expected = level ? LINE_HIGH : LINE_LOW;
+    probe(line_state);
+    if (line_state != expected)
+      fail($sformatf("spi_miso is %s %s, expected %s", line_state.name(), what, expected.name()));
+  endtask
+
+  // The chip must drive the line from this time on, while it stays selected and out of reset
+  function automatic realtime enable_deadline();
+    realtime select_seen;
+    select_seen = last_cs_fall;
+    if (last_rst_rise + RESET_RELEASE_CYCLES * clk_period_ns > select_seen)
+      select_seen = last_rst_rise + RESET_RELEASE_CYCLES * clk_period_ns;
+    return select_seen + ENABLE_CYCLES * clk_period_ns;
+  endfunction
+
+  // The second slave is selected right after the chip and drives a low and then a high level
+  task automatic hand_over();
+    borrowed = 1'b1;
+    other_data = 1'b0;
+    other_cs_n = 1'b0;
+    #(4.0);
+    if (spi_miso !== 1'b0)
+      fail($sformatf("spi_miso reads %b while the second slave drives it low after the chip's frame", spi_miso));
+    other_data = 1'b1;
+    #(4.0);
+    if (spi_miso !== 1'b1)
+      fail($sformatf("spi_miso reads %b while the second slave drives it high after the chip's frame", spi_miso));
+    borrow_end = $realtime;
+    other_cs_n = 1'b1;
+    borrowed = 1'b0;
+    #(1.0);
+    handovers++;
+  endtask
+
   // MISO TIMING
   always @(negedge spi_sck)
     last_sck_fall = $realtime;
 
+  always @(negedge spi_cs_n)
+    last_cs_fall = $realtime;
+
   always @(posedge spi_cs_n)
     last_cs_rise = $realtime;
 
+  always @(posedge rst_n)
+    last_rst_rise = $realtime;
+
+  // rst_n releases the line without waiting for a clk edge, also in the middle of a frame
+  always @(negedge rst_n) begin
+    #(RELEASE_CHECK_NS);
+    if (monitor_on && rst_n === 1'b0)
+      expect_released("after rst_n fell");
+  end
+
   always @(spi_miso) begin
-    if (monitor_on) begin
+    if (monitor_on && from_chip()) begin
       if (rst_n !== 1'b1) begin
-        if (spi_miso !== 1'b0)
-          fail("spi_miso is not low while rst_n is low");
+        if (spi_miso !== 1'b1)
+          fail("spi_miso is driven while rst_n is low");
+      end else if (spi_cs_n !== 1'b0) begin
+        if (spi_miso !== 1'b1)
+          fail("spi_miso is driven while spi_cs_n is high");
+      end else if (spi_miso === 1'b0 && $realtime <= enable_deadline() + 0.01 &&
+                   $realtime - last_cs_fall > RELEASE_CHECK_NS) begin
+        if ($realtime - last_cs_fall > worst_enable_delay)
+          worst_enable_delay = $realtime - last_cs_fall;
       end else if ($realtime - last_sck_fall <= MISO_BUDGET_CYCLES * clk_period_ns) begin
         if ($realtime - last_sck_fall > worst_miso_delay)
           worst_miso_delay = $realtime - last_sck_fall;
-      end else if (!(spi_miso === 1'b0 && $realtime - last_cs_rise <= MISO_BUDGET_CYCLES * clk_period_ns)) begin
+      end else begin
         fail($sformatf("spi_miso changed %.1f ns after the last falling SCK edge, over the budget of %0d core cycles",
                        $realtime - last_sck_fall, MISO_BUDGET_CYCLES));
       end
@@ -68,38 +195,142 @@
   end
 
   // FRAMES
-  // A frame of any length. A read captures MISO on the rising edges 9 to 24.
-  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
-                       input int edges, output logic [15:0] read_data);
+  // A frame of any length. A read captures MISO on the rising edges 9 to 24. An open frame leaves
+  // the chip selected after the last edge, and closing it ends the frame.
+  task automatic run_open_frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
+                                input int edges, output logic [15:0] read_data);
     logic [23:0] shift;
+    realtime     half_start;
+    line_state_t line_state;
+    bit          data_phase;
 
     shift = {read, address, read ? 16'h0000 : write_data};
     read_data = '0;
-    if (spi_miso !== 1'b0 && rst_n === 1'b1)
-      fail("spi_miso is not low before the frame");
+    expect_released("before the frame");
+    half_start = $realtime;
     spi_cs_n = 1'b0;
+    spi_mosi = shift[23];
+    check_select();
     for (int edge_number = 1; edge_number <= edges; edge_number++) begin
-      spi_mosi = edge_number <= 24 ? shift[24 - edge_number] : 1'b1;
-      #(half_ns);
+      if (edge_number > 1) begin
+        half_start = $realtime;
+        spi_mosi = edge_number <= 24 ? shift[24 - edge_number] : 1'b1;
+      end
+      #(half_start + half_ns - PROBE_LEAD_NS - $realtime);
+      probe(line_state);
+      #(half_start + half_ns - $realtime);
       spi_sck = 1'b1;
       if (edge_number == 24)
         last_commit = $realtime;
-      if (read && edge_number >= 9 && edge_number <= 24)
+      data_phase = read && edge_number >= 9 && edge_number <= 24;
+      if (line_state == LINE_UNKNOWN)
+        fail($sformatf("spi_miso is unknown at rising edge %0d", edge_number));
+      if (rst_n !== 1'b1) begin
+        if (line_state != LINE_RELEASED)
+          fail($sformatf("spi_miso is driven at rising edge %0d while rst_n is low", edge_number));
+      end else if ($realtime - PROBE_LEAD_NS > enable_deadline()) begin
+        if (line_state == LINE_RELEASED)
+          fail($sformatf("spi_miso is released at rising edge %0d of a frame", edge_number));
+        else if (!data_phase && line_state != LINE_LOW)
+          fail($sformatf("spi_miso is high at rising edge %0d, outside the data phase of a read", edge_number));
+      end
+      if (data_phase)
         read_data[24 - edge_number] = spi_miso;
-      else if (spi_miso !== 1'b0)
-        fail($sformatf("spi_miso is high at rising edge %0d, outside the data phase of a read", edge_number));
       #(half_ns);
       spi_sck = 1'b0;
     end
-    #(half_ns);
+  endtask
+
+  // The line stays released until the synchronized select follows spi_cs_n, two to three core
+  // cycles after the fall, and is then driven low until the first data bit.
+  task automatic check_select();
+    realtime fall_time;
+    fall_time = $realtime;
+    #(RELEASE_CHECK_NS);
+    expect_released("as spi_cs_n falls");
+    #(fall_time + (ENABLE_CYCLES - 1) * clk_period_ns - 0.5 - $realtime);
+    expect_released("two core cycles after spi_cs_n fell");
+    if (rst_n === 1'b1 && enable_deadline() + 0.5 < fall_time + half_ns - PROBE_LEAD_NS - 1.0) begin
+      #(enable_deadline() + 0.5 - $realtime);
+      if (rst_n === 1'b1)
+        expect_driven(1'b0, $sformatf("%.1f ns after spi_cs_n fell", $realtime - fall_time));
+    end
+  endtask
+
+  task automatic select();
+    spi_cs_n = 1'b0;
+  endtask
+
+  // The second slave takes the line as soon as the chip's release time has passed
+  task automatic deselect();
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
+    #(RELEASE_CHECK_NS);
+    expect_released("after spi_cs_n rose");
+    hand_over();
+  endtask
+
+  task automatic run_close_frame();
+    realtime rise_time;
     #(half_ns);
-    if (spi_miso !== 1'b0 && rst_n === 1'b1)
-      fail("spi_miso is not low after the frame");
+    rise_time = $realtime;
+    deselect();
+    #(rise_time + half_ns - $realtime);
     frames++;
   endtask
 
+  // Every frame runs in this one process, which keeps the compiled bench small
+  bit          request_open;
+  bit          request_close;
+  bit          request_read;
+  logic [6:0]  request_address;
+  logic [15:0] request_data;
+  int          request_edges;
+  logic [15:0] reply_data;
+
+  initial begin
+    request_open = 1'b0;
+    request_close = 1'b0;
+  end
+
+  always begin
+    wait (request_open || request_close);
+    if (request_open)
+      run_open_frame(request_read, request_address, request_data, request_edges, reply_data);
+    if (request_close)
+      run_close_frame();
+    request_open = 1'b0;
+    request_close = 1'b0;
+  end
+
+  task automatic open_frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
+                            input int edges, output logic [15:0] read_data);
+    request_read = read;
+    request_address = address;
+    request_data = write_data;
+    request_edges = edges;
+    request_open = 1'b1;
+    wait (!request_open);
+    read_data = reply_data;
+  endtask
+
+  task automatic close_frame();
+    request_close = 1'b1;
+    wait (!request_close);
+  endtask
+
+  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
+                       input int edges, output logic [15:0] read_data);
+    request_read = read;
+    request_address = address;
+    request_data = write_data;
+    request_edges = edges;
+    request_close = 1'b1;
+    request_open = 1'b1;
+    wait (!request_open && !request_close);
+    read_data = reply_data;
+  endtask
+
   task automatic write(input logic [6:0] address, input logic [15:0] data);
     logic [15:0] unused;
     frame(1'b0, address, data, 24, unused);
diff -ruN a/tb/tap_master.sv b/tb/tap_master.sv
--- a/tb/tap_master.sv	2026-12-21 04:54:45.627823437 +0000
+++ b/tb/tap_master.sv	2026-12-21 04:54:45.630024595 +0000
@@ -5,19 +5,37 @@
   output logic tms,
   output logic tdi,
   output logic trst_n,
-  input  logic tdo
+  inout  wire  tdo
 );
 
   localparam real HALF_PERIOD_NS = 25.0;
 
+  localparam real PROBE_LEAD_NS = 3.0;      // before each rising edge
+
   `include "tap_states.svh"
 
-  tap_state_t state;                     // reference state machine
-  bit         armed;                     // set once trst_n has reset the TAP
-  realtime    last_capture_dr;
-  realtime    last_update_dr;
-  longint     tdo_edges;
-  bit         failed;
+  typedef enum logic [1:0] {LINE_RELEASED, LINE_LOW, LINE_HIGH, LINE_UNKNOWN} line_state_t;
+
+  tap_state_t  state;                    // reference state machine
+  bit          armed;                    // set once trst_n has reset the TAP
+  realtime     last_capture_dr;
+  realtime     last_update_dr;
+  longint      tdo_edges;
+  int          driven_states [16];       // probes that found tdo driven, by reference state
+  int          released_states [16];
+  bit          failed;
+
+  // SHARED TDO LINE
+  // A second TAP device shares the line, and a pull-up holds it high while nobody drives it.
+  // A released line reads high, so the probe pulls it low for a moment to tell it from one
+  // that the chip drives high. Two-state simulation gives a driven high there, four-state an X.
+  logic        other_drive;
+  logic        other_value;
+  bit          probing;
+  realtime     probe_end;
+
+  assign tdo = other_drive ? other_value : 1'bz;
+  pullup (tdo);
 
   initial begin
     tck = 1'b0;
@@ -29,7 +47,15 @@
     last_capture_dr = 0;
     last_update_dr = 0;
     tdo_edges = 0;
+    foreach (driven_states[code]) begin
+      driven_states[code] = 0;
+      released_states[code] = 0;
+    end
     failed = 1'b0;
+    other_drive = 1'b0;
+    other_value = 1'b0;
+    probing = 1'b0;
+    probe_end = -1.0;
   end
 
   task automatic fail(input string message);
@@ -45,13 +71,70 @@
     #(HALF_PERIOD_NS) tck = 1'b0;
   end
 
+  task automatic probe(output line_state_t line_state);
+    logic idle_level;
+    logic pulled_level;
+    wait (!probing);
+    probing = 1'b1;
+    idle_level = tdo;
+    other_value = 1'b0;
+    other_drive = 1'b1;
+    #(0.5);
+    pulled_level = tdo;
+    probe_end = $realtime;
+    other_drive = 1'b0;
+    probing = 1'b0;
+    #(0.5);
+    if (idle_level === 1'b1 && pulled_level === 1'b0)
+      line_state = LINE_RELEASED;
+    else if (idle_level === 1'b0 && pulled_level === 1'b0)
+      line_state = LINE_LOW;
+    else if (idle_level === 1'b1 && pulled_level !== 1'b0)
+      line_state = LINE_HIGH;
+    else
+      line_state = LINE_UNKNOWN;
+  endtask
+
+  function automatic bit from_chip();
+    return !probing && $realtime != probe_end;
+  endfunction
+
   // REFERENCE STATE AND TDO CHECKS
+  // The chip drives tdo from the falling edge in Shift-IR or Shift-DR to the falling edge in the
+  // next state, so between a falling and a rising edge the line follows the reference state.
+  always @(negedge tck) begin
+    line_state_t line_state;
+    #(HALF_PERIOD_NS - PROBE_LEAD_NS);
+    if (armed && tck === 1'b0) begin
+      probe(line_state);
+      if (line_state == LINE_UNKNOWN)
+        fail($sformatf("tdo is unknown in %s", state.name()));
+      else if (trst_n !== 1'b1 && line_state != LINE_RELEASED)
+        fail("tdo is driven while trst_n is low");
+      else if (trst_n === 1'b1 && (state == SHIFT_DR || state == SHIFT_IR)) begin
+        if (line_state == LINE_RELEASED)
+          fail($sformatf("tdo is released in %s", state.name()));
+        driven_states[state]++;
+      end else if (trst_n === 1'b1) begin
+        if (line_state != LINE_RELEASED)
+          fail($sformatf("tdo is driven in %s, where the TAP is not shifting", state.name()));
+        released_states[state]++;
+      end
+    end
+  end
+
+  always @(negedge trst_n) begin
+    line_state_t line_state;
+    #(1.0);
+    probe(line_state);
+    if (armed && trst_n === 1'b0 && line_state != LINE_RELEASED)
+      fail("tdo is still driven 1 ns after trst_n fell");
+  end
+
   always @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       state <= TEST_LOGIC_RESET;
     end else begin
-      if (armed && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
-        fail($sformatf("tdo is high in %s, where the TAP is not shifting", state.name()));
       if (state == CAPTURE_DR)
         last_capture_dr = $realtime;
       if (state == UPDATE_DR)
@@ -60,10 +143,6 @@
     end
   end
 
-  always @(posedge tck)
-    if (armed && trst_n === 1'b0 && tdo !== 1'b0)
-      fail("tdo is high while trst_n is low");
-
   always @(negedge trst_n)
     armed = 1'b1;
 
@@ -75,13 +154,27 @@
   endfunction
 
   always @(tdo) begin
-    tdo_edges++;
-    if (armed && trst_n === 1'b1 && !at_falling_edge())
-      fail("tdo changed away from a falling tck edge");
-    if (armed && trst_n === 1'b0 && tdo !== 1'b0)
-      fail("tdo is high while trst_n is low");
+    if (from_chip()) begin
+      tdo_edges++;
+      if (armed && trst_n === 1'b1 && !at_falling_edge())
+        fail("tdo changed away from a falling tck edge");
+      if (armed && trst_n === 1'b0 && tdo !== 1'b1)
+        fail("tdo is driven while trst_n is low");
+    end
   end
 
+  // Every state has been seen with the line released, and both shift states with it driven
+  task automatic check_line_coverage();
+    tap_state_t probed;
+    for (int code = 0; code < 16; code++) begin
+      probed = tap_state_t'(code);
+      if ((probed == SHIFT_DR || probed == SHIFT_IR) && driven_states[code] == 0)
+        fail($sformatf("tdo was never probed in %s", probed.name()));
+      if (probed != SHIFT_DR && probed != SHIFT_IR && released_states[code] == 0)
+        fail($sformatf("tdo was never probed in %s", probed.name()));
+    end
+  endtask
+
   // SEQUENCES
   task automatic clock(input logic select, input logic data, output logic sampled);
     @(negedge tck);
