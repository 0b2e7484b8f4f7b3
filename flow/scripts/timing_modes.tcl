# The flow reads one SDC, the functional mode's. Repairs that call this also
# see the other modes (TIMING_MODES), each as scenes of its own at every
# corner. The first new mode would take over the flow's default mode and
# drop its constraints, so the functional mode is named and read again first.
proc read_timing_modes { } {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach mode $::env(TIMING_MODES) {
    read_sdc -mode $mode [file dirname $::env(FLOW_SDC)]/$mode.sdc
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set_mode func
}

# Worst slack of each scene, for the log
proc report_mode_slack { } {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    utl::info FLW 140 [format "%s: setup %.3f ns, hold %.3f ns" $name \
      [worst_slack -scene $name -max] [worst_slack -scene $name -min]]
  }
}
