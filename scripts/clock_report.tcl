source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
foreach lib $corner_libs(slow) {
  read_liberty $lib
}

# CONSTRAINTS
# The functional mode holds every clock of the chip, clk_div4 included.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# SKEW AND INSERTION DELAY
# Each clock is reported on its own. The source latency of a generated clock is its master's tree
# up to the divider, so clk_div4 and out_clk show their own branch after it.
report_clock_skew -digits 3
report_clock_latency -digits 3
