source [file join $::env(FLOW_DIR) lib load.tcl]

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
# An open supply pin passes placement unseen, so every one must be on a net by now.
global_connect
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins] > 0} {
  error "[llength $open_pins] supply pins are open, first [lindex $open_pins 0]"
}

# REPORTS
set_routing_layers -signal $route_layers -clock $clock_layers
estimate_parasitics -placement
set report [open $stage_dir/timing.txt w]
foreach scene [sta::scenes] {
  puts $report [format "setup_wns_%s %s" [$scene name] [sta::format_time [sta::worst_slack_scene $scene max] 3]]
}
close $report
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $stage_dir/setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# VIEWS
write_def $stage_dir/$design_name.def
write_verilog -remove_cells $physical_cells $stage_dir/$design_name.v

save_stage
