source [file join $::env(FLOW_DIR) lib load.tcl]
source $flow_dir/lib/modes.tcl
source $block_dir/clock.tcl

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_center {iterms} {
  set xs [lmap iterm $iterms {lindex [inst_center [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [inst_center [$iterm getInst]] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# GATE COPIES
# A gate whose registers lie far apart drives a wide tree of its own, and its far registers end
# after every other sink of clk. Its registers are cut at the middle of their longer side until
# each part fits within the span, and each part but the one nearest the gate gets a copy of the
# gate on the same clock, enable and scan enable. The gate and its copies stand at the middle of
# their parts.
proc span_groups {iterms span} {
  set points [lmap iterm $iterms {list $iterm {*}[inst_center [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set coordinates [expr {$axis == 1 ? $xs : $ys}]
  set middle [expr {([tcl::mathfunc::max {*}$coordinates] + [tcl::mathfunc::min {*}$coordinates]) / 2}]
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] <= $middle} {
      lappend low [lindex $point 0]
    } else {
      lappend high [lindex $point 0]
    }
  }
  return [concat [span_groups $low $span] [span_groups $high $span]]
}

proc place_at {inst center} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $center 0] - [$master getWidth] / 2}] \
    [expr {[lindex $center 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set copied_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set groups [span_groups $loads [dbu $gate_group_span]]
  if {[llength $groups] == 1} continue
  incr copied_gates

  set centers [lmap group $groups {group_center $group}]
  lassign [inst_center $gate] gate_x gate_y
  set distances [lmap center $centers {
    expr {abs([lindex $center 0] - $gate_x) + abs([lindex $center 1] - $gate_y)}
  }]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  place_at $gate [lindex $centers $nearest]

  set index 0
  foreach group [lreplace $groups $nearest $nearest] center [lreplace $centers $nearest $nearest] {
    incr index
    set name [$gate getName]_copy$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy $center
    incr gate_copies
  }
}
puts "clock gates copied $copied_gates, copies added $gate_copies"

# The copies take the enable and scan enable nets of their gates over the fanout limit.
set_routing_layers -signal $route_layers -clock $clock_layers
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_options

# GATED NETS
# The tree builder may leave the net below a clock gate of ten registers or fewer without a
# tree, and the gate would then drive its registers over the fanout and clock slew limits. The
# registers left on a gate are cut by position into groups within the fanout limit, and each
# group gets a buffer at its middle. The router numbers the names given.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# A clock pin moves from its leaf net to the net above the leaf buffer, where that net has room
# under the fanout limit. A leaf buffer left without loads goes, with its net.
proc raise_clock_pin {clock_iterm} {
  set lower [$clock_iterm getNet]
  set feeder [net_driver $lower]
  if {$feeder eq "" || [[[$feeder getInst] getMaster] getName] ni $::cts_buffers} {
    return 0
  }
  set upper [[[$feeder getInst] findITerm A] getNet]
  if {[llength [net_loads $upper]] >= $::clock_fanout_limit} {
    return 0
  }
  $clock_iterm disconnect
  $clock_iterm connect $upper
  if {[llength [net_loads $lower]] == 0} {
    odb::dbInst_destroy [$feeder getInst]
    odb::dbNet_destroy $lower
  }
  return 1
}

set gate_count 0
set gate_buffer_count 0
set gates_raised 0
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

  # Names without brackets or dots, which the parasitics writer escapes in a form that some
  # readers refuse.
  set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
  foreach group [load_groups $loads $clock_fanout_limit] {
    lassign [group_center $group] x y
    set x [um $x]
    set y [um $y]
    set pins [lmap iterm $group {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $gate_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${name}_leaf_ -net_name ${name}_leaf_net_
    incr gate_buffer_count
  }

  # The tree ended at the gate as at a register, so the new buffers would put its registers one
  # level below every other. The gate takes its clock from the level above instead.
  if {[raise_clock_pin [$gate findITerm CLK]]} {
    incr gates_raised
  }
}
puts "clock gates $gate_count, leaf buffers added below them $gate_buffer_count, gates raised a level $gates_raised"

# PAD REGISTERS
# A pad register on an input pin gets the block's extra clock buffers, the last one beside it. One
# on an output pin takes its clock from the level above its leaf buffer, where that net has room
# under the fanout limit.
set sync_buffer_count 0
set raised_registers 0
foreach {pad_name pin} $pad_registers {
  set register [register_of_pad [$block findInst $pad_name] $pin]
  if {$pin eq "p2c"} {
    set clock_pin [sta::find_pin [$register getName]/CLK]
    lassign [inst_center $register] x y
    foreach cell $pad_sync_clock_buffers {
      insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location [list [um $x] [um $y]] \
        -buffer_name ${pad_name}_sync_clock_ -net_name ${pad_name}_sync_clock_net_
      incr sync_buffer_count
    }
    continue
  }
  set clock_iterm [$register findITerm CLK]
  if {[raise_clock_pin $clock_iterm]} {
    incr raised_registers
  }
}
puts "clock buffers added before pad synchronizers $sync_buffer_count, pad registers raised a level $raised_registers"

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
