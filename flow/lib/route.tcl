set clock_tree_built 1
source [file join $::env(FLOW_DIR) lib load.tcl]
source $flow_dir/lib/modes.tcl
read_timing_modes

# GLOBAL ROUTE
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Routed wires are longer than the placement's estimate, which moves load, slew and hold, so
# all three are repaired again before the detailed route.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

# DETAILED ROUTE
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

save_stage
