# CLOCK TREE
# The kit has no clock buffers, so the trees take plain buffers. Its fanout limit of 8 holds on
# clock nets too, so no sink cluster is larger.
set clock_fanout_limit 8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size $clock_fanout_limit
set cts_cluster_diameter 60.0

# CLOCK GATES
# Every gate drives clock buffers alone. A net below a gate that the tree builder leaves without
# buffers gets sg13g2_buf_8 cells, each beside the loads it takes over.
set gate_buffer sg13g2_buf_8

# The registers behind one gate or copy stay within this width plus height, in um. On the 2.0
# placement no group within 400 um ended later than 1.957 ns at the slow corner, and ten wider
# ones did, up to 2.056 ns.
set gate_group_span 400.0

# SPI PAD REGISTERS
# The SCK-to-MISO budget leaves out the clock arrivals at the first synchronizer stage of spi_sck
# and at the MISO register. The stage takes its clock through this buffer, about 0.1 ns after the
# tree at the slow corner, and the MISO register takes its clock from the level above its leaf
# buffer, so that the stage's clock comes after the register's wherever the tree put them.
set pad_sync_clock_buffers {sg13g2_buf_1}

# CLOCK REPORT
# The spread of clk arrival at its registers is held to release 1.1's 0.39 ns plus 0.1 ns at
# the slow and the fast corner, latest late arrival against earliest early arrival with the
# constraints' derates, as the 1.1 figure was measured. The clock-pin slew limit is the
# specification's, at the typical corner.
set clock_spread_budget 0.49
set clock_slew_limit_typ 0.150

# Options that only the installed tree builder takes, such as its skew bound, come from the
# tools' make include.
set cts_tool_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
  set cts_tool_options $::env(CTS_TOOL_OPTIONS)
}
