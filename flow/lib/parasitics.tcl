# CORNER PARASITICS
# One extraction serves every corner. The copy for a corner carries the block's capacitance scale
# for it in the SPEF's capacitance unit, as sign-off times the slow corner with maximum and the
# fast corner with minimum RC.
proc corner_spef {spef corner} {
  set scale [dict get $::corner_cap_scale $corner]
  if {$scale == 1.0} {
    return $spef
  }
  set stream [open $spef r]
  set text [read $stream]
  close $stream
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$spef has no capacitance unit of 1 PF to scale"
  }
  set scaled [file rootname $spef].$corner.spef
  set stream [open $scaled w]
  puts -nonewline $stream $text
  close $stream
  return $scaled
}

# Every scene takes the copy of its corner: the first mode's scenes are named by their corner, and
# every other mode's by the mode and the corner.
proc read_corner_parasitics {spef} {
  set files {}
  foreach corner $::corners {
    dict set files $corner [corner_spef $spef $corner]
  }
  foreach scene [sta::scenes] {
    set name [$scene name]
    read_spef -corner $name [dict get $files [lindex [split $name _] end]]
  }
}
