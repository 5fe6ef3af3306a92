# SETTINGS
set flow_dir $::env(FLOW_DIR)
set block_dir $flow_dir/$::env(DESIGN_NAME)
source $block_dir/setup.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# DESIGN
# A saved stage carries its own LEF data, so the LEF files are read only for the netlist.
# Stages behind the clock tree set clock_tree_built before they come here, so the constraints
# count the port budgets from the tree's arrivals.
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $design_name
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $rc_setup
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

source [file join $::env(FLOW_DIR) lib parasitics.tcl]

# The one register on the net of a pad pin, for the pad registers of the block's setup.
proc register_of_pad {pad pin} {
  set net [[$pad findITerm $pin] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $pad && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "[$pad getName]/$pin reaches [llength $registers] registers, not one"
  }
  return [lindex $registers 0]
}

# Cells that a stage added get their supply pins first. The database goes last, since make
# takes it for the whole stage.
proc save_stage {} {
  global_connect
  set path $::stage_dir/$::design_name
  write_db $path.odb.part
  file rename -force $path.odb.part $path.odb
}
