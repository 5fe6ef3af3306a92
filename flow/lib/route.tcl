set clock_tree_built 1
source [file join $::env(FLOW_DIR) lib load.tcl]

# GLOBAL ROUTE
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt

# DETAILED ROUTE
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

save_stage
