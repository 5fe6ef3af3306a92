source [file join $::env(FLOW_DIR) lib load.tcl]
source $block_dir/floorplan.tcl

# CELL AREA
# Flops are counted at the size of their scan twins, which they become in the next stages.
array set scan_twin $scan_cells
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[info exists scan_twin([$master getName])]} {
      set twin [$db findMaster $scan_twin([$master getName])]
      set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
  }
}

# The spare groups of a later stage count in full, with their tie cells.
set spare_inputs 0
set spare_area 0.0
foreach {name master} $spare_cells {
  set cell [$db findMaster $master]
  set spare_area [expr {$spare_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  foreach mterm [$cell getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr spare_inputs
    }
  }
}
set tie [$db findMaster [lindex $spare_tie 0]]
set spare_ties [expr {($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set spare_area [expr {$spare_groups * ($spare_area + $spare_ties * [um [$tie getWidth]] * [um [$tie getHeight]])}]
set final_cell_area [expr {($cell_area + $scan_area + $spare_area) * (1.0 + $cell_growth)}]

# CORE
# A block may hold its core at a side fixed in its settings, which the estimate below then only
# reports.
set side_raw [expr {sqrt(($final_cell_area + $macro_area) / $target_utilization)}]
set core_side [expr {round($side_raw / $side_step) * $side_step}]
if {[info exists core_side_fixed]} {
  set core_side $core_side_fixed
}

# DIE
# The pad ring stands outside the core ring with the bond pads and the seal ring beyond it.
# The margin is rounded up to whole steps so the core keeps the cells' grid, and the die to
# whole microns so the pad sites fill each side exactly.
set corner_master [$db findMaster $corner_cell]
set pad_depth [um [$corner_master getHeight]]
set bond_depth [um [[$db findMaster $bond_pad_cell] getHeight]]
set bond_width [um [[$db findMaster $bond_pad_cell] getWidth]]
set io_offset [expr {$seal_ring_space + $bond_depth}]
set margin [expr {ceil(($io_offset + $pad_depth + $pad_core_gap) / $side_step) * $side_step}]
set die_side [expr {ceil($core_side + 2 * $margin)}]
set core_llx $margin
set core_lly $margin

# PAD FIT
array set supply_cell $supply_pad_cells
set row_length [expr {$die_side - 2 * ($io_offset + $pad_depth)}]
foreach side {north east south west} {
  set width 0.0
  foreach name $pads($side) {
    if {[info exists supply_cell($name)]} {
      set master [$db findMaster $supply_cell($name)]
    } else {
      set master [[[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst] getMaster]
    }
    set width [expr {$width + [um [$master getWidth]]}]
  }
  set needed [expr {$width + ([llength $pads($side)] + 1) * $pad_gap_min}]
  if {$needed > $row_length} {
    error "the $side pads need $needed um of a $row_length um side"
  }
  set pad_use($side) [expr {$width / $row_length}]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_llx $core_lly [expr {$core_llx + $core_side}] [expr {$core_lly + $core_side}]]

# TRACKS
foreach layer [array names track_pitch] {
  lassign $track_pitch($layer) x_pitch y_pitch
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

# SUPPLY PINS
add_global_connection -net $power_net -pin_pattern {^vdd$} -power
add_global_connection -net $ground_net -pin_pattern {^vss$} -ground
add_global_connection -net $io_power_net -pin_pattern {^iovdd$} -power
add_global_connection -net $io_ground_net -pin_pattern {^iovss$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Signal pads are found by the port on their pad pin, supply pads by master in name order.
foreach {token master} $supply_pad_cells {
  set supply_pads($token) [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
}
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set order {}
  foreach name $pads($side) {
    if {[info exists supply_pads($name)]} {
      if {[llength $supply_pads($name)] == 0} {
        error "no $name pad is left for the $side side"
      }
      lappend order [lindex $supply_pads($name) 0]
      set supply_pads($name) [lrange $supply_pads($name) 1 end]
    } else {
      set pad {}
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
          set pad [[$iterm getInst] getName]
        }
      }
      if {$pad eq ""} {
        error "port $name reaches no pad"
      }
      lappend order $pad
    }
  }
  place_pads -row $row -mode uniform $order
}
foreach name [array names supply_pads] {
  if {[llength $supply_pads($name)] > 0} {
    error "$name pads left unplaced: $supply_pads($name)"
  }
}

# CORNERS
# Corner cells have no function, so the netlist leaves them out and they go into the corner rows here.
place_corners $corner_cell

# FILL AND BOND PADS
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_filler_cells
}
global_connect
connect_by_abutment
set io_pads [lmap inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} continue
  set inst
}]
set bond_inset [expr {([um [[[lindex $io_pads 0] getMaster] getWidth]] - $bond_width) / 2.0}]
place_bondpad -bond $bond_pad_cell [lmap inst $io_pads {$inst getName}] \
  -offset [list $bond_inset [expr {-$bond_depth}]]

# PORT PINS
# Each signal port takes its pad's bond edge on the top signal layer as its pin, in place of
# the bond pad's TopMetal2, so that no signal shape lies above the routing layers.
set pin_layer [[ord::get_db_tech] findLayer [lindex [split $route_layers -] end]]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPad] || [[$iterm getMTerm] getName] ne "pad"} continue
    set box [$iterm getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}
remove_io_rows

# REPORT
set report [open $stage_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_area]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "final_cell_area_um2 %.1f" $final_cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_side_raw_um %.2f" $side_raw]
puts $report [format "core_side_um %.2f" $core_side]
puts $report [format "die_side_um %.2f" $die_side]
puts $report [format "core_margin_um %.2f" $margin]
puts $report [format "utilization_expected %.3f" [expr {($final_cell_area + $macro_area) / ($core_side * $core_side)}]]
foreach side {north east south west} {
  puts $report [format "pads_%s %d %.3f" $side [llength $pads($side)] $pad_use($side)]
}
close $report

save_stage
