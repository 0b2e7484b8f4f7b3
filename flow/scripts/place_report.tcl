source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(PLACE_REPORT)
sta::redirect_file_begin $report
puts "setup_wns_ns [format %.3f [worst_slack -max]]"
puts "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts "hold_wns_ns [format %.3f [worst_slack -min]]"
puts "hold_tns_ns [format %.3f [total_negative_slack -min]]"
puts ""
report_design_area
puts ""
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields { fanout capacitance slew input_pins } -digits 3
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end
