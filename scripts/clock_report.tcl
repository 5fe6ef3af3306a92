source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/clock.tcl
source $::env(FLOW_DIR)/lib/parasitics.tcl

# Each corner is read in a session of its own, because the timer's pin arrivals are the worst
# over every corner loaded.
set corner $::env(CORNER)
if {[info exists ::env(CLOCK_SPREAD_BUDGET)] && $::env(CLOCK_SPREAD_BUDGET) ne ""} {
  set clock_spread_budget $::env(CLOCK_SPREAD_BUDGET)
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}

# CONSTRAINTS
# The functional mode holds every clock of the chip, clk_div4 included. A layout before routing
# has no extraction, so its wires are estimated from the placement.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $rc_setup
  set_routing_layers -signal $route_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "Corner $corner, parasitics $parasitics"

set block [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# SKEW AND INSERTION DELAY
# Each clock is reported on its own. The source latency of a generated clock is its master's tree
# up to the divider, so clk_div4 and out_clk show their own branch after it.
report_clock_skew -digits 3
report_clock_latency -digits 3

# CLK SINKS
# A register is gated when the first cell above its clock pin that is not a buffer is a clock
# gate. Macros' clock pins are reported apart from the registers.
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $name"
  }
  return $pin
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq $::clock_gate_cell} {
      return 1
    }
    if {[lsearch -exact $::cts_buffers [$master getName]] < 0} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# SPI PAD REGISTERS
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# The register behind a pad pin, across any buffers and inverters that repair put on the way.
proc pad_register {pad_name pin} {
  set net [[[$::block findInst $pad_name] findITerm $pin] getNet]
  while {$net ne "NULL"} {
    if {$pin eq "c2p"} {
      set driver [net_driver $net]
      set found [expr {$driver eq "" ? {} : [list [$driver getInst]]}]
    } else {
      set found [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getInst
      }]
    }
    if {[llength $found] != 1} {
      return {}
    }
    set inst [lindex $found 0]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return {}
    }
    if {$pin eq "c2p"} {
      set net [[$inst findITerm A] getNet]
    } else {
      set output [$inst findITerm X]
      set net [[expr {$output eq "NULL" ? [$inst findITerm Y] : $output}] getNet]
    }
  }
  return {}
}

set sync [pad_register u_pad_spi_sck p2c]
set miso [pad_register u_pad_spi_miso c2p]

