source [file join $::env(FLOW_DIR) lib load.tcl]

source $flow_dir/scan/swap.tcl

save_stage
