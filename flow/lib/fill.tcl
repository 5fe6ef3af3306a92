set clock_tree_built 1
source [file join $::env(FLOW_DIR) lib load.tcl]

# FILL
# Decap cells break the kit's Metal1 rules, so the rows take plain fill cells alone.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage
