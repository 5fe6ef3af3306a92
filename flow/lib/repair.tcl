source [file join $::env(FLOW_DIR) lib load.tcl]

# PARASITICS
set_routing_layers -signal $route_layers -clock $clock_layers
estimate_parasitics -placement

# REPAIR
# Slew, load and fanout come first, so the setup repair starts from legal nets.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage
