# CORE CLOCK
create_clock -name clk -period 7.2727 [get_ports clk]

# ADC CLOCK
create_clock -name adc_clk -period 90.0 [get_ports adc_clk]

# TAP CLOCK
create_clock -name tck -period 50.0 [get_ports tck]

# OUTPUT WORD CLOCKS
set div4_pin [get_pins u_core.u_clock_reset.u_clock_divider.u_div4_mux.u_mux/X]
# clk_div4 is defined on the divider's clock mux and not on the divider register, because the
# tree builder fails on a generated clock at a register output.
create_generated_clock -name clk_div4 -source [get_ports clk] -divide_by 4 $div4_pin
create_generated_clock -name out_clk -source $div4_pin -master_clock clk_div4 -divide_by 1 [get_ports out_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2182 [get_clocks clk]
set_clock_uncertainty -setup 2.7 [get_clocks adc_clk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -setup 0.8727 [get_clocks {clk_div4 out_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]
