# DESIGN
set design_name cpmd_chip
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

# LIBRARIES
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]

set corners {slow fast}
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
# The typical corner serves the clock report's slew check alone.
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set rc_setup $platform_dir/setRC.tcl
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Extracted capacitance is taken 12% up at the slow corner and 12% down at the fast one, the
# maximum and minimum RC of the specification's corners, as sign-off takes them.
set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}

# CELLS
set site CoreSite
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005
set dont_use_cells {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}
set tie_high {sg13g2_tiehi L_HI}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set io_filler_cells {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400
  sg13g2_Filler200
}
set bond_pad_cell bondpad_70x70

# Cells without function stay out of the netlists that simulation and equivalence read.
set physical_cells [concat $fill_cells $io_filler_cells $bond_pad_cell]

# SUPPLIES
set power_net VDD
set ground_net VSS
set io_power_net IOVDD
set io_ground_net IOVSS

# ROUTING
set signal_layers Metal1-Metal5
set route_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Tracks on the cells' own grid: 0.48 um across and 0.42 um along the rows, so every pin of a
# cell sits on a track and the router needs no off-grid access.
set track_pitch(Metal1) {0.48 0.42}
set track_pitch(Metal2) {0.48 0.42}
set track_pitch(Metal3) {0.48 0.42}
set track_pitch(Metal4) {0.48 0.42}
set track_pitch(Metal5) {0.48 0.42}
set track_pitch(TopMetal1) {2.28 2.28}
set track_pitch(TopMetal2) {4.0 4.0}
set layer_adjustment 0.3

# PLACEMENT
set target_utilization 0.56
set utilization_band {0.50 0.58}   ;# placed, before the clock tree and hold buffers
set place_density 0.62
set macro_halo {5.0 10.0}   ;# across and along the pin edges

# The SPI timing shares one core period between the spi_sck input and the spi_miso output, and
# the output pad alone takes about 4.8 ns at the slow corner, so the MISO register and the first
# synchronizer stage of spi_sck are fixed in the core row next to their pads.
set pad_registers {u_pad_spi_miso c2p u_pad_spi_sck p2c}

# TIMING
# Repairs time every mode of the sign-off at both corners. The first mode is the one whose
# constraints every stage reads. Hold on extracted wires at the fast corner, with minimum RC,
# came out 50 to 90 ps below the estimate on global routes, so hold is repaired with 0.16 ns in
# hand to keep 50 ps at sign-off. SRAM inputs bind at both corners (A_DIN needs 1.0 ns at slow).
set timing_modes {func shift capture mbist tap}
set setup_margin 0.0
set hold_margin 0.16

# The post-route ECO repairs on extracted wires, so it needs only a small margin on hold, and
# leaves alone any path that already meets it. Sign-off extracts the layout again from its DEF,
# and a long path came out 0.16 ns slower there than on the flow's extraction with the same
# capacitance scale (run 28), so setup keeps 0.2 ns in hand.
set eco_setup_margin 0.2
set eco_hold_margin 0.02

# Slew and load are repaired with a share of each limit in hand, because detailed routes come
# out longer than the estimates that the repairs see.
set slew_margin 10
set cap_margin 20

# SCAN
set scan_chain_count 8
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1
set clock_gate_cell sg13g2_slgcp_1   ;# test enable on the scan enable tree
set scan_buffer_cell sg13g2_buf_4
set scan_fanout 8
set scan_domain_order {adc_clk clk clk_div4}        ;# along each chain, west to east
set scan_domain_precedence {adc_clk clk_div4 clk}   ;# where several clocks reach a register
set scan_in_ports {
  adc_a_data[0] adc_a_data[1] adc_a_data[2] adc_a_data[3]
  adc_b_data[0] adc_b_data[1] adc_b_data[2] adc_b_data[3]
}
set scan_out_ports {
  out_data[0] out_data[1] out_data[2] out_data[3]
  out_data[4] out_data[5] out_data[6] out_data[7]
}
set scan_excluded_clocks {tck}
set synchronizer_first_stage {\.stage1(\[[0-9]+\])?(\$\S*)?$}
set scan_output_buffers {^sg13g2_(buf|inv)_[0-9]+$}
set scan_enable_cell {(^|\.)u_scan_enable\.u_and$}
