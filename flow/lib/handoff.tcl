set clock_tree_built 1
source [file join $::env(FLOW_DIR) $::env(DESIGN_NAME) setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# DESIGN AT ONE CORNER
# Each corner has a session of its own, so a view never mixes the delays of two corners.
read_db $::env(INPUT_DB)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_setup

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/$design_name.$corner.spef
read_spef $handoff_dir/$design_name.$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design_name}_$corner $handoff_dir/$design_name.$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ABSTRACT AND PAD LIST
# Both are the same at every corner, so only the first corner writes them.
if {$corner ne [lindex $corners 0]} {
  exit
}
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef

set block [ord::get_db_block]
set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  set key [expr {$side in {west east} ? $y : $x}]
  set pad_net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      set pad_net [[$iterm getNet] getName]
    }
  }
  if {$pad_net eq ""} {
    set pad_net [string map {u_pad_ ""} [$inst getName]]
  }
  lappend pads [list $side $key $pad_net [$inst getName] $master]
}

# Pads are counted from the south-west corner: up the west side, right along the north,
# down the east and left along the south, as in a package drawing.
set table [open $handoff_dir/pads.tsv w]
puts $table "side\torder\tpad\tinstance\tcell"
foreach side {west north east south} {
  set on_side [lsearch -all -inline -index 0 $pads $side]
  set decreasing [expr {$side in {east south}}]
  set on_side [lsort -real -index 1 [expr {$decreasing ? "-decreasing" : "-increasing"}] $on_side]
  set order 0
  foreach pad $on_side {
    lassign $pad pad_side key pad_net name master
    puts $table "$side\t[incr order]\t$pad_net\t$name\t$master"
  }
}
close $table
