source [file join [file dirname [info script]] netlist.tcl]

# CONSTRAINTS
# Every line that read_sdc prints is kept in the log, where a warning fails the readback.
puts "reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL sdc $::env(MODE) read: $message"
  exit 1
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "PASS sdc $::env(MODE) read: [llength $clocks] clocks ([join [lsort $clocks] {, }]) on the netlist at the $::env(CORNER) corner"
