source [file join $::env(FLOW_DIR) lib load.tcl]

# ROUTING MODEL
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

save_stage
