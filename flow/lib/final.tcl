set clock_tree_built 1
source [file join $::env(FLOW_DIR) lib load.tcl]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design_name.spef
read_corner_parasitics $stage_dir/$design_name.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# VIEWS
write_def $stage_dir/$design_name.def
write_verilog -remove_cells $physical_cells $stage_dir/$design_name.v

save_stage
