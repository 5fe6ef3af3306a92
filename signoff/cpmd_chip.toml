include = "signoff/cpmd_chip.limits.toml"
design = "design.json"

# The layout extraction of LVS took over an hour on a loaded machine at 72,000 cells, which is the
# time-out; twice every time-out leaves room for that.
patience = 2

[files]
synth = "build/cpmd_chip/synth/cpmd_chip.v"
def = "build/cpmd_chip/final/cpmd_chip.def"
gds = "build/cpmd_chip/final/cpmd_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# OUTPUT PADS
[[timing.macro_pin]]
name = [
  "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_lock/pad",
  "u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad",
]
reason = "the board loads exceed the pads' Liberty limit of about 2 pF but lie inside their delay tables: 10 pF on the always-driven pads, whose tables reach 15 pF, and 9 pF on the three-state tdo and spi_miso pads, whose tables reach 10 pF with the pad's own 0.25 pF"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so rst_n drives the domain resets directly and shifting never resets a chain"

[[crossing]]
scheme = "other"
from = ["spi_sck", "spi_cs_n", "spi_mosi", "u_core.u_tap_ctrl.u_tap_regs.mbist_run*"]
modes = ["capture"]
reason = "the scan enable is free in capture, so the chains leave these synchronizers' first stages through scan inputs, and the tester holds the SPI pins and the TAP still during scan test"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "resets the TAP alone, released through its own synchronizer on tck"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.soft_reset_n_q*"]
reason = "the soft reset is asserted asynchronously into the ADC capture's reset synchronizer and released on adc_clk, so it clears the write pointer with adc_clk stopped"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "SPI pins sampled on clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_adc_capture_a.wr_ptr_gray*", "u_core.u_adc_capture_b.wr_ptr_gray*",
  "u_core.u_sample_buffer_a.rd_ptr_gray*", "u_core.u_sample_buffer_b.rd_ptr_gray*",
]
reason = "Gray pointers of the input buffers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture_a.overflow_toggle*"]
reason = "toggle that counts each dropped sample once in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_rst_adc_sync.stage2*"]
reason = "the ADC capture's reset state, acknowledged to the MBIST controller and the soft reset in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap_ctrl.u_tap_regs.mbist_run*"]
reason = "MBIST_CTRL.RUN from the TAP, a level synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_mbist_ctrl.cycles*", "u_core.u_mbist_ctrl.status_done", "u_core.u_mbist_ctrl.status_running",
  "u_core.*.u_collar.pass*",
]
reason = "MBIST status into tck. running and done are levels through two-flop synchronizers, and the cycle count and pass flags stand still once done is set, so they are read after done"

[[crossing]]
scheme = "static"
from = ["u_core.u_sample_buffer_*.u_mem.u_collar.*", "u_core.u_sample_buffer_*.u_mem.a_dout*"]
to = [
  "u_core.u_sample_buffer_*.u_mem.u_sram.A_BIST_*", "u_core.u_sample_buffer_*.u_mem.a_read_pending",
  "u_core.u_sample_buffer_*.u_mem.u_collar.pass",
]
modes = ["func", "tap"]
reason = "port A's MBIST side of an input buffer moves only in MBIST, when port A runs on clk; otherwise the collar holds it idle and a_dout is never loaded"

[[crossing]]
scheme = "static"
from = ["u_core.u_adc_capture_*.wr_*"]
to = ["u_core.u_sample_buffer_*.u_mem.u_sram.A_*"]
modes = ["mbist"]
reason = "MBIST holds the ADC capture in reset, so its write port stands still while port A runs on clk"

[[crossing]]
scheme = "static"
from = ["u_core.u_tap_ctrl.u_tap_regs.test_mode*"]
reason = "the TAP's test_mode register changes only while the tester holds clk and adc_clk stopped"

# SCAN
[[inserted]]
hold = { test_en = 0, "u_core.u_output_port.g_scan_out*.u_scan_out_mux.u_mux/S" = 0 }
stage = "layout"
reason = "the flow swaps scan flops and stitches the chains after synthesis; test_en low holds scan_en off, and the scan output muxes stay on the output word"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock domain to the next"

# EXTRA TESTBENCH
# Checks that the locked testbench cannot take, run with it for coverage and mutants.
[[extra_bench]]
top = "cpmd_extra_tb"
files = ["tb/adc_source.sv", "tb/spi_master.sv", "tb/tap_master.sv", "tb/byte_checker.sv",
         "tests/bench/cpmd_extra_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=symmetric", "+test=locked_peak", "+test=tap_select_reset", "+test=slipped_pilot",
            "+test=one_missed_pilot", "+test=first_check_missed"]

# The pad ring adds the I/O and bond-pad views to the kit's technology and cell LEFs.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The kit's extra rules, with the metal fill's width and space, run on every sign-off run.
# A release run of over 10,000 cells leaves them out.
[decks]
extra_rules = true

# POWER
# Clock gating brings the workload's power at the typical corner from 99.3 mW in release 1.1 to
# this bound.
[[goal]]
figure = "power_mw"
max = 85
