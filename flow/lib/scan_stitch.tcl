source [file join $::env(FLOW_DIR) lib load.tcl]

# CHAINS
source $flow_dir/scan/stitch.tcl

# SCAN ENABLE
source $flow_dir/scan/scan_enable.tcl

# PLACEMENT
# Lockup latches and the enable tree were dropped beside their loads, and the placer now
# spreads them among the placed cells.
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment
global_placement -incremental -density $place_density -routability_driven

save_stage
