# THREE-STATE OUTPUTS
# The timing model and the abstract write every output as always driven. An output whose pad can
# release it becomes TRISTATE in the LEF and gets a three_state function in the Liberty, made of
# the model's pins that release it (three_state_release, set in the design's three_state.tcl).
set three_state_ports {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if {[get_property $pin direction] eq "tristate"} {
      lappend three_state_ports [get_name $port]
    }
  }
}
puts "three-state outputs: [join $three_state_ports { }]"
if {[llength $three_state_ports] > 0} {
  source [file join $::env(FLOW_DIR) $::env(DESIGN_NAME) three_state.tcl]
}

proc rewrite {path pattern replacement} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[regsub $pattern $text $replacement text] != 1} {
    error "$path: no match for $pattern"
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

foreach port $three_state_ports {
  if {![info exists three_state_release($port)]} {
    error "no three_state_release for the three-state output $port"
  }
  rewrite $handoff_dir/$design_name.$corner.lib \
    "(\n(\\s*)pin\\(\"$port\"\\) \\x7b\n\\s*direction : output;)" \
    "\\1\n\\2  three_state : \"$three_state_release($port)\";"
  if {$corner eq [lindex $corners 0]} {
    rewrite $handoff_dir/$design_name.lef \
      "(\n  PIN $port\n    DIRECTION OUTPUT) ;" "\\1 TRISTATE ;"
  }
}
