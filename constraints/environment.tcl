# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
# Board drivers reach the input pads with edges of about a nanosecond, and the always-driven
# output pads drive 10 pF. The three-state pads of tdo and spi_miso are characterised up to
# 10 pF with their own pin and bond pad, so the board may load those two lines with 9 pF.
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
set_load 9.0 [get_ports {tdo spi_miso}]
