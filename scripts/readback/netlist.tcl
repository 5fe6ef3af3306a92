source [file join $::env(FLOW_DIR) $::env(DESIGN_NAME) setup.tcl]

# NETLIST AT ONE CORNER
foreach lib $corner_libs($::env(CORNER)) {
  read_liberty $lib
}

# The I/O corner cells are in the netlist but in none of the kit's timing libraries. Their entry
# in the kit's placeholder library is copied into a library of its own, because reading the whole
# placeholder library beside the real one gives a warning for every tristate pad cell.
set placeholder [open $io_dir/lib/sg13g2_io_dummy.lib]
set text [read $placeholder]
close $placeholder
if {![regexp {^(.*?library\s*\(\s*sg13g2_io_dummy\s*\)\s*\{.*?)\n\s*cell\s*\(} $text -> head] ||
    ![regexp {\n(\s*cell\s*\(\s*sg13g2_Corner\s*\)\s*\{[^\}]*\})} $text -> corner_cell]} {
  puts "FAIL netlist: no sg13g2_Corner in the kit's placeholder library"
  exit 1
}
set corner_lib [file join $::env(OUTPUT_DIR) sg13g2_corner.lib]
set out [open $corner_lib w]
puts $out "$head\n$corner_cell\n\}"
close $out
read_liberty $corner_lib

read_verilog $::env(NETLIST)
link_design $design_name
