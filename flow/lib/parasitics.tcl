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

proc read_corner_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
