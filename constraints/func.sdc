# CLOCKS
source [file join [file dirname [info script]] clocks_functional.tcl]

# MODE
# test_mode is the TAP's own register, without a synchronizer and off the chains. The tester
# loads it only while clk and adc_clk are stopped, so it is a constant in every mode.
set_case_analysis 0 [get_pins {u_core.u_tap_ctrl.u_tap_regs.test_mode$*/Q}]
# test_en is a scan pin, held low on the board outside scan test.
set_case_analysis 0 [get_ports test_en]
# The input buffers write on adc_clk while MBIST is off.
set_case_analysis 0 [get_pins {u_core.u_sample_buffer_a.u_write_clk_mux.u_mux/S u_core.u_sample_buffer_b.u_write_clk_mux.u_mux/S}]

# ENVIRONMENT
source [file join [file dirname [info script]] environment.tcl]

# PORTS
source [file join [file dirname [info script]] ports_functional.tcl]
source [file join [file dirname [info script]] ports_tap.tcl]

# CROSSINGS AND ASYNCHRONOUS PINS
source [file join [file dirname [info script]] asynchronous.tcl]
source [file join [file dirname [info script]] crossings_functional.tcl]
