# CORE SIZE
set cell_growth 0.08   ;# clock tree, repair and hold buffers over the scanned cell area
set side_step 30.24    ;# 8 rows, 63 sites and 72 horizontal tracks

# Release 2.0's core, derived at its RTL freeze from 56% of the placed cell area on the 1.0 outline.
set core_side_fixed 1874.88

# PAD RING
set seal_ring_space 70.0
set pad_core_gap 45.0  ;# core ring and the straps from the pads
set pad_gap_min 1.0    ;# one I/O filler at least between two pads

# Scan chain 0 runs along the top of the core and chain 7 along the bottom, so the scan inputs
# on adc_a_data[3:0] rise up the west side and the outputs on out_data[7:0] fall down the east.
set pads(west) {
  IOVSS adc_a_data[9] adc_a_data[8] adc_a_data[7] adc_a_data[6] adc_a_data[5] VDD adc_clk VSS
  adc_a_data[4] adc_a_data[3] adc_a_data[2] adc_a_data[1] adc_a_data[0] IOVDD
}
set pads(south) {
  VDD VSS adc_b_data[3] adc_b_data[2] adc_b_data[1] adc_b_data[0] adc_b_data[4] IOVSS IOVDD
  adc_b_data[5] adc_b_data[6] adc_b_data[7] adc_b_data[8] adc_b_data[9] VDD VSS
}
set pads(east) {
  IOVSS out_data[7] out_data[6] out_data[5] out_data[4] IOVDD VDD out_valid out_clk VSS
  lock irq IOVSS out_data[3] out_data[2] out_data[1] out_data[0] IOVDD
}
set pads(north) {
  IOVSS test_en rst_n trst_n IOVDD VDD clk VSS spi_sck spi_cs_n spi_mosi spi_miso tck tms tdi tdo
}
set supply_pad_cells {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}
set corner_cell sg13g2_Corner

# MACROS
# Antenna A is g_antenna[0] in the equalizer, and each antenna's MAC unit n keeps its taps in
# the tap store of g_unit[n].
set channel_min 80.0   ;# where a pin edge faces logic
set edge_margin 40.0   ;# between the core edge and a macro's back, for wires from the pads
set back_gap 10.0      ;# between two macros whose backs face

set srams {
  input_buffer_a RM_IHPSG13_2P_256x32_c2_bm_bist {\.u_sample_buffer_a\.}
  input_buffer_b RM_IHPSG13_2P_256x32_c2_bm_bist {\.u_sample_buffer_b\.}
  pilot_store_a  RM_IHPSG13_1P_256x32_c2_bm_bist {\.u_frame_control\.u_store_a\.}
  pilot_store_b  RM_IHPSG13_1P_256x32_c2_bm_bist {\.u_frame_control\.u_store_b\.}
  tap_store_a0   RM_IHPSG13_2P_256x32_c2_bm_bist {\.g_antenna\[0\]\..*\.g_unit\[0\]\.}
  tap_store_a1   RM_IHPSG13_2P_256x32_c2_bm_bist {\.g_antenna\[0\]\..*\.g_unit\[1\]\.}
  tap_store_b0   RM_IHPSG13_2P_256x32_c2_bm_bist {\.g_antenna\[1\]\..*\.g_unit\[0\]\.}
  tap_store_b1   RM_IHPSG13_2P_256x32_c2_bm_bist {\.g_antenna\[1\]\..*\.g_unit\[1\]\.}
  survivor_0     RM_IHPSG13_1P_256x32_c2_bm_bist {\.u_survivor_memory\.g_bank\[0\]\.}
  survivor_1     RM_IHPSG13_1P_256x32_c2_bm_bist {\.u_survivor_memory\.g_bank\[1\]\.}
  survivor_2     RM_IHPSG13_1P_256x32_c2_bm_bist {\.u_survivor_memory\.g_bank\[2\]\.}
}

# Every macro has its signal pins on its lower edge, so R0 turns them down and MX up. Each band is
# two facing pairs, the input buffer and pilot store across the sample-window channel and the two
# tap stores across the MAC channel. Antenna B fills the south-west corner from the bottom and
# antenna A mirrors it from the top, so the two bands meet back to back in the middle.
proc place_srams {} {
  global core_llx core_lly core_side edge_margin back_gap channel_min

  set tall [macro_height tap_store_a0]
  set short [macro_height pilot_store_a]

  # CHANNELS
  # The height left over after the macros is shared equally by the four band channels and the
  # gap between the bands.
  set fixed [expr {2 * (3 * $tall + $short + $back_gap)}]
  set spare [expr {$core_side - 2 * $edge_margin - $fixed}]
  set channel [expr {floor($spare / 5.0 / 0.42) * 0.42}]
  if {$channel < $channel_min} {
    error "band channels of [format %.1f $channel] um are below $channel_min um; the core is too small"
  }
  set ::band_channel $channel

  # ANTENNA B BAND
  set x [expr {$core_llx + $edge_margin}]
  set y [expr {$core_lly + $edge_margin}]
  place_sram input_buffer_b $x $y MX
  set y [expr {$y + $tall + $channel}]
  place_sram pilot_store_b $x $y R0
  set y [expr {$y + $short + $back_gap}]
  place_sram tap_store_b0 $x $y MX
  set y [expr {$y + $tall + $channel}]
  place_sram tap_store_b1 $x $y R0

  # ANTENNA A BAND
  set y [expr {$core_lly + $core_side - $edge_margin - $tall}]
  place_sram input_buffer_a $x $y R0
  set y [expr {$y - $channel - $short}]
  place_sram pilot_store_a $x $y MX
  set y [expr {$y - $back_gap - $tall}]
  place_sram tap_store_a0 $x $y R0
  set y [expr {$y - $channel - $tall}]
  place_sram tap_store_a1 $x $y MX

  # SURVIVOR BANKS
  # Banks 0 and 1 face each other across their channel, and bank 2 faces the traceback logic
  # above the stack. The stack is centred on the east edge beside the output pads.
  set width [macro_width survivor_0]
  set stack [expr {3 * $short + $channel + $back_gap}]
  set x [expr {$core_llx + $core_side - $edge_margin - $width}]
  set y [expr {$core_lly + ($core_side - $stack) / 2.0}]
  place_sram survivor_0 $x $y MX
  set y [expr {$y + $short + $channel}]
  place_sram survivor_1 $x $y R0
  set y [expr {$y + $short + $back_gap}]
  place_sram survivor_2 $x $y MX
}

# POWER GRID
set ring_width 10.0
set ring_spacing 4.0
set ring_offset 6.0
set strap_width 5.0
set strap_pitch 60.48   ;# each net once in two TopMetal1 and TopMetal2 tracks of 30.24 um
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 16.8   ;# at least two straps of each net cross the macros' VDD! bars

# SPARE CELLS
# Each group serves metal-only changes near it: gates and two reset flops, every input on a
# tie-low cell and every output open. The flops stay in reset with their clock held low.
set spare_groups 100
set spare_cells {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1 buf4 sg13g2_buf_4 flop_0 sg13g2_dfrbp_1 flop_1 sg13g2_dfrbp_1
}
set spare_tie {sg13g2_tielo L_LO}
set spare_tie_fanout 8      ;# the kit's fanout limit
set spare_row_width 30.0    ;# two rows a group
# A group keeps this far from the core edge, where the pad wires enter, and from every macro,
# which keeps it out of the halos and the ends of the channels where the pin wires gather.
set spare_clearance 30.0
