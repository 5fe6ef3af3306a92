source [file join $::env(FLOW_DIR) lib load.tcl]
source $flow_dir/lib/modes.tcl
source $block_dir/clock.tcl

# CLOCK TREE
set_routing_layers -signal $route_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_options

# GATED NETS
# The tree builder may leave the net below a clock gate of ten registers or fewer without a
# tree, and the gate would then drive its registers over the fanout and clock slew limits. The
# registers left on a gate are cut by position into groups within the fanout limit, and each
# group gets a buffer at its middle. The router numbers the names given.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[inst_center [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [load_groups [lrange $sorted $half end] $limit]]
}

set gate_count 0
set gate_buffer_count 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  incr gate_count
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] in $cts_buffers} continue
    set iterm
  }]
  if {[llength $loads] == 0} continue
  foreach group [load_groups $loads $clock_fanout_limit] {
    set xs [lmap iterm $group {lindex [inst_center [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [inst_center [$iterm getInst]] 1}]
    set x [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set pins [lmap iterm $group {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $gate_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name [$gate getName]_leaf_ -net_name [$gate getName]_leaf_net_
    incr gate_buffer_count
  }
}
puts "clock gates $gate_count, leaf buffers added below them $gate_buffer_count"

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

# The clock report reads the tree from a DEF.
write_def $stage_dir/$design_name.def

save_stage
