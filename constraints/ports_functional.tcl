# ADC DATA
# I is valid around the rising edge of adc_clk and Q around the falling edge, so every pin
# carries a delay against both edges.
set adc_data [get_ports {adc_a_data[*] adc_b_data[*]}]
set_input_delay -clock adc_clk -max 20.0 $adc_data
set_input_delay -clock adc_clk -min 0.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -max 20.0 -add_delay $adc_data
set_input_delay -clock adc_clk -clock_fall -min 0.0 -add_delay $adc_data

# OUTPUT WORD
set output_word [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 12.0 $output_word
set_output_delay -clock out_clk -min 0.0 $output_word
