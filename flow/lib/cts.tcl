source [file join $::env(FLOW_DIR) lib load.tcl]
source $flow_dir/lib/modes.tcl
source $block_dir/clock.tcl

# CLOCK TREE
set_routing_layers -signal $route_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_options

# CONSTRAINTS ON THE TREE
# Clock arrivals exist only now, so every mode is read again with the tree in place and its
# clocks propagated.
set ::clock_tree_built 1
read_timing_modes
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage
