diff -ruN a/tb/reset/reset_x_tb.sv b/tb/reset/reset_x_tb.sv
--- a/tb/reset/reset_x_tb.sv	2026-12-21 04:54:45.632301088 +0000
+++ b/tb/reset/reset_x_tb.sv	2026-12-21 04:54:45.634513310 +0000
@@ -1,4 +1,4 @@
-// Starts the chip from unknown state and checks that every control output is 0 or 1 after reset.
+// Starts the chip from unknown state and checks that every control output is 0 or 1, or released, after reset.
 `timescale 1ns / 1ps
 
 module reset_x_tb;
@@ -30,6 +30,17 @@
   wire        irq;
   wire        spi_miso;
   wire        tdo;
+  wire        spi_miso_pad;
+  wire        tdo_pad;
+
+  // RELEASED LINES
+  // Both lines are pulled up as on the board, so a released pad is not an unknown. The pads are
+  // also sampled on their own nets, ahead of the pull-up, because a pulled line reads 1 whether
+  // the pad is released or drives a 1.
+  assign spi_miso = spi_miso_pad;
+  assign tdo = tdo_pad;
+  pullup (spi_miso);
+  pullup (tdo);
 
   cpmd_chip dut (
     .clk        (clk),
@@ -45,11 +56,11 @@
     .spi_sck    (spi_sck),
     .spi_cs_n   (spi_cs_n),
     .spi_mosi   (spi_mosi),
-    .spi_miso   (spi_miso),
+    .spi_miso   (spi_miso_pad),
     .tck        (tck),
     .tms        (tms),
     .tdi        (tdi),
-    .tdo        (tdo),
+    .tdo        (tdo_pad),
     .trst_n     (trst_n),
     .test_en    (test_en)
   );
@@ -81,6 +92,13 @@
   int      unknown [CONTROLS];
   realtime first_unknown [CONTROLS];
 
+  localparam int RELEASED = 2;
+
+  wire [RELEASED-1:0] pads = {spi_miso_pad, tdo_pad};
+  string   pad_names [RELEASED] = '{"spi_miso", "tdo"};
+  int      driven [RELEASED];
+  realtime first_driven [RELEASED];
+
   task automatic note(input realtime when);
     for (int index = 0; index < CONTROLS; index++) begin
       if ($isunknown(controls[CONTROLS - 1 - index])) begin
@@ -89,10 +107,17 @@
         unknown[index]++;
       end
     end
+    for (int index = 0; index < RELEASED; index++) begin
+      if (pads[RELEASED - 1 - index] === 1'b0 || pads[RELEASED - 1 - index] === 1'b1) begin
+        if (driven[index] == 0)
+          first_driven[index] = when;
+        driven[index]++;
+      end
+    end
   endtask
 
   // Every edge of every clock, and every change of an output, is a sample point.
-  always @(controls or posedge clk or negedge clk or posedge tck or negedge tck or adc_clk)
+  always @(controls or pads or posedge clk or negedge clk or posedge tck or negedge tck or adc_clk)
     if (watching)
       note($realtime);
 
@@ -113,6 +138,8 @@
     adc_b_data = '0;
     for (int index = 0; index < CONTROLS; index++)
       unknown[index] = 0;
+    for (int index = 0; index < RELEASED; index++)
+      driven[index] = 0;
 
     #(RESET_NS);
     watching = 1'b1;
@@ -132,12 +159,20 @@
         failures++;
       end
     end
+    for (int index = 0; index < RELEASED; index++) begin
+      if (driven[index] > 0) begin
+        $display("BENCH FAIL: %s driven at %0d sample points, where it must be released, first at %.1f ns",
+                 pad_names[index], driven[index], first_driven[index]);
+        failures++;
+      end
+    end
     $display("outputs at the end: out_data %b out_valid %b out_clk %b lock %b irq %b spi_miso %b tdo %b",
-             out_data, out_valid, out_clk, lock, irq, spi_miso, tdo);
+             out_data, out_valid, out_clk, lock, irq, spi_miso_pad, tdo_pad);
+    $display("pulled-up lines at the end: spi_miso %b tdo %b", spi_miso, tdo);
     if (failures == 0)
       $display("BENCH PASS");
     else
-      $error("%0d control outputs unknown after reset", failures);
+      $error("%0d control outputs unknown or not released after reset", failures);
     $finish;
   end
 
diff -ruN a/tb/scan/scan_shift_tb.sv b/tb/scan/scan_shift_tb.sv
--- a/tb/scan/scan_shift_tb.sv	2026-12-21 04:54:45.636794811 +0000
+++ b/tb/scan/scan_shift_tb.sv	2026-12-21 04:54:45.638971247 +0000
@@ -30,6 +30,8 @@
   wire        tdi;
   wire        tdo;
   wire        trst_n;
+  wire        spi_miso_pad;
+  wire        tdo_pad;
 
   assign adc_a_data = {6'd0, scan_in[3:0]};
   assign adc_b_data = {6'd0, scan_in[7:4]};
@@ -48,11 +50,11 @@
     .spi_sck    (spi_sck),
     .spi_cs_n   (spi_cs_n),
     .spi_mosi   (spi_mosi),
-    .spi_miso   (spi_miso),
+    .spi_miso   (spi_miso_pad),
     .tck        (tck),
     .tms        (tms),
     .tdi        (tdi),
-    .tdo        (tdo),
+    .tdo        (tdo_pad),
     .trst_n     (trst_n),
     .test_en    (test_en)
   );
@@ -65,6 +67,38 @@
     .tdo    (tdo)
   );
 
+  // RELEASED LINES
+  // Both lines are pulled up as on the board. The pads are checked on their own nets, ahead of
+  // the pull-up, because a pulled line reads 1 whether the pad is released or drives a 1. The
+  // TAP driver reads and probes the pulled tdo itself, so only spi_miso is checked on its line
+  // too. The tester holds spi_cs_n high over the whole run, and tdo must be released whenever
+  // the TAP is not shifting.
+  assign spi_miso = spi_miso_pad;
+  assign tdo = tdo_pad;
+  pullup (spi_miso);
+  pullup (tdo);
+
+  bit     miso_checked;
+  bit     tdo_checked;
+  longint line_samples;
+
+  function automatic void released_fail(input string message);
+    $display("BENCH FAIL: %s at %.1f ns", message, $realtime);
+    $error("released lines");
+    $finish;
+  endfunction
+
+  always @(spi_miso_pad or tdo_pad or spi_miso or posedge clk or negedge tck or miso_checked or tdo_checked) begin
+    if (miso_checked && spi_miso_pad !== 1'bz)
+      released_fail($sformatf("spi_miso pad %b, where it must be released", spi_miso_pad));
+    if (miso_checked && spi_miso !== 1'b1)
+      released_fail($sformatf("spi_miso line %b, where the pull-up must hold it high", spi_miso));
+    if (tdo_checked && tdo_pad !== 1'bz)
+      released_fail($sformatf("tdo pad %b, where the TAP is not shifting", tdo_pad));
+    if (miso_checked || tdo_checked)
+      line_samples++;
+  end
+
   // Chain order, lengths and parities, written from the traced chain table
   scan_chain_order u_order ();
 
@@ -194,6 +228,9 @@
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
     edges = 0;
+    miso_checked = 1'b0;
+    tdo_checked = 1'b0;
+    line_samples = 0;
     cells_checked = 0;
     cell_errors = 0;
     for (int chain = 0; chain < CHAINS; chain++) begin
@@ -211,7 +248,11 @@
     end
 
     // Power-up reset with the clocks running, then stop them
+    // The lines are checked from before the first clk and TCK edges, ahead of the TAP driver.
     u_tap.assert_trst();
+    #(SCAN_PERIOD_NS / 4.0);
+    miso_checked = 1'b1;
+    tdo_checked = 1'b1;
     clocks_on = 1'b1;
     cycles(8);
     rst_n = 1'b1;
@@ -220,10 +261,13 @@
     #(SCAN_PERIOD_NS);
 
     // SCAN_MODE through the TAP while the clocks stand
+    // The TAP driver checks tdo in every state it passes.
+    tdo_checked = 1'b0;
     u_tap.release_trst();
     u_tap.load_ir(IR_SCAN_MODE);
     u_tap.shift_dr(1, 64'd1, captured);
     #(SCAN_PERIOD_NS);
+    tdo_checked = 1'b1;
 
     test_en = 1'b1;
     #(SCAN_PERIOD_NS);
@@ -244,6 +288,7 @@
         errors++;
     end
     $display("%0d cell checks by name, %0d wrong", cells_checked, cell_errors);
+    $display("released lines checked at %0d sample points", line_samples);
 
     if (errors == 0 && !u_tap.failed)
       $display("BENCH PASS");
diff -ruN a/tb/tester/pattern_replay_tb.sv b/tb/tester/pattern_replay_tb.sv
--- a/tb/tester/pattern_replay_tb.sv	2026-12-21 04:54:45.641177961 +0000
+++ b/tb/tester/pattern_replay_tb.sv	2026-12-21 04:54:45.643289249 +0000
@@ -29,6 +29,7 @@
   // RESULTS
   int      rows = 0;
   int      strobes = 0;
+  int      released_strobes = 0;
   int      mismatches = 0;
   int      line_number = 0;
   string   path;
@@ -102,8 +103,9 @@
     end
     expect_text = row.substr(input_columns.size(), row.len() - 1);
     for (int column = 0; column < output_columns.size(); column++)
-      if (expect_text[column] != "L" && expect_text[column] != "H" && expect_text[column] != "X")
-        stop($sformatf("'%s' is not L, H or X for output %s", string'(expect_text[column]),
+      if (expect_text[column] != "L" && expect_text[column] != "H" && expect_text[column] != "Z" &&
+          expect_text[column] != "X")
+        stop($sformatf("'%s' is not L, H, Z or X for output %s", string'(expect_text[column]),
                        output_name(output_columns[column])));
 
     foreach (input_columns[column]) begin
@@ -123,6 +125,7 @@
               drive[pin] = 1'b0;
             end
           join_none
+      // The socket has no pull-up, as on the tester, so a released pad reads z.
       begin
         #(strobe_ns);
         for (int column = 0; column < output_columns.size(); column++) begin
@@ -131,8 +134,10 @@
           index = output_columns[column];
           if (expect_text[column] == "X")
             continue;
-          wanted = expect_text[column] == "H";
+          wanted = expect_text[column] == "H" ? 1'b1 : expect_text[column] == "L" ? 1'b0 : 1'bz;
           strobes++;
+          if (expect_text[column] == "Z")
+            released_strobes++;
           if (sense[index] !== wanted) begin
             mismatches++;
             if (mismatches <= REPORTED)
@@ -254,9 +259,9 @@
 
     if (!ended)
       stop("the file ends without 'end'");
-    $display("replayed %0d rows of %s at %.1f ns%s: %0d strobes, %0d mismatches", rows, path, period_ns,
-             free_pin >= 0 ? $sformatf(", %s phase %.2f ns", input_name(free_pin), phase_ns) : "", strobes,
-             mismatches);
+    $display("replayed %0d rows of %s at %.1f ns%s: %0d strobes, %0d of them released, %0d mismatches", rows, path,
+             period_ns, free_pin >= 0 ? $sformatf(", %s phase %.2f ns", input_name(free_pin), phase_ns) : "", strobes,
+             released_strobes, mismatches);
     if (mismatches == 0 && strobes > 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/tester/pattern_writer.sv b/tb/tester/pattern_writer.sv
--- a/tb/tester/pattern_writer.sv	2026-12-21 04:54:45.645451070 +0000
+++ b/tb/tester/pattern_writer.sv	2026-12-21 04:54:45.647555061 +0000
@@ -27,6 +27,7 @@
   bit   [INPUTS-1:0]  pulsed = '0;     // inputs given as pulses
   bit   [OUTPUTS-1:0] strobed = '0;    // outputs compared in the next row
   logic [OUTPUTS-1:0] sampled;         // outputs at the strobe of the last row
+  bit   [OUTPUTS-1:0] released = '0;   // outputs released by the chip at that strobe
   int                 file = 0;
   int                 rows = 0;
   int                 strobes = 0;
@@ -53,6 +54,16 @@
     if (FREE_CLOCK_NS > 0.0)
       drive[CLK] = free_clock;
 
+  // RELEASED OUTPUTS
+  // A reference TAP follows trst_n, TMS and the TCK pulses. tdo is expected released at a strobe
+  // unless the last falling TCK edge found the TAP in Shift-IR or Shift-DR, and spi_miso while
+  // spi_cs_n is high or rst_n low. The reference skips the two TCK edges of the trst_n
+  // synchronizer, so the benches hold TMS high over them.
+  `include "../tap_states.svh"
+
+  tap_state_t tap_state = TEST_LOGIC_RESET;
+  bit         tdo_enabled = 1'b0;
+
   function automatic void fail(input string message);
     errors++;
     $display("BENCH FAIL: %s (row %0d)", message, rows);
