# FLOPS TO SWAP
# Registers on an excluded clock (the TAP) stay plain, so they never shift with the chains.
array set twin $scan_cells
set db [ord::get_db]
foreach clock $scan_excluded_clocks {
  foreach reg [all_registers -clock $clock -cells] {
    set kept([[sta::sta_to_db_inst $reg] getName]) 1
  }
}

# SWAP
# A scan flop has two more pins than its plain twin, so the cell is rebuilt under the same name
# with every connection carried over. SCD and SCE stay open until the chains are stitched.
set swapped 0
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} continue
  set name [$inst getName]
  if {[info exists kept($name)]} {
    incr left
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set report [open $stage_dir/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept $left"
close $report
