# TIMING MODES
# The stage's own constraints are the first mode, which keeps the corners' scenes. Every other
# mode gets a scene at each corner, so that repairs see the paths of the test modes too.
proc read_timing_modes {} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
  foreach mode $::timing_modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
  }
  foreach mode [lrange $::timing_modes 1 end] {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
    }
  }
  if {[info exists ::clock_tree_built]} {
    foreach mode $::timing_modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::timing_modes 0]
}
