source [file join $::env(FLOW_DIR) lib load.tcl]
source $block_dir/floorplan.tcl

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_side [um [$core dx]]

# MACROS BY NAME
# Each role takes exactly one instance of its master whose path matches, so a renamed or
# duplicated memory stops the stage instead of landing in the wrong place. Paths are matched
# without the escapes that the netlist puts before brackets.
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
foreach {role master pattern} $srams {
  set found {}
  foreach inst $macro_insts {
    set path [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    set names [lmap inst $macro_insts {string map {\\ {}} [$inst getName]}]
    error "role $role matches [llength $found] instances of $master; macros are: $names"
  }
  set sram($role) [lindex $found 0]
}
if {[llength $macro_insts] != [array size sram]} {
  error "[llength $macro_insts] macros in the netlist, [array size sram] roles in the floorplan"
}

proc macro_height {role} {
  return [um [[$::sram($role) getMaster] getHeight]]
}

proc macro_width {role} {
  return [um [[$::sram($role) getMaster] getWidth]]
}

# Positions go onto the site grid across and the manufacturing grid up.
proc place_sram {role x y orientation} {
  set x [expr {$::core_llx + round(($x - $::core_llx) / $::site_width) * $::site_width}]
  set y [expr {round($y / $::manufacturing_grid) * $::manufacturing_grid}]
  set inst $::sram($role)
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# PLACEMENT
place_srams

# FIT CHECK
# Every pair is checked from the LEF outlines: no overlap, and where a pin edge looks at the
# other macro, at least the channel width between them.
set report [open $stage_dir/macros.txt w]
puts $report [format "%-15s %-32s %-3s %9s %9s %9s %9s" role instance orient llx lly urx ury]
foreach role [lsort [array names sram]] {
  set box [$sram($role) getBBox]
  puts $report [format "%-15s %-32s %-3s %9.3f %9.3f %9.3f %9.3f" $role [$sram($role) getName] \
    [$sram($role) getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$role lies outside the core"
  }
}
set roles [lsort [array names sram]]
foreach first $roles {
  set a [$sram($first) getBBox]
  foreach second $roles {
    if {[string compare $first $second] >= 0} {
      continue
    }
    set b [$sram($second) getBBox]
    set across [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set up [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$across > 0 && $up > 0} {
      error "$first overlaps $second"
    }
    if {$across <= 0} {
      continue
    }
    if {[$a yMin] < [$b yMin]} {
      set lower $first
      set upper $second
    } else {
      set lower $second
      set upper $first
    }
    set gap [um [expr {-$up}]]
    set facing [expr {[$sram($lower) getOrient] eq "MX" || [$sram($upper) getOrient] eq "R0"}]
    if {$facing && $gap < $channel_min} {
      error "$lower and $upper face each other across [format %.2f $gap] um"
    }
  }
}
close $report

# ROWS
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

save_stage
