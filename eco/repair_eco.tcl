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

# With ECO_HOLD_RELEASE set to 1, the release's cells are held untouched, so
# that only the ECO's cells are sized and only new buffers are added: a
# rebuilt cone has cells enough of its own to size, and a resized release
# cell may no longer fit its place.
set held {}
if { [info exists ::env(ECO_HOLD_RELEASE)] && $::env(ECO_HOLD_RELEASE) eq "1" } {
  foreach cell [$block getInsts] {
    if { ![dict exists $new_names [$cell getName]] && ![$cell isDoNotTouch] } {
      $cell setDoNotTouch 1
      lappend held $cell
    }
  }
}

set before [net_pins $block]
global_route -start_incremental

# New buffers and resized cells may move; every other cell stays locked. A
# resized release cell that no longer fits its place would be moved by the
# legalizer: it takes back its size and place, is held, and the repair runs
# again without it, for up to three rounds. Release cells that still move
# after that are counted.
for { set round 1 } { $round <= 3 } { incr round } {
  repair_design -cap_margin 5 -slew_margin 5 -verbose
  repair_timing -setup_margin 0.02 -hold_margin 0.05 -skip_remap -verbose
  repair_design -cap_margin 5 -slew_margin 5 -verbose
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
        lappend moved $cell
      }
    }
  }
  if { [llength $moved] == 0 || $round == 3 } {
    break
  }
  foreach cell $moved {
    lassign [dict get $origin [$cell getName]] master location orient
    $cell swapMaster $master
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setDoNotTouch 1
    lappend held $cell
    dict unset new_names [$cell getName]
  }
  utl::info FLW 910 "ECO repair: round $round, [llength $moved] resized release cells put back and held."
  place_new_cells $new_names
}
foreach cell $held {
  $cell setDoNotTouch 0
}
set moved [lmap cell $moved { $cell getName }]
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
