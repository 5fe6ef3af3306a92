# ADC DATA
# I is valid around the rising edge of adc_clk and Q around the falling edge, so every pin
# carries a delay against both edges.
set adc_data [get_ports {adc_a_data[*] adc_b_data[*]}]
set_input_delay -clock adc_clk -max 20.0 $adc_data
set_input_delay -clock adc_clk -min 0.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -max 20.0 -add_delay $adc_data
set_input_delay -clock adc_clk -clock_fall -min 0.0 -add_delay $adc_data

# SCAN INPUTS
# adc_a_data[3:0] and adc_b_data[3:0] also reach the scan input of each chain's first flop, a
# path that the scan enable, held low here, never selects. The scan mux lies inside the flop,
# where the enable's case analysis cannot cut it, so those scan inputs are held constant
# instead. The first flops follow the placement, so they are found behind the pads and any
# buffers or inverters.
proc scan_input_loads {pad} {
  set loads {}
  set drivers [get_pins $pad/p2c]
  while {[llength $drivers] > 0} {
    set next {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $drivers] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend loads $pin
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    set drivers $next
  }
  return $loads
}

foreach pad {u_pad_adc_a_data_0 u_pad_adc_a_data_1 u_pad_adc_a_data_2 u_pad_adc_a_data_3
             u_pad_adc_b_data_0 u_pad_adc_b_data_1 u_pad_adc_b_data_2 u_pad_adc_b_data_3} {
  set first_scan_inputs [scan_input_loads $pad]
  if {[llength $first_scan_inputs] > 0} {
    # Not selected in this mode. Before the chains are stitched there is none to hold.
    set_case_analysis 0 $first_scan_inputs
  }
}

# OUTPUT WORD
set output_word [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 12.0 $output_word
set_output_delay -clock out_clk -min 0.0 $output_word
