# SCAN PINS
# scan_in shares adc_a_data[3:0] and adc_b_data[3:0], and scan_out shares out_data. The other
# ADC pins and out_valid keep their functional paths and get the same budgets.
set scan_inputs [get_ports {adc_a_data[*] adc_b_data[*] test_en}]
set_input_delay -clock clk -max 16.0 $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs

set scan_outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock clk -max 20.0 $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs
