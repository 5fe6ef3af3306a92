source [file join $::env(FLOW_DIR) lib load.tcl]
source $block_dir/floorplan.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set row_step [dbu $row_height]
set site_step [dbu $site_width]

# GROUP LAYOUT
# Each cell goes into the first row with room for it, and the tie cells come last, one for
# every few inputs.
proc input_pins {master} {
  lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }
}

set input_count 0
foreach {name master} $spare_cells {
  incr input_count [llength [input_pins $master]]
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set members $spare_cells
for {set tie 0} {$tie < $tie_count} {incr tie} {
  lappend members tie_$tie [lindex $spare_tie 0]
}
set layout {}
set row_ends {}
foreach {name master} $members {
  set width [[$db findMaster $master] getWidth]
  set row 0
  while {$row < [llength $row_ends] && [lindex $row_ends $row] + $width > [dbu $spare_row_width]} {
    incr row
  }
  if {$row == [llength $row_ends]} {
    lappend row_ends 0
  }
  lappend layout $name $master [lindex $row_ends $row] $row
  lset row_ends $row [expr {[lindex $row_ends $row] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_ends]
set group_height [expr {[llength $row_ends] * $row_step}]

# ROOM
# A group may stand where its box keeps the clearance from the core edge and from every macro,
# and every row that it needs is there.
set clearance [dbu $spare_clearance]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
set rows_by_y {}
foreach core_row [$block getRows] {
  set box [$core_row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$core_row getOrient]]
}

proc group_origin {center_x center_y} {
  global core site_step row_step group_width group_height
  set x [expr {[$core xMin] + round(($center_x - $group_width / 2.0 - [$core xMin]) / $site_step) * $site_step}]
  set y [expr {[$core yMin] + round(($center_y - $group_height / 2.0 - [$core yMin]) / $row_step) * $row_step}]
  return [list $x $y]
}

proc group_fits {x y} {
  global core clearance keepouts rows_by_y row_step group_width group_height
  set right [expr {$x + $group_width}]
  set top [expr {$y + $group_height}]
  if {$x < [$core xMin] + $clearance || $y < [$core yMin] + $clearance ||
      $right > [$core xMax] - $clearance || $top > [$core yMax] - $clearance} {
    return 0
  }
  foreach box $keepouts {
    lassign $box left bottom box_right box_top
    if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} {
      return 0
    }
  }
  for {set row_y $y} {$row_y < $top} {incr row_y $row_step} {
    if {![dict exists $rows_by_y $row_y]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $rows_by_y $row_y] {
      lassign $segment left segment_right
      if {$left <= $x && $right <= $segment_right} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# GRID
# The pitch starts from the free area, counted on a 10 um raster of group centres, shared
# equally among the groups. Grid lines fall into channels or onto macros unevenly, so the pitch
# is then taken within 10% of that figure, in steps of 1%, where the count of groups that fit
# comes nearest the target.
proc grid_origins {pitch} {
  global core
  set columns [expr {int([$core dx] / $pitch)}]
  set lines [expr {int([$core dy] / $pitch)}]
  set offset_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
  set offset_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2.0}]
  set origins {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set origin [group_origin [expr {$offset_x + $column * $pitch}] [expr {$offset_y + $line * $pitch}]]
      if {[group_fits {*}$origin]} {
        lappend origins $origin
      }
    }
  }
  return $origins
}

set raster [dbu 10.0]
set free 0
for {set center_y [$core yMin]} {$center_y < [$core yMax]} {incr center_y $raster} {
  for {set center_x [$core xMin]} {$center_x < [$core xMax]} {incr center_x $raster} {
    if {[group_fits {*}[group_origin $center_x $center_y]]} {
      incr free
    }
  }
}
set estimate [expr {sqrt(double($free) * $raster * $raster / $spare_groups)}]
set best {}
for {set percent -10} {$percent <= 10} {incr percent} {
  set pitch [expr {$estimate * (1.0 + $percent / 100.0)}]
  set origins [grid_origins $pitch]
  set miss [expr {abs([llength $origins] - $spare_groups)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $pitch $origins]
  }
}
lassign $best miss pitch origins

# CELLS
# Spares are fixed before global placement, so the placer works around them. They are marked
# dont_touch so that no repair removes or resizes logic that drives nothing, and only once they
# are wired, because a dont_touch pin cannot be connected.
set spares {}
set group 0
foreach origin $origins {
  lassign $origin group_x group_y
  set insts {}
  foreach {name master x row} $layout {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$name]
    set row_y [expr {$group_y + $row * $row_step}]
    $inst setOrient [lindex [dict get $rows_by_y $row_y] 0 2]
    $inst setLocation [expr {$group_x + $x}] $row_y
    $inst setPlacementStatus FIRM
    dict set insts $name $inst
    lappend spares $inst
  }

  # TIE-OFFS
  set loads 0
  foreach {name master} $spare_cells {
    foreach pin [input_pins $master] {
      set tie [expr {$loads / $spare_tie_fanout}]
      set net [$block findNet spare_${group}_low_$tie]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block spare_${group}_low_$tie]
        [[dict get $insts tie_$tie] findITerm [lindex $spare_tie 1]] connect $net
      }
      [[dict get $insts $name] findITerm $pin] connect $net
      incr loads
    }
  }
  incr group
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

set report [open $stage_dir/spares.txt w]
puts $report "groups $group"
puts $report [format "pitch_um %.1f" [um $pitch]]
puts $report [format "group_um %.2f x %.2f" [um $group_width] [um $group_height]]
puts $report "cells_per_group [expr {[llength $layout] / 4}]"
puts $report "ties_per_group $tie_count"
close $report

save_stage
