set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# ROOT
set root {}
foreach inst [$block getInsts] {
  if {[regexp $scan_enable_cell [$inst getName]]} {
    lappend root $inst
  }
}
if {[llength $root] != 1} {
  error "[llength $root] instances match the scan enable cell $scan_enable_cell"
}
set root_net {}
foreach iterm [[lindex $root 0] getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
if {$root_net eq "" || $root_net eq "NULL"} {
  error "the scan enable cell drives no net"
}

# CLOCK GATES
# Synthesis buffers scan_en on its way to the clock gates' SCE pins, with buffers and inverter
# pairs. Each SCE pin is traced back through them to the root, must see scan_en itself and not
# its inverse, and joins the sinks. Buffers and inverters left driving nothing go.
set gate_count 0
set gate_pins {}
set bypassed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set iterm [$inst findITerm SCE]
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $root_net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp $scan_output_buffers [[$driver getMaster] getName]]} {
      error "the SCE pin of [$inst getName] is not driven from scan_en through buffers"
    }
    if {[string match *_inv_* [[$driver getMaster] getName]]} {
      incr inversions
    }
    lappend bypassed $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} {
    error "the SCE pin of [$inst getName] does not see scan_en"
  }
  $iterm disconnect
  lappend gate_pins $iterm
  incr gate_count
}
set removed 0
set bypassed [lsort -unique $bypassed]
while {1} {
  set idle {}
  foreach inst $bypassed {
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} break
  foreach inst $idle {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  set bypassed [lmap inst $bypassed {
    if {[lsearch -exact $idle $inst] >= 0} continue
    set inst
  }]
}

# SINKS
# The loads left on the scan enable (test logic, and synthesis buffers that still serve it)
# join the gates' pins and the scan flops, so that every load hangs on the tree.
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    lappend sinks $iterm
  }
}
lappend sinks {*}$gate_pins
set scan_masters [lmap {plain scan} $scan_cells {set scan}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
  set iterm [$inst findITerm SCE]
  if {[$iterm getNet] eq "NULL"} {
    lappend sinks $iterm
  }
}
set sink_count [llength $sinks]

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most the fanout limit, by cutting the sinks along the longer side of their
# bounding box, in proportion to the groups that each part will make.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {list $iterm {*}[sink_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {round([llength $sorted] * ($groups / 2) / double($groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

# TREE
# Each level puts a buffer at the centre of every group and hands the buffers' inputs to the
# next level, until the root cell can drive what is left.
set buffer_master [$db findMaster $scan_buffer_cell]
set level 0
set buffer_count 0
while {[llength $sinks] > $scan_fanout} {
  set next {}
  set index 0
  foreach group [split_sinks $sinks $scan_fanout] {
    set name scan_en_${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    # A net named like an instance breaks its parasitics, since the timer reads the net's inner
    # nodes (name:number) as pins of that instance.
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm $group {
      $iterm connect $net
    }
    set xs [lmap iterm $group {lindex [sink_point $iterm] 0}]
    set ys [lmap iterm $group {lindex [sink_point $iterm] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        lappend next $iterm
      }
    }
    incr index
    incr buffer_count
  }
  set sinks $next
  incr level
}
foreach iterm $sinks {
  $iterm connect $root_net
}

set report [open $stage_dir/scan_enable.txt w]
puts $report "sinks $sink_count"
puts $report "clock_gates $gate_count"
puts $report "synthesis_buffers_removed $removed"
puts $report "buffers $buffer_count"
puts $report "levels $level"
close $report
