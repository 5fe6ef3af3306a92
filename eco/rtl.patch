diff -ruN a/rtl/cpmd_chip.sv b/rtl/cpmd_chip.sv
--- a/rtl/cpmd_chip.sv	2026-12-20 19:48:48.445459752 +0000
+++ b/rtl/cpmd_chip.sv	2026-12-20 19:48:48.699170358 +0000
@@ -37,11 +37,13 @@
   logic       spi_cs_n_core;
   logic       spi_mosi_core;
   logic       spi_miso_core;
+  logic       spi_miso_en_core;
   logic       tck_core;
   logic       tms_core;
   logic       tdi_core;
   logic       trst_n_core;
   logic       tdo_core;
+  logic       tdo_en_core;
   logic       test_en_core;
 
   // The pads' supply pins are joined by the floorplan's global connections. The kit models
@@ -95,8 +97,12 @@
   sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
   sg13g2_IOPadOut16mA u_pad_lock (.pad(lock), .c2p(lock_core));
   sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
-  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
-  sg13g2_IOPadOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_core));
+
+  // THREE-STATE OUTPUT PADS
+  // Other devices share the SPI data line and the TAP's data output, so both are released
+  // while this chip is not selected or not shifting.
+  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(spi_miso_en_core));
+  sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_en_core));
 
   // SUPPLY AND CORNER CELLS
   // Nothing in the netlist reads these cells, so they are kept through synthesis.
@@ -140,11 +146,13 @@
     .spi_cs_n   (spi_cs_n_core),
     .spi_mosi   (spi_mosi_core),
     .spi_miso   (spi_miso_core),
+    .spi_miso_en (spi_miso_en_core),
     .tck        (tck_core),
     .tms        (tms_core),
     .tdi        (tdi_core),
     .trst_n     (trst_n_core),
     .tdo        (tdo_core),
+    .tdo_en     (tdo_en_core),
     .test_en    (test_en_core)
   );
 
diff -ruN a/rtl/cpmd_core.sv b/rtl/cpmd_core.sv
--- a/rtl/cpmd_core.sv	2026-12-20 19:48:48.445521047 +0000
+++ b/rtl/cpmd_core.sv	2026-12-20 19:48:48.698886741 +0000
@@ -14,11 +14,13 @@
   input  logic       spi_cs_n,
   input  logic       spi_mosi,
   output logic       spi_miso,
+  output logic       spi_miso_en,
   input  logic       tck,
   input  logic       tms,
   input  logic       tdi,
   input  logic       trst_n,
   output logic       tdo,
+  output logic       tdo_en,
   input  logic       test_en
 );
 
@@ -323,7 +325,8 @@
     .spi_sck   (spi_sck),
     .spi_cs_n  (spi_cs_n),
     .spi_mosi  (spi_mosi),
-    .spi_miso  (spi_miso),
+    .spi_miso    (spi_miso),
+    .spi_miso_en (spi_miso_en),
     .reg_addr  (reg_addr),
     .reg_write (reg_write),
     .reg_wdata (reg_wdata),
@@ -368,6 +371,7 @@
     .tms          (tms),
     .tdi          (tdi),
     .tdo          (tdo),
+    .tdo_en       (tdo_en),
     .test_mode    (test_mode),
     .mbist_run    (mbist_run),
     .mbist_status (mbist_status)
diff -ruN a/rtl/spi_slave.sv b/rtl/spi_slave.sv
--- a/rtl/spi_slave.sv	2026-12-20 19:48:48.447078819 +0000
+++ b/rtl/spi_slave.sv	2026-12-20 19:48:48.698560125 +0000
@@ -6,6 +6,7 @@
   input  logic        spi_cs_n,
   input  logic        spi_mosi,
   output logic        spi_miso,
+  output logic        spi_miso_en,
   output logic [6:0]  reg_addr,
   output logic        reg_write,
   output logic [15:0] reg_wdata,
@@ -110,4 +111,10 @@
     end
   end
 
+  // MISO ENABLE
+  // The line is driven once the synchronized select has followed the pin low, and released by
+  // the pin itself, so a stopped clk or a master that selects another slave at once finds it
+  // free. Each input of the gate moves well before the other, so the enable cannot glitch.
+  assign spi_miso_en = ~spi_cs_n & ~cs_n_q;
+
 endmodule
diff -ruN a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
--- a/rtl/tap_ctrl.sv	2026-12-20 19:48:48.447208435 +0000
+++ b/rtl/tap_ctrl.sv	2026-12-20 19:48:48.698204452 +0000
@@ -5,6 +5,7 @@
   input  logic        tms,
   input  logic        tdi,
   output logic        tdo,
+  output logic        tdo_en,
   output logic        test_mode,
   output logic        mbist_run,
   input  logic [28:0] mbist_status   // clk domain
@@ -130,4 +131,16 @@
       tdo <= 1'b0;
   end
 
+  // TDO ENABLE
+  // The pad drives tdo only while data is shifted. The enable changes on the same falling edge
+  // as tdo, so the line is released half a TCK period after Exit1-IR or Exit1-DR is entered.
+  always_ff @(negedge tck or negedge rst_tap_n) begin
+    if (!rst_tap_n)
+      tdo_en <= 1'b0;
+    else if (state == SHIFT_IR || state == SHIFT_DR)
+      tdo_en <= 1'b1;
+    else
+      tdo_en <= 1'b0;
+  end
+
 endmodule
