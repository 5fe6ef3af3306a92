diff -ruN ca/constraints/asynchronous.tcl cb/constraints/asynchronous.tcl
--- a/constraints/asynchronous.tcl	2026-12-20 19:53:11.448818809 +0000
+++ b/constraints/asynchronous.tcl	2026-12-20 19:53:11.642457662 +0000
@@ -14,6 +14,11 @@
 set_max_delay 7.2727 -ignore_clock_latency -to [get_ports spi_miso]
 set_false_path -hold -to [get_ports spi_miso]
 
+# spi_cs_n rising releases spi_miso through the pad's enable without waiting for clk, so the
+# master can select another slave at once. The pin-to-pin path through the enable gate gets the
+# same one-period bound as the data path.
+set_max_delay 7.2727 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
+
 # STATUS PINS
 # lock and irq are levels that the board reads without a clock.
 set_max_delay 7.2727 -ignore_clock_latency -to [get_ports {lock irq}]
diff -ruN ca/constraints/capture.sdc cb/constraints/capture.sdc
--- a/constraints/capture.sdc	2026-12-20 19:53:11.448931120 +0000
+++ b/constraints/capture.sdc	2026-12-20 20:27:04.280570427 +0000
@@ -1,17 +1,21 @@
 # CLOCKS
-source constraints/clocks_test.tcl
+source [file join [file dirname [info script]] clocks_test.tcl]
 
 # MODE
 # scan_en follows test_en here, so the capture paths, the chains and the enable itself are
 # timed at the tester's period.
-source constraints/test_mode.tcl
+source [file join [file dirname [info script]] test_mode.tcl]
 
 # ENVIRONMENT
-source constraints/environment.tcl
+source [file join [file dirname [info script]] environment.tcl]
 
 # PORTS
-source constraints/ports_scan.tcl
-source constraints/ports_tap.tcl
+source [file join [file dirname [info script]] ports_scan.tcl]
+source [file join [file dirname [info script]] ports_tap.tcl]
 
 # ASYNCHRONOUS PINS
-source constraints/asynchronous.tcl
+source [file join [file dirname [info script]] asynchronous.tcl]
+
+# The tester holds spi_cs_n high through scan test, so the enable of the spi_miso pad stays low
+# and no path through it switches in this mode.
+set_false_path -through [get_pins u_pad_spi_miso/c2p_en]
diff -ruN ca/constraints/environment.tcl cb/constraints/environment.tcl
--- a/constraints/environment.tcl	2026-12-20 19:53:11.449105502 +0000
+++ b/constraints/environment.tcl	2026-12-20 19:53:11.642289383 +0000
@@ -3,7 +3,9 @@
 set_timing_derate -late 1.05
 
 # BOARD
-# Board drivers reach the input pads with edges of about a nanosecond, and every output pad
-# drives 10 pF.
+# Board drivers reach the input pads with edges of about a nanosecond, and the always-driven
+# output pads drive 10 pF. The three-state pads of tdo and spi_miso are characterised up to
+# 10 pF with their own pin and bond pad, so the board may load those two lines with 9 pF.
 set_input_transition 1.0 [all_inputs]
 set_load 10.0 [all_outputs]
+set_load 9.0 [get_ports {tdo spi_miso}]
diff -ruN ca/constraints/func.sdc cb/constraints/func.sdc
--- a/constraints/func.sdc	2026-12-20 19:53:11.449146020 +0000
+++ b/constraints/func.sdc	2026-12-20 20:05:51.566515432 +0000
@@ -1,5 +1,5 @@
 # CLOCKS
-source constraints/clocks_functional.tcl
+source [file join [file dirname [info script]] clocks_functional.tcl]
 
 # MODE
 # test_mode is the TAP's own register, without a synchronizer and off the chains. The tester
@@ -11,12 +11,12 @@
 set_case_analysis 0 [get_pins {u_core.u_sample_buffer_a.u_write_clk_mux.u_mux/S u_core.u_sample_buffer_b.u_write_clk_mux.u_mux/S}]
 
 # ENVIRONMENT
-source constraints/environment.tcl
+source [file join [file dirname [info script]] environment.tcl]
 
 # PORTS
-source constraints/ports_functional.tcl
-source constraints/ports_tap.tcl
+source [file join [file dirname [info script]] ports_functional.tcl]
+source [file join [file dirname [info script]] ports_tap.tcl]
 
 # CROSSINGS AND ASYNCHRONOUS PINS
