# CLOCK TREE
# The kit has no clock buffers, so the trees take plain buffers. Its fanout limit of 8 holds on
# clock nets too, so no sink cluster is larger.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60.0

# Options that only the installed tree builder takes, such as its skew bound, come from the
# tools' make include.
set cts_tool_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
  set cts_tool_options $::env(CTS_TOOL_OPTIONS)
}
