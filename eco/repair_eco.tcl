# Timing repair after a functional ECO, on the extracted wires of its routed
# database. Buffers go where a net needs them and cells may be resized; the
# release's other cells stay locked in place. The limits
# are the constraints' own, without the tighter slew of the release's last
# repair, so that nets the change did not touch stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_route.tcl
load_design 5_eco.odb 5_eco.sdc
source $::env(FLOW_SCRIPTS)/timing_modes.tcl
read_timing_modes

# PARASITICS
source $::env(FLOW_SCRIPTS)/route_parasitics.tcl
read_corner_parasitics $::env(RESULTS_DIR)/5_repair.spef
report_mode_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
remove_fillers
set block [ord::get_db_block]
set new_names {}
foreach name [read_new_cells] {
  dict set new_names $name 1
}
set masters {}
foreach cell [$block getInsts] {
  dict set masters [$cell getName] [[$cell getMaster] getName]
}

set before [net_pins $block]
set cells_before {}
foreach cell [$block getInsts] {
  dict set cells_before [$cell getName] 1
}
global_route -start_incremental
repair_design -cap_margin 5 -slew_margin 5 -verbose
repair_timing -setup_margin 0.02 -hold_margin 0.05 -skip_remap -verbose
repair_design -cap_margin 5 -slew_margin 5 -verbose

# PLACEMENT
# New buffers and resized cells may move; every other cell stays locked.
set added 0
set resized 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if { ![dict exists $cells_before $name] } {
    dict set new_names $name 1
    incr added
  } elseif { [dict get $masters $name] ne [[$cell getMaster] getName] } {
    dict set new_names $name 1
    incr resized
  }
}
utl::info FLW 907 "ECO repair: $added cells added, $resized resized."
place_new_cells $new_names

# ROUTING
route_changed_nets $before
set list [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $list [join [dict keys $new_names] "\n"]
close $list

orfs_write_db $::env(RESULTS_DIR)/5_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_repair.sdc