-source constraints/asynchronous.tcl
-source constraints/crossings_functional.tcl
+source [file join [file dirname [info script]] asynchronous.tcl]
+source [file join [file dirname [info script]] crossings_functional.tcl]
diff -ruN ca/constraints/mbist.sdc cb/constraints/mbist.sdc
--- a/constraints/mbist.sdc	2026-12-20 19:53:11.449190244 +0000
+++ b/constraints/mbist.sdc	2026-12-20 20:05:51.567319483 +0000
@@ -1,5 +1,5 @@
 # CLOCKS
-source constraints/clocks_functional.tcl
+source [file join [file dirname [info script]] clocks_functional.tcl]
 
 # MODE
 # test_mode is the TAP's own register, without a synchronizer and off the chains. The tester
@@ -11,12 +11,12 @@
 set_case_analysis 1 [get_pins {u_core.u_sample_buffer_a.u_write_clk_mux.u_mux/S u_core.u_sample_buffer_b.u_write_clk_mux.u_mux/S}]
 
 # ENVIRONMENT
-source constraints/environment.tcl
+source [file join [file dirname [info script]] environment.tcl]
 
 # PORTS
-source constraints/ports_functional.tcl
-source constraints/ports_tap.tcl
+source [file join [file dirname [info script]] ports_functional.tcl]
+source [file join [file dirname [info script]] ports_tap.tcl]
 
 # CROSSINGS AND ASYNCHRONOUS PINS
-source constraints/asynchronous.tcl
-source constraints/crossings_functional.tcl
+source [file join [file dirname [info script]] asynchronous.tcl]
+source [file join [file dirname [info script]] crossings_functional.tcl]
diff -ruN ca/constraints/shift.sdc cb/constraints/shift.sdc
--- a/constraints/shift.sdc	2026-12-20 19:53:11.449354590 +0000
+++ b/constraints/shift.sdc	2026-12-20 20:27:04.280013636 +0000
@@ -1,17 +1,21 @@
 # CLOCKS
-source constraints/clocks_test.tcl
+source [file join [file dirname [info script]] clocks_test.tcl]
 
 # MODE
-source constraints/test_mode.tcl
+source [file join [file dirname [info script]] test_mode.tcl]
 # Shift holds scan_en high, so only the chains are timed between the tester's clock edges.
 set_case_analysis 1 [get_pins u_core.u_clock_reset.u_scan_enable.u_and/X]
 
 # ENVIRONMENT
-source constraints/environment.tcl
+source [file join [file dirname [info script]] environment.tcl]
 
 # PORTS
-source constraints/ports_scan.tcl
-source constraints/ports_tap.tcl
+source [file join [file dirname [info script]] ports_scan.tcl]
+source [file join [file dirname [info script]] ports_tap.tcl]
 
 # ASYNCHRONOUS PINS
-source constraints/asynchronous.tcl
+source [file join [file dirname [info script]] asynchronous.tcl]
+
+# The tester holds spi_cs_n high through scan test, so the enable of the spi_miso pad stays low
+# and no path through it switches in this mode.
+set_false_path -through [get_pins u_pad_spi_miso/c2p_en]
diff -ruN ca/constraints/tap.sdc cb/constraints/tap.sdc
--- a/constraints/tap.sdc	2026-12-20 19:53:11.449395394 +0000
+++ b/constraints/tap.sdc	2026-12-20 20:05:51.568637293 +0000
@@ -1,5 +1,5 @@
 # CLOCKS
-source constraints/clocks_functional.tcl
+source [file join [file dirname [info script]] clocks_functional.tcl]
 
 # MODE
 # test_mode is the TAP's own register, without a synchronizer and off the chains. The tester
@@ -11,12 +11,12 @@
 set_case_analysis 0 [get_pins {u_core.u_sample_buffer_a.u_write_clk_mux.u_mux/S u_core.u_sample_buffer_b.u_write_clk_mux.u_mux/S}]
 
 # ENVIRONMENT
-source constraints/environment.tcl
+source [file join [file dirname [info script]] environment.tcl]
 
 # PORTS
-source constraints/ports_functional.tcl
-source constraints/ports_tap.tcl
+source [file join [file dirname [info script]] ports_functional.tcl]
+source [file join [file dirname [info script]] ports_tap.tcl]
 
 # CROSSINGS AND ASYNCHRONOUS PINS
-source constraints/asynchronous.tcl
-source constraints/crossings_functional.tcl
+source [file join [file dirname [info script]] asynchronous.tcl]
+source [file join [file dirname [info script]] crossings_functional.tcl]
