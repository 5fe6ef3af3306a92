source [file join $::env(FLOW_DIR) lib load.tcl]

# GLOBAL ROUTE
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt

# TIMING ON ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage
