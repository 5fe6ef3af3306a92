source [file join $::env(FLOW_DIR) lib load.tcl]

# ROUTING MODEL
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $layer_adjustment

# PAD REGISTERS
# Each register is put in the core row nearest its pad pin, on the first free sites at or left of
# the pin, and fixed there for the placer and the legalizer.
proc overlaps_placed {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach other [$::block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$other getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 1
    }
  }
  return 0
}

foreach {pad_name pin} $pad_registers {
  set pad [$block findInst $pad_name]
  set register [register_of_pad $pad $pin]
  set pin_box [[$pad findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  foreach row [$block getRows] {
    set distance [expr {abs([[$row getBBox] yMin] - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  set origin [$nearest getOrigin]
  set step [$nearest getSpacing]
  set x [expr {[lindex $origin 0] + (($pin_x - [lindex $origin 0]) / $step) * $step}]
  set y [lindex $origin 1]
  while {[overlaps_placed $register $x $y]} {
    set x [expr {$x - $step}]
  }
  $register setOrient [$nearest getOrient]
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  puts [format "pad register %s at (%.2f, %.2f) for %s/%s" [$register getName] [um $x] [um $y] $pad_name $pin]
}

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

save_stage
