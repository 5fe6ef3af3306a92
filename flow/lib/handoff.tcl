set clock_tree_built 1
source [file join $::env(FLOW_DIR) $::env(DESIGN_NAME) setup.tcl]
source [file join $::env(FLOW_DIR) lib parasitics.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# DESIGN AT ONE CORNER
# Each corner has a session of its own, so a view never mixes the delays of two corners.
read_db $::env(INPUT_DB)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_setup

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
set extracted_spef $handoff_dir/$design_name.$corner.extracted.spef
write_spef $extracted_spef
set layout_spef [corner_spef $extracted_spef $corner]
read_spef $layout_spef

# TIMING MODEL
write_timing_model -library_name ${design_name}_$corner $handoff_dir/$design_name.$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# PARASITICS FOR THE NETLIST
# The layout's SPEF has the bond pad on every signal pad, which the netlist leaves out with the
# other physical cells. A timer reading it against the netlist cannot place those pins, and the
# port's parasitics stop short of the pad cell, so each such pin becomes an internal node of the
# net.
set spef_in $layout_spef
set spef_out $handoff_dir/$design_name.$corner.spef
source [file join $::env(FLOW_DIR) lib handoff_spef.tcl]
file delete $layout_spef $extracted_spef

# ABSTRACT
# The abstract is the same at every corner, so only the first corner writes it.
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
}

source [file join $::env(FLOW_DIR) lib handoff_three_state.tcl]
