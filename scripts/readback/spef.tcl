source [file join [file dirname [info script]] netlist.tcl]

# PARASITICS
if {[catch {read_spef $::env(SPEF)} message]} {
  puts "FAIL spef $::env(CORNER) read: $message"
  exit 1
}
set report [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
puts $report
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "FAIL spef $::env(CORNER) annotation: report not understood"
  exit 1
}
# OPEN SPARE OUTPUTS
# The spare cells' outputs stay unconnected until a metal-only change uses them. A pin without a
# net has no parasitics, so the timer counts it as an unannotated driver; these pins are taken
# out of the count and nothing else is.
set open_outputs 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet spare_*] -filter "direction == output"] {
  if {[$pin net] eq "NULL"} {
    incr open_outputs
  }
}
set unannotated [expr {$unannotated - $open_outputs}]

set nets [llength [get_nets *]]
set ok [expr {$unannotated == 0 && $partial == 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] spef $::env(CORNER) annotation: $unannotated unannotated and $partial partially unannotated drivers, $open_outputs open spare-cell outputs left out, $nets nets in the netlist"
exit [expr {!$ok}]
