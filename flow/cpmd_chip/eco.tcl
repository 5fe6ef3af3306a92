set clock_tree_built 1
source [file join $::env(FLOW_DIR) lib load.tcl]
source $flow_dir/lib/modes.tcl
read_timing_modes

# ROUTING SETUP
# The incremental router starts before any edit, so that it sees every net whose pins change.
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment
global_route -start_incremental

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/routed.spef
read_corner_parasitics $stage_dir/routed.spef

proc report_scenes {label} {
  set negative {}
  foreach mode $::timing_modes {
    set_mode $mode
    foreach corner $::corners {
      set scene [expr {$mode eq [lindex $::timing_modes 0] ? $corner : "${mode}_$corner"}]
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      puts [format "%s %-8s %-5s setup %7.3f hold %7.3f" $label $mode $corner $setup $hold]
      if {$setup < 0 || $hold < 0} {
        lappend negative $scene
      }
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $negative
}

report_scenes before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# START STATE
# Each cell's master and place before the repairs, so that the cells they add, resize or move are
# found afterwards by comparison.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# PLACEMENT OF CHANGED CELLS
# Unchanged cells are locked while the new and resized ones are legalized, so that no routed
# neighbour moves.
set changed {}
set start_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    lappend start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
puts "cells added or resized: [llength $changed]"

# ROUTING OF TOUCHED NETS
# A net is routed again when one of its cells is new, resized or moved, or when it lost a pin to a
# removed buffer.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {[lsearch -exact $changed $inst] >= 0
    || [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]}]
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

if {[dict size $touched] > 0} {
  lassign [split $route_layers -] bottom_layer top_layer
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
check_antennas -report_file $stage_dir/antenna.rpt

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/repaired.spef
read_corner_parasitics $stage_dir/repaired.spef
set negative [report_scenes after]
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[llength $negative] > 0} {
  puts "negative slack after the ECO in [join $negative {, }]"
}

save_stage
