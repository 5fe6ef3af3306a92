include = "signoff/cpmd_chip.limits.toml"
design = "eco/design.json"

# The trial of the pad swap is judged from its own folder (-D eco_layout=build/eco1/trial).
[vars]
eco_layout = "build/eco1/final"

[files]
synth = "build/eco1/synth/cpmd_chip.v"
def = "$eco_layout/cpmd_chip.def"
gds = "$eco_layout/cpmd_chip.gds"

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
sdc = ["build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco1/src/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco1/src/constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["build/eco1/src/constraints/tap.sdc"]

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

# The pad ring adds the I/O and bond-pad views to the kit's technology and cell LEFs.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The extra rules take over an hour on a 2.7 mm die; a release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# FROZEN START
# The ECO starts from the 1.0 final layout, whose DEF make checks against release 1.0.
[frozen]
start = "build/cpmd_chip/final/cpmd_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_tap_ctrl.tdo_en$_DFF_NN0_"]
reason = "the TDO enable flop is the one register that the ECO adds; it joins the falling-edge tck net beside the tdo flop, a sink more on a branch that the tree builder did not buffer"

# ECO TARGETS
# Four cells are added (the TDO enable flop and two gates before it, the MISO enable gate), the
# two output pads change master in place, no start cell moves, and the nets rerouted are the
# two pads' c2p nets and the eleven nets that gain a pin.
[[goal]]
figure = "cells_added"
min = 4
max = 4

[[goal]]
figure = "cells_resized"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 13
max = 13

# Slack in every mode and corner lies within 10 ps of release 1.0 (run 14) or above it.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.3219   # 1.0: 0.3319

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 1.8348   # 1.0: 1.8448

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 1.9027   # 1.0: 1.9127

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 1.4191   # 1.0: 1.4291

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 3.6271   # 1.0: 3.6370

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 4.7738   # 1.0: 4.7838

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 1.4191   # 1.0: 1.4291

[[goal]]
figure = "setup_slack_capture_typ_1p20V_25C_ns"
min = 3.6271   # 1.0: 3.6370

[[goal]]
figure = "setup_slack_capture_fast_1p32V_m40C_ns"
min = 4.7738   # 1.0: 4.7838

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.3219   # 1.0: 0.3319

[[goal]]
figure = "setup_slack_mbist_typ_1p20V_25C_ns"
min = 1.8348   # 1.0: 1.8448

[[goal]]
figure = "setup_slack_mbist_fast_1p32V_m40C_ns"
min = 1.9027   # 1.0: 1.9127

[[goal]]
figure = "setup_slack_tap_slow_1p08V_125C_ns"
min = 0.3219   # 1.0: 0.3319

[[goal]]
figure = "setup_slack_tap_typ_1p20V_25C_ns"
min = 1.8348   # 1.0: 1.8448

[[goal]]
figure = "setup_slack_tap_fast_1p32V_m40C_ns"
min = 1.9027   # 1.0: 1.9127

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.2452   # 1.0: 0.2552

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.1347   # 1.0: 0.1447

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0432   # 1.0: 0.0532

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.2452   # 1.0: 0.2552

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.1347   # 1.0: 0.1447

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0433   # 1.0: 0.0533

[[goal]]
figure = "hold_slack_capture_slow_1p08V_125C_ns"
min = 0.2452   # 1.0: 0.2552

[[goal]]
figure = "hold_slack_capture_typ_1p20V_25C_ns"
min = 0.1064   # 1.0: 0.1164

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.0168   # 1.0: 0.0268

[[goal]]
figure = "hold_slack_mbist_slow_1p08V_125C_ns"
min = 0.2452   # 1.0: 0.2552

[[goal]]
figure = "hold_slack_mbist_typ_1p20V_25C_ns"
min = 0.1347   # 1.0: 0.1447

[[goal]]
figure = "hold_slack_mbist_fast_1p32V_m40C_ns"
min = 0.0432   # 1.0: 0.0532

[[goal]]
figure = "hold_slack_tap_slow_1p08V_125C_ns"
min = 0.2452   # 1.0: 0.2552

[[goal]]
figure = "hold_slack_tap_typ_1p20V_25C_ns"
min = 0.1347   # 1.0: 0.1447

[[goal]]
figure = "hold_slack_tap_fast_1p32V_m40C_ns"
min = 0.0432   # 1.0: 0.0532
