set design $::env(DESIGN_NAME)
set result_prefix lef
source [file join [file dirname [info script]] result.tcl]

# DIE AND PORTS OF THE LAYOUT
# Read from the final DEF as text, because the abstract and the layout cannot share one
# database under the same name.
set def_units ""
set die ""
set ports [dict create]
set def [open $::env(DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    continue
  }
  if {[regexp {^\s+- (\S+) \+ NET .*\+ DIRECTION (\w+)} $line -> port direction]} {
    dict set ports $port $direction
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
}
close $def
if {$die eq "" || [dict size $ports] == 0} {
  result 0 input "no DIEAREA or no PINS in $::env(DEF)"
  exit 1
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  result 0 macro "no macro $design in $::env(LEF)"
  exit 1
}

# SIZE
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
lassign $size width height
lassign $die die_width die_height
set same_size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]
result $same_size size "macro [join $size { x }] um, die [join $die { x }] um"

# PINS
# Supply ports are INPUT in both files, so every direction is compared.
set missing {}
set shapeless {}
set turned {}
foreach port [dict keys $ports] {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    lappend missing $port
    continue
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    lappend shapeless $port
  }
  if {[$mterm getIoType] ne [dict get $ports $port]} {
    lappend turned "$port [$mterm getIoType]"
  }
}
set extra [lmap mterm [$master getMTerms] {
  expr {[dict exists $ports [$mterm getName]] ? [continue] : [$mterm getName]}
}]
result [expr {[llength $missing] == 0}] pins \
  "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] ports of the layout are pins; missing: [listed $missing]"
result [expr {[llength $shapeless] == 0}] pin_shapes "pins without a shape: [listed $shapeless]"
result [expr {[llength $turned] == 0}] pin_directions "directions unlike the layout: [listed $turned]"
result [expr {[llength $extra] == 0}] extra_pins "pins that are no port: [listed $extra]"

# OBSTRUCTIONS
set routing_layers [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict incr blocked [$layer getName]
  }
}
set open_layers [lmap layer $routing_layers {expr {[dict exists $blocked $layer] ? [continue] : $layer}}]
result [expr {[llength $open_layers] == 0}] obstructions \
  "[expr {[llength $routing_layers] - [llength $open_layers]}] of [llength $routing_layers] routing layers obstructed ($routing_layers); without: [listed $open_layers]"

exit [expr {$failures > 0}]
