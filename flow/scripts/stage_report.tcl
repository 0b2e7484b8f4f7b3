source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set parasitics $::env(REPORT_PARASITICS)
if { $parasitics eq "spef" } {
  source $::env(FLOW_SCRIPTS)/route_parasitics.tcl
  read_corner_parasitics [file rootname $::env(STAGE_REPORT)].spef
} else {
  estimate_parasitics -$parasitics
}

# SUMMARY
sta::redirect_file_begin $::env(STAGE_REPORT)
foreach corner $::env(CORNERS) {
  puts [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
puts ""
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts ""
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 \
  -fields { fanout capacitance slew input_pins } -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -digits 3
sta::redirect_file_end
