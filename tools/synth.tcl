set out_dir [lindex $argv 0]
set threads [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
file mkdir $out_dir $out_dir/reports

# SOURCES
set handle [open design.json]
set design [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed
set sources {}
foreach pattern [regexp -all -inline {[^"\s,]+} $listed] {
  lappend sources {*}[lsort [glob $pattern]]
}

# LIBRARIES
# The standard cells come first because they set the units, and the macros come last.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS
# Pads, clock gates, latches, scan flops and delay cells are placed by the RTL or by the flow
# only. Left free, the mapper uses input pads as buffers and delay cells as slow gates.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SETTINGS
# Registers keep their names and polarity so that the netlist pairs with the RTL register by
# register.
set_thread_count $threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Large units keep their borders, so every cell carries its unit's name and the area can be
# reported by unit. Units with cells that the constraints name stay flat, because inside a kept
# unit this tool reads those names with a slash.
set_keep_hierarchy equalizer trellis frame_control adc_capture output_port spi_slave reg_file mbist_ctrl

# READ
read_rtl -top $top {*}$sources
read_sdc constraints/func.sdc

# KIT CELLS
# Library cells that the RTL places reach the layout as written: pads, clock muxes, the clock
# inverter, scan muxes and the scan enable gate.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]

# SYNTHESIS
synthesize

# REPORTS
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells_by_module.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_check_types -violators > $out_dir/reports/electrical.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to $clock -path_count 5 > $out_dir/reports/paths_$name.txt
}
write_register_record -flat $out_dir/reports/registers.tsv

# NETLIST
write_netlist -flat -paths $out_dir/$top.v