@@ -81,12 +92,15 @@
   endfunction
 
   task automatic open_file(input string path, input string title);
+    if (!pulsed[TCK])
+      fail("tck must be a pulse pin, which the reference TAP follows");
     file = $fopen(path, "w");
     if (file == 0) begin
       $display("BENCH FAIL: cannot write %s", path);
       $finish;
     end
     $fdisplay(file, "# %s", title);
+    $fdisplay(file, "# strobes: L low, H high, Z released (high impedance, no pull-up), X not compared");
     $fdisplay(file, "period %.4f", PERIOD_NS);
     $fdisplay(file, "strobe %.4f", STROBE_NS);
     for (int index = 0; index < INPUTS; index++)
@@ -131,7 +145,7 @@
       index = position == 0 ? TDO : position <= 8 ? OUT_DATA + 8 - position : position;
       if (position == 1 || position == 9)
         text = {text, " "};
-      text = {text, !strobed[index] ? "X" : sampled[index] ? "H" : "L"};
+      text = {text, !strobed[index] ? "X" : released[index] ? "Z" : sampled[index] ? "H" : "L"};
     end
     return text;
   endfunction
@@ -143,26 +157,39 @@
     for (int index = 0; index < INPUTS; index++)
       if (!(index == CLK && FREE_CLOCK_NS > 0.0))
         drive[index] = pulsed[index] ? 1'b0 : level[index];
