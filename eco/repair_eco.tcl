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
set origin {}
foreach cell [$block getInsts] {
  dict set origin [$cell getName] [list [$cell getMaster] [$cell getLocation] [$cell getOrient]]
}
set eco_cells_set $new_names

set before [net_pins $block]
global_route -start_incremental
repair_design -cap_margin 5 -slew_margin 5 -verbose

repair_timing -setup_margin 0.02 -hold_margin 0.05 -skip_remap -verbose
repair_design -cap_margin 5 -slew_margin 5 -verbose

# New buffers and resized cells may move; every other cell stays locked. A
# resized release cell that no longer fits its place is moved by the
# legalizer, and counted.
foreach cell [$block getInsts] {
  set name [$cell getName]
  if { ![dict exists $origin $name] || [lindex [dict get $origin $name] 0] ne [$cell getMaster] } {
    dict set new_names $name 1
  }
}
place_new_cells $new_names
set moved {}
foreach cell [$block getInsts] {
  set name [$cell getName]
  if { [dict exists $origin $name] && ![dict exists $eco_cells_set $name] } {
    lassign [dict get $origin $name] master location orient
    if { [$cell getLocation] ne $location || [$cell getOrient] ne $orient } {
      lappend moved $name
    }
  }
}
utl::info FLW 908 "ECO repair: [llength $moved] resized release cells moved: [join $moved]"

set added 0
set resized 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if { ![dict exists $origin $name] } {
    incr added
  } elseif { [lindex [dict get $origin $name] 0] ne [$cell getMaster] } {
    incr resized
  }
}
utl::info FLW 907 "ECO repair: $added cells added, $resized resized."

# ROUTING
route_changed_nets $before
set list [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $list [join [dict keys $new_names] "\n"]
close $list

orfs_write_db $::env(RESULTS_DIR)/5_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_repair.sdc