# Registers that another clock reaches as well, such as those of the clk_div4 branch, are left
# out of the spread and counted apart. So are the SPI pad registers, which the flow clocks one
# buffer late and one level early on purpose, and whose timing the SPI check below judges.
set registers {}
set other_clocks 0
set pad_clocks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  if {[$iterm getInst] in [list $sync $miso]} {
    lappend pad_clocks [format "%s %.3f to %.3f ns" [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
    incr other_clocks
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lappend registers [list [get_full_name $pin] $early $late [behind_gate $iterm]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta_pin $iterm]
    if {[$iterm isInputSignal] && [get_property $pin is_register_clock]
        && [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
      lappend macros [list [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] 0]
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc arrival_range {sinks} {
  set earliest [lindex [lsort -real -index 1 $sinks] 0]
  set latest [lindex [lsort -real -index 2 $sinks] end]
  return [list [lindex $earliest 1] [lindex $latest 2] [lindex $earliest 0] [lindex $latest 0]]
}

# SPREAD
if {$corner in {slow fast}} {
  if {[llength $registers] == 0} {
    verdict clk_spread_$corner 0 "no register is clocked by clk"
  } else {
    lassign [arrival_range $registers] earliest latest first last
    set gated [lsearch -all -inline -exact -index 3 $registers 1]
    verdict clk_spread_$corner [expr {$latest - $earliest <= $clock_spread_budget + 1e-6}] \
      [format "%.3f ns over %d registers (%d behind gates), %.3f to %.3f ns, from %s to %s; budget %.3f ns" \
        [expr {$latest - $earliest}] [llength $registers] [llength $gated] $earliest $latest $first $last \
        $clock_spread_budget]
    puts "  registers that another clock reaches too, left out: $other_clocks"
    puts "  SPI pad registers, left out: [join $pad_clocks {; }]"
    foreach {label group} [list ungated [lsearch -all -inline -exact -index 3 $registers 0] gated $gated] {
      if {[llength $group] > 0} {
        lassign [arrival_range $group] earliest latest
        puts [format "  %s registers: %d, %.3f to %.3f ns" $label [llength $group] $earliest $latest]
      }
    }
  }
  if {[llength $macros] > 0} {
    lassign [arrival_range $macros] earliest latest first last
    puts [format "  macro clock pins: %d, %.3f to %.3f ns, from %s to %s" [llength $macros] $earliest $latest \
      $first $last]
  }
}

# SCK TO MISO
# The constraints give the spi_sck input and the spi_miso output one core period together and
# leave out the clock arrivals at their registers, the synchronizer's first stage and the MISO
# register, and with them the clock's setup uncertainty (the specification's 3% of the period).
# The chip's SCK-to-MISO delay stays within five core periods when the MISO register's late
# arrival exceeds the stage's early arrival by no more than the two paths' slack less that
# uncertainty.
proc path_slack {paths} {
  if {[llength $paths] != 1} {
    error "expected one path, found [llength $paths]"
  }
  return [get_property [lindex $paths 0] slack]
}

# The spread and the gates are judged on the extraction as it is, as release 1.1's spread was
# measured. The SPI figure takes the corner's capacitance scale, as sign-off does.
if {$corner in {slow fast}} {
  if {$::env(SPEF) ne ""} {
    read_spef [corner_spef $::env(SPEF) $corner]
  }
  if {$sync eq "" || $miso eq ""} {
    verdict spi_registers_$corner 0 "spi_sck does not reach one register, or spi_miso does not come from one"
  } else {
    set sync_clock [sta_pin [$sync findITerm CLK]]
    set miso_clock [sta_pin [$miso findITerm CLK]]
    set skew [expr {[get_property $miso_clock arrival_max_rise] - [get_property $sync_clock arrival_min_rise]}]
    set input_slack [path_slack [find_timing_paths -path_delay max -from [get_ports spi_sck] \
      -to [sta_pin [$sync findITerm D]]]]
    set output_slack [path_slack [find_timing_paths -path_delay max -through [get_pins u_pad_spi_miso/c2p] \
      -to [get_ports spi_miso]]]
    set period [get_property [get_clocks clk] period]
    set uncertainty [expr {0.03 * $period}]
    verdict spi_sck_to_miso_$corner [expr {$skew + $uncertainty <= $input_slack + $output_slack + 1e-6}] \
      [format "%.3f ns at most (five core periods %.3f ns); clock of %s %.3f ns after %s, pad path slack %.3f and %.3f ns, uncertainty %.3f ns" \
        [expr {5 * $period - $input_slack - $output_slack + $skew + $uncertainty}] [expr {5 * $period}] \
        [get_full_name $miso_clock] $skew [get_full_name $sync_clock] $input_slack $output_slack $uncertainty]
  }
}

# CLOCK GATES
# Fanout and loads are checked once, with the slew at the typical corner. Every corner checks
# the slew on the gate's net against the Liberty's limits.
set gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set inst
}]
if {[llength $gates] == 0} {
  verdict clock_gates_$corner 0 "no $clock_gate_cell in the layout"
}
set worst_fanout 0
set wrong_loads {}
set liberty_misses {}
set typ_misses {}
set worst_slew {0.0 {}}
set distances {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    lappend wrong_loads "[$gate getName] drives nothing"
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[lsearch -exact $cts_buffers [$master getName]] < 0} {
      lappend wrong_loads "[$gate getName] drives [[$iterm getInst] getName] ([$master getName])"
    }
  }

  # Slew at the gate's output and at every pin of its net.
  set pins [concat [list [sta_pin [$gate findITerm GCLK]]] [lmap iterm $loads {sta_pin $iterm}]]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    if {$corner eq "typ" && $slew > $clock_slew_limit_typ + 1e-6} {
      lappend typ_misses [format "%s %.3f ns" [get_full_name $pin] $slew]
    }
  }
  sta::redirect_string_begin
  sta::report_slew_checks [sta::find_net [$net getName]] [llength $pins] 0 1 [sta::get_scenes] max
  set text [sta::redirect_string_end]
  set checked [regexp -all -line {^Pin } $text]
  if {$checked != [llength $pins]} {
    lappend liberty_misses "[$gate getName]: the timer checked $checked of [llength $pins] pins"
  }
  foreach {match pin limit slew} [regexp -all -inline -line {^Pin (\S+) .*\nmax slew\s+(\S+)\nslew\s+(\S+)} $text] {
    if {$slew > $limit} {
      lappend liberty_misses "$pin $slew ns over $limit ns"
    }
  }

  # Distance from the gate to the middle of the registers below it.
  set sinks {}
  set waiting $loads
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting iterm]
    set inst [$iterm getInst]
    if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] >= 0} {
      set onward [[$inst findITerm X] getNet]
      if {$onward ne "NULL"} {
        lappend waiting {*}[lmap next [$onward getITerms] {
          if {![$next isInputSignal]} continue
          set next
        }]
      }
    } else {
      lappend sinks $inst
    }
  }
  if {[llength $sinks] > 0} {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $sinks {lindex [inst_center $inst] 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $sinks {lindex [inst_center $inst] 1}]] / [llength $sinks]}]
    lassign [inst_center $gate] gate_x gate_y
    set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / [$block getDbUnitsPerMicron]}]
    lappend distances [list $distance [$gate getName] [llength $sinks]]
  }
}
if {[llength $gates] > 0} {
  if {$corner eq "typ"} {
    verdict gate_fanout [expr {$worst_fanout <= $clock_fanout_limit}] \
      "[llength $gates] gates drive at most $worst_fanout pins (limit $clock_fanout_limit)"
    verdict gate_loads [expr {[llength $wrong_loads] == 0}] \
      [expr {[llength $wrong_loads] == 0 ? "every gate drives clock buffers alone" : [join [lrange $wrong_loads 0 9] "; "]}]
    verdict gate_slew_typ [expr {[llength $typ_misses] == 0}] [expr {[llength $typ_misses] == 0 ?
      [format "at most %.3f ns at %s (limit %.3f ns)" {*}$worst_slew $clock_slew_limit_typ] :
      "[llength $typ_misses] pins over [format %.3f $clock_slew_limit_typ] ns: [join [lrange $typ_misses 0 9] {; }]"}]
  }
  verdict gate_slew_liberty_$corner [expr {[llength $liberty_misses] == 0}] [expr {[llength $liberty_misses] == 0 ?
    [format "at most %.3f ns at %s, within the Liberty limits" {*}$worst_slew] : [join [lrange $liberty_misses 0 9] "; "]}]
  if {[llength $distances] > 0 && $corner eq "typ"} {
    set distances [lsort -real -index 0 $distances]
    puts [format "  gate to its registers' middle: median %.1f um, largest %.1f um (%s, %d registers)" \
      [lindex $distances [expr {[llength $distances] / 2}] 0] {*}[lindex $distances end]]
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
