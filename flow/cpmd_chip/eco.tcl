set clock_tree_built 1
source [file join $::env(FLOW_DIR) lib load.tcl]
source $flow_dir/lib/modes.tcl
read_timing_modes

set db [ord::get_db]
set tri_state_pad [$db findMaster sg13g2_IOPadTriOut16mA]

proc instance {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The database keeps the escapes of bit names, which the pattern leaves out. Registers that reset
# to one are mapped onto flops that reset to zero, so their Q pins carry the complement of the
# RTL register.
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# ROUTING SETUP
# The incremental router starts before any edit, so that it sees every net whose pins change.
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment
global_route -start_incremental

# PAD SWAP
# The three-state pad has one pin more than the old pad, so the instance is made again with its
# name, place, orientation and status, and its nets are joined again by pin name.
proc swap_pad {name master} {
  set old [instance $name]
  set location [$old getLocation]
  set orient [$old getOrient]
  set status [$old getPlacementStatus]
  set connections {}
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $::block $master $name]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  return $new
}

set tdo_pad [swap_pad u_pad_tdo $tri_state_pad]
set miso_pad [swap_pad u_pad_spi_miso $tri_state_pad]

# NEW CELLS
proc add_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

# TDO enable: set in Shift-IR (4'hA) and Shift-DR (4'h2), whose low three state bits are 3'b010.
# The state register resets to Test-Logic-Reset (4'hF), so its flops hold ~state.
set tdo_flop [register {u_core.u_tap_ctrl.tdo$*}]
set state_n0 [pin_net [register {u_core.u_tap_ctrl.state\[0\]$*}] Q]
set state_n1 [pin_net [register {u_core.u_tap_ctrl.state\[1\]$*}] Q]
set state_n2 [pin_net [register {u_core.u_tap_ctrl.state\[2\]$*}] Q]
set shift_low_bits [add_net u_core.u_tap_ctrl.shift_state_low_bits]
set shift_state [add_net u_core.u_tap_ctrl.shift_state]
set tdo_enable [add_net u_core.u_tap_ctrl.tdo_en]
# The TAP reset reaches its flops through a tree of buffers whose nets each hold eight loads at
# most, so the new flop takes the net of that tree with the fewest loads.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set reset_root [pin_net $tdo_flop RESET_B]
while {[driver $reset_root] ne "NULL" && [is_buffer [driver $reset_root]]} {
  set reset_root [pin_net [driver $reset_root] A]
}
set tdo_reset $reset_root
set reset_nets [list $reset_root]
while {[llength $reset_nets] > 0} {
  set reset_nets [lassign $reset_nets net]
  if {[llength [$net getITerms]] < [llength [$tdo_reset getITerms]]} {
    set tdo_reset $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend reset_nets [pin_net [$iterm getInst] X]
    }
  }
}
set tdo_cells [list \
  [add_cell sg13g2_and2_1 u_core.u_tap_ctrl.shift_state_low_bits_gate \
    [list A $state_n0 B $state_n2 X $shift_low_bits]] \
  [add_cell sg13g2_nor2b_1 u_core.u_tap_ctrl.shift_state_gate \
    [list A $state_n1 B_N $shift_low_bits Y $shift_state]] \
  [add_cell sg13g2_dfrbpq_1 {u_core.u_tap_ctrl.tdo_en$_DFF_NN0_} \
    [list D $shift_state CLK [pin_net $tdo_flop CLK] RESET_B $tdo_reset Q $tdo_enable]]]
puts "tdo_en reset from [$tdo_reset getName] with [llength [$tdo_reset getITerms]] pins"
[$tdo_pad findITerm c2p_en] connect $tdo_enable

# MISO enable: ~spi_cs_n & ~cs_n_q, with cs_n_q reset high and so held inverted by its flop.
set cs_n_pin [pin_net [instance u_pad_spi_cs_n] p2c]
set cs_n_q_n [pin_net [register {u_core.u_spi_slave.cs_n_q$*}] Q]
set miso_enable [add_net u_core.u_spi_slave.spi_miso_en]
set miso_cells [list \
  [add_cell sg13g2_nor2b_1 u_core.u_spi_slave.spi_miso_en_gate \
    [list A $cs_n_pin B_N $cs_n_q_n Y $miso_enable]]]
[$miso_pad findITerm c2p_en] connect $miso_enable

set new_cells [concat $tdo_cells $miso_cells]
global_connect

# PLACEMENT
# Each group goes into the core row nearest its pad's enable pin. Only the fill cells under the
# group are removed, and every start cell is locked while the new cells are legalized.
set core [$block getCoreArea]
proc nearest_core_point {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$::core xMin], min([$::core xMax] - [dbu 20], $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - [dbu $::row_height], $y))}]
  return [list $x $y]
}

set fill_window [dbu 20]
set removed_fill {}
foreach {pad cells} [list $tdo_pad $tdo_cells $miso_pad $miso_cells] {
  lassign [nearest_core_point [$pad findITerm c2p_en]] x y
  set left [expr {$x - $fill_window}]
  set right [expr {$x + $fill_window}]
  set bottom [expr {$y - 2 * [dbu $row_height]}]
  set top [expr {$y + 2 * [dbu $row_height]}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0
        && [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
puts "removed [llength $removed_fill] fill cells"

set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    lappend start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts "placed [$cell getName] at [um $x] [um $y]"
}

# TRIAL SWAP
# The pads' electrical limits are read on this placed database before anything is routed.
if {[info exists ::env(ECO_TRIAL)]} {
  write_def $stage_dir/$design_name.def
  save_stage
  exit
}

# ROUTING
# Every net that gained or lost a pin is routed again, the pads' c2p nets too: the three-state
# pad's c2p pin is narrower and its c2p_en pin lies where the old c2p pin was.
set touched_nets {}
foreach cell [concat $new_cells $tdo_pad $miso_pad] {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched_nets $net] < 0} {
      lappend touched_nets $net
    }
  }
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "routing again: [$net getName]"
}
global_route -end_incremental

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $stage_dir/antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design_name.spef
read_spef $stage_dir/$design_name.spef

set negative {}
foreach mode $timing_modes {
  set_mode $mode
  foreach corner $corners {
    set scene [expr {$mode eq [lindex $timing_modes 0] ? $corner : "${mode}_$corner"}]
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "slack %-8s %-5s setup %7.3f hold %7.3f" $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      lappend negative $scene
    }
  }
}
set_mode [lindex $timing_modes 0]
if {[llength $negative] > 0} {
  error "negative slack in [join $negative {, }]"
}

# VIEWS
write_def $stage_dir/$design_name.def
write_verilog -remove_cells $physical_cells $stage_dir/$design_name.v

save_stage
