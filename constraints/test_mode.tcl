# TEST MODE
# test_mode is the TAP's own register, without a synchronizer and off the chains. The tester
# loads it only while clk and adc_clk are stopped, so it is a constant in every mode.
set_case_analysis 1 [get_pins {u_core.u_tap_ctrl.u_tap_regs.test_mode$*/Q}]
