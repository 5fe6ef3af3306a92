# TAP PINS
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]

# TDO is launched on the falling edge of tck, and the tester strobes it on the next one.
set_output_delay -clock tck -clock_fall -max 25.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]