+    if (!level[TRST_N]) begin
+      tap_state = TEST_LOGIC_RESET;
+      tdo_enabled = 1'b0;
+    end
     fork
       begin
         #(RISE_NS);
         for (int index = 0; index < INPUTS; index++)
           if (pulsed[index] && level[index])
             drive[index] = 1'b1;
+        if (level[TCK] && level[TRST_N])
+          tap_state = next_state(tap_state, level[TMS]);
       end
       begin
         #(FALL_NS);
         for (int index = 0; index < INPUTS; index++)
           if (pulsed[index])
             drive[index] = 1'b0;
+        if (level[TCK] && level[TRST_N])
+          tdo_enabled = tap_state == SHIFT_IR || tap_state == SHIFT_DR;
       end
       begin
         #(STROBE_NS);
         sampled = sense;
+        released = '0;
+        released[TDO] = !tdo_enabled;
+        released[SPI_MISO] = level[SPI_CS_N] || !level[RST_N];
         for (int index = 0; index < OUTPUTS; index++)
           if (strobed[index]) begin
             strobes++;
-            if (sampled[index] !== 1'b0 && sampled[index] !== 1'b1)
+            if (released[index] && sampled[index] !== 1'bz)
+              fail($sformatf("%s is %b at a strobe, where the chip releases it", output_name(index), sampled[index]));
+            if (!released[index] && sampled[index] !== 1'b0 && sampled[index] !== 1'b1)
               fail($sformatf("%s is %b at a strobe", output_name(index), sampled[index]));
           end
       end
diff -ruN a/tb/tester/scan_flush_pattern_tb.sv b/tb/tester/scan_flush_pattern_tb.sv
--- a/tb/tester/scan_flush_pattern_tb.sv	2026-12-21 04:54:45.649756606 +0000
+++ b/tb/tester/scan_flush_pattern_tb.sv	2026-12-21 04:54:45.651894291 +0000
@@ -108,6 +108,7 @@
                              flush_rows));
     strobe_static(1'b0);
     u_writer.strobed[TDO] = 1'b1;
+    u_writer.strobed[SPI_MISO] = 1'b1;
     test_clocks(1'b1);
     checked = 0;
     for (int cycle = 0; cycle <= flush_rows; cycle++) begin
