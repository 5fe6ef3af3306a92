source [file join $::env(FLOW_DIR) $::env(DESIGN_NAME) setup.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# PAD CELLS AND BOND PADS
set pad_cells {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master getName] eq $bond_pad_cell} {
    lappend bond_pads $inst
  } elseif {[string match PAD* $type] && $type ne "PAD_SPACER"} {
    lappend pad_cells $inst
  }
}

proc touches {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] &&
        [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# PAIRING
# A bond pad is paired with the pad cell whose outer edge it touches. The pairing is then
# confirmed by connection: a signal pad cell's pad pin is on the bond pad's net, and a supply
# pad cell, which has no pad pin, must have a pin of its own on the supply net of its bond pad.
set errors 0
set partner [dict create]
foreach bond $bond_pads {
  set touching [lmap cell $pad_cells {
    expr {[touches [$bond getBBox] [$cell getBBox]] ? $cell : [continue]}
  }]
  set net [pin_net $bond pad]
  if {[llength $touching] != 1 || $net eq ""} {
    puts "ERROR: bond pad [$bond getName] touches [llength $touching] pad cells, net '$net'"
    incr errors
    continue
  }
  set cell [lindex $touching 0]
  if {[dict exists $partner $cell]} {
    puts "ERROR: pad cell [$cell getName] has two bond pads"
    incr errors
    continue
  }
  if {[$cell findITerm pad] ne "NULL"} {
    set connected [expr {[pin_net $cell pad] eq $net}]
  } else {
    set connected [expr {$net in [lmap iterm [$cell getITerms] {
      expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
    }]}]
  }
  if {!$connected} {
    puts "ERROR: pad cell [$cell getName] is not on net $net of bond pad [$bond getName]"
    incr errors
    continue
  }
  dict set partner $cell $bond
}
foreach cell $pad_cells {
  if {![dict exists $partner $cell]} {
    puts "ERROR: pad cell [$cell getName] has no bond pad"
    incr errors
  }
}
if {$errors > 0 || [llength $pad_cells] == 0} {
  puts "ERROR: $errors pairing errors among [llength $pad_cells] pad cells and [llength $bond_pads] bond pads"
  exit 1
}

# PAD TABLE
# The side is the die edge nearest to the pad cell. The port is the top-level port on the bond
# pad's net, and a supply port such as VDD appears once for each of its pads.
set pads {}
dict for {cell bond} $partner {
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  set key [expr {$side in {west east} ? $y : $x}]

  set net [[$bond findITerm pad] getNet]
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[llength $ports] != 1} {
    puts "ERROR: net [$net getName] of [$bond getName] has ports '$ports'"
    exit 1
  }
  set bterm [lindex [$net getBTerms] 0]
  set direction [string tolower [$bterm getIoType]]
  if {[$net getSigType] in {POWER GROUND}} {
    set direction [string tolower [$net getSigType]]
  }

  set bond_box [$bond getBBox]
  set bond_x [expr {(([$bond_box xMin] + [$bond_box xMax]) / 2.0 - [$die xMin]) / $dbu}]
  set bond_y [expr {(([$bond_box yMin] + [$bond_box yMax]) / 2.0 - [$die yMin]) / $dbu}]
  lappend pads [list $side $key [lindex $ports 0] $direction [$cell getName] \
    [[$cell getMaster] getName] [format %.3f $bond_x] [format %.3f $bond_y]]
}

# Pads are counted from the south-west corner: up the west side, right along the north,
# down the east and left along the south, as in a package drawing.
set table [open $::env(OUTPUT_PADS) w]
puts $table "side\torder\tport\tdirection\tinstance\tcell\tbond_x_um\tbond_y_um"
foreach side {west north east south} {
  set on_side [lsearch -all -inline -index 0 $pads $side]
  set decreasing [expr {$side in {east south}}]
  set on_side [lsort -real -index 1 [expr {$decreasing ? "-decreasing" : "-increasing"}] $on_side]
  set order 0
  foreach pad $on_side {
    puts $table [join [linsert [lrange $pad 2 end] 0 $side [incr order]] \t]
  }
}
close $table
puts "pads: [llength $pads] pad cells, each with one bond pad"
