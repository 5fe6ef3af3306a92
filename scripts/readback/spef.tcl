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
set nets [llength [get_nets *]]
set ok [expr {$unannotated == 0 && $partial == 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] spef $::env(CORNER) annotation: $unannotated unannotated and $partial partially unannotated drivers, $nets nets in the netlist"
exit [expr {!$ok}]
