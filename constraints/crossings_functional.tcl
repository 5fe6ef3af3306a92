# ADC AND CORE
# The input buffer crosses with Gray pointers each way, through two-flop synchronizers. The
# soft reset enters the ADC capture's reset synchronizer, the reset acknowledge and the
# overflow toggle return to clk through synchronizers of their own.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
