set db [ord::get_db]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc pad_core_net {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port reaches no pad"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# SCAN FLOPS BY DOMAIN
# A register that several clocks reach, behind a clock mux that the constraints leave open,
# belongs to the first of them in precedence.
set scan_masters [lmap {plain scan} $scan_cells {set scan}]
foreach clock $scan_domain_precedence {
  foreach reg [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $reg] getName]
    if {![info exists domain($name)]} {
      set domain($name) $clock
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} continue
  set name [$inst getName]
  if {![info exists domain($name)]} {
    error "scan flop $name is clocked by none of $scan_domain_precedence"
  }
  lassign [inst_center $inst] x y
  lappend flops [list $inst $x $y $domain($name)]
}
set flop_count [llength $flops]

# STRIPES
# The core is cut into horizontal stripes of equal flop counts, one a chain, with chain 0 at
# the top. Within a stripe the domains follow each other in the order given, so a chain
# changes clock at most once a domain.
set flops [lsort -integer -index 2 $flops]
set core [$block getCoreArea]
set core_width [$core dx]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set stripe [expr {$scan_chain_count - 1 - $chain}]
  set first [expr {$stripe * $flop_count / $scan_chain_count}]
  set last [expr {($stripe + 1) * $flop_count / $scan_chain_count - 1}]
  set members [lrange $flops $first $last]
  set bottom [lindex $members 0 2]
  set top [lindex $members end 2]
  set segments {}

  # SERPENTINE
  # Lanes run east and west in turn over each domain's part of the stripe, an odd number of
  # them so the last lane ends on the east side at the scan output. The lane height that
  # makes the shortest chain for n flops spread over width W and height H is sqrt(3 W H / n).
  foreach clock $scan_domain_order {
    set group [lsearch -all -inline -exact -index 3 $members $clock]
    if {[llength $group] == 0} continue
    set height [expr {max($top - $bottom, 1)}]
    set lane_height [expr {sqrt(3.0 * $core_width * $height / [llength $group])}]
    set lanes [expr {max(1, 2 * int(round($height / $lane_height / 2.0 - 0.5)) + 1)}]
    set segment {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set low [expr {$bottom + $lane * $height / double($lanes)}]
      set high [expr {$bottom + ($lane + 1) * $height / double($lanes)}]
      set in_lane {}
      foreach flop $group {
        set y [lindex $flop 2]
        if {$y >= $low && ($y < $high || ($lane == $lanes - 1 && $y <= $high))} {
          lappend in_lane $flop
        }
      }
      if {$lane % 2 == 0} {
        lappend segment {*}[lsort -integer -index 1 $in_lane]
      } else {
        lappend segment {*}[lsort -integer -decreasing -index 1 $in_lane]
      }
    }
    lappend segments $segment
  }

  # DOMAIN ENDS
  # The last flop of each domain drives a lockup latch or the output multiplexer, and logic
  # behind a synchronizer's first stage breaks the synchronizer. So every domain ends on its last
  # other flop, and a last domain of first stages alone moves to the front of the chain.
  set ends [lmap segment $segments {
    set last -1
    for {set index 0} {$index < [llength $segment]} {incr index} {
      if {![regexp $synchronizer_first_stage [string map {\\ {}} [[lindex $segment $index 0] getName]]]} {
        set last $index
      }
    }
    set last
  }]
  if {[lindex $ends end] < 0} {
    set segments [linsert [lrange $segments 0 end-1] 0 [lindex $segments end]]
    set ends [linsert [lrange $ends 0 end-1] 0 [lindex $ends end]]
  }
  if {[lindex $ends end] < 0} {
    error "chain $chain holds synchronizer first stages only"
  }
  set segments [lmap segment $segments last $ends {
    if {$last < 0} {
      set segment
    } else {
      concat [lreplace $segment $last $last] [list [lindex $segment $last]]
    }
  }]
  set order [concat {*}$segments]
  set chains($chain) $order
}

# STITCH
set tie_master [$db findMaster [lindex $tie_high 0]]
set latch_master [$db findMaster $lockup_cell]
set table [open $stage_dir/chains.tsv w]
set summary [open $stage_dir/chains.txt w]
puts $table "chain\tposition\tinstance\tcell\tclock"
puts $summary [format "%-5s %-14s %-12s %6s %7s %s" chain scan_in scan_out length lockups clocks]
set lockup_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [lindex $scan_in_ports $chain]
  set scan_out [lindex $scan_out_ports $chain]
  set previous_net [pad_core_net $scan_in p2c]
  set previous_clock {}
  set previous_inst {}
  set position 0
  set lockups 0
  set clocks {}

  foreach flop $chains($chain) {
    lassign $flop inst x y clock

    # LOCKUP LATCH
    # The latch is open while the launching clock is low, so the next domain sees the data
    # half a cycle later and keeps its hold margin across the skew between the two trees.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_b]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set location [$previous_inst getLocation]
      $latch setLocation {*}$location
      $tie setLocation {*}$location
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      puts $table "$chain\t$position\t$name\t$lockup_cell\t$previous_clock"
      incr position
      incr lockups
      set previous_net $latch_net
    }

    [$inst findITerm SCD] connect $previous_net
    puts $table "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock"
    incr position
    if {[lsearch -exact $clocks $clock] < 0} {
      lappend clocks $clock
    }
    set previous_net [pin_net $inst Q]
    set previous_clock $clock
    set previous_inst $inst
  }

  # SCAN OUTPUT
  # The output pad's multiplexer has its test input tied low in the netlist, and the chain's
  # last flop takes that input over. Placement may have buffered the pad's input, also with
  # inverter pairs, so the search walks back through both. A tie cell left driving nothing goes.
  set net [pad_core_net $scan_out c2p]
  set mux [net_driver $net]
  while {$mux ne "" && [regexp $scan_output_buffers [[$mux getMaster] getName]]} {
    set mux [net_driver [[$mux findITerm A] getNet]]
  }
  if {$mux eq "" || [$mux findITerm A1] eq "NULL"} {
    error "$scan_out is not driven by a scan output multiplexer"
  }
  set test_input [$mux findITerm A1]
  set tie_net [$test_input getNet]
  $test_input disconnect
  $test_input connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $tie_net
  }

  incr lockup_count $lockups
  set length [llength $chains($chain)]
  set lengths($chain) $length
  puts $summary [format "%-5d %-14s %-12s %6d %7d %s" $chain $scan_in $scan_out $length $lockups $clocks]
}
close $table

set longest [tcl::mathfunc::max {*}[lmap chain [array names lengths] {set lengths($chain)}]]
set shortest [tcl::mathfunc::min {*}[lmap chain [array names lengths] {set lengths($chain)}]]
puts $summary [format "flops %d lockups %d spread %.2f%%" $flop_count $lockup_count \
  [expr {100.0 * ($longest - $shortest) / $longest}]]
close $summary
