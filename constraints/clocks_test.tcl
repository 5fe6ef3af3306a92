# TESTER CLOCK
# The tester pulses clk and adc_clk together, so both pins carry one clock and the lockup
# latches carry the chains across the skew between the two trees.
create_clock -name clk -period 40.0 [get_ports {clk adc_clk}]

# TAP CLOCK
create_clock -name tck -period 50.0 [get_ports tck]

# FORWARDED CLOCK
# The clk_div4 branch runs on clk in test modes, and out_clk forwards it.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -setup 4.8 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
