# Functional ECO on a routed database: the cells, nets and pin moves that
# ECO_EDITS lists, with every cell of the release locked in place.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_route.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# LOOKUP
# Names from the netlists come without the escapes that the database keeps
# in front of brackets.
proc find_object { kind name } {
  set object [$::block find$kind $name]
  if { $object eq "NULL" } {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if { $object eq "NULL" } {
    utl::error FLW 901 "ECO: no [string tolower $kind] $name in the database."
  }
  return $object
}

proc pin_of { instance pin } {
  set iterm [$instance findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 902 "ECO: [$instance getName] has no pin $pin."
  }
  return $iterm
}

# EDITS
set new_cells {}
set released_nets {}

proc eco_net { name } {
  odb::dbNet_create $::block $name
}

proc eco_cell { name master x y } {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $cell setLocation [expr { round($x * $::dbu) }] [expr { round($y * $::dbu) }]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
}

proc eco_connect { instance pin net } {
  [pin_of [find_object Inst $instance] $pin] connect [find_object Net $net]
}

proc eco_reconnect { instance pin net } {
  set iterm [pin_of [find_object Inst $instance] $pin]
  lappend ::released_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_object Net $net]
}

proc eco_scan_insert { flop next } {
  set scan_input [pin_of [find_object Inst $next] SCD]
  set feed [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[pin_of [find_object Inst $flop] Q] getNet]
  [pin_of [find_object Inst $flop] SCD] connect $feed
}

remove_fillers
set before [net_pins $block]
global_route -start_incremental
source $::env(ECO_EDITS)
utl::info FLW 902 "ECO: [llength $new_cells] cells added."

# DEAD LOGIC
# The cones that the moved pins left are removed back to the first net that
# still has a load. Antenna diodes do not count as loads and go with their net.
set removed 0
set work $released_nets
while { [llength $work] > 0 } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net eq "NULL" || [$net getBTerms] ne "" } {
    continue
  }
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$master getName] eq "sg13g2_antennanp" } {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isSequential] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni { POWER GROUND } } {
      lappend work [$input getName]
    }
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  utl::info FLW 903 "ECO: removed [$driver getName] ([[$driver getMaster] getName])."
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 904 "ECO: $removed cells removed."

# PLACEMENT
# A few new cells are legalized where the edits put them. Where more come
# than ECO_GLOBAL_PLACEMENT names (rebuilt cones), they are spread by
# timing-driven global placement and then repaired for setup on the
# placement's wire estimate, aiming ECO_PLACEMENT_MARGIN (ns) past the
# clock to leave room for the routed wires. Throughout, the release's cells
# are held untouched and locked in place, so that only the new cells and
# the buffers that the repair adds change.
set new_names {}
foreach cell $new_cells {
  dict set new_names [$cell getName] 1
}
set spread [expr { [info exists ::env(ECO_GLOBAL_PLACEMENT)] && [string is integer -strict $::env(ECO_GLOBAL_PLACEMENT)]
                   && [dict size $new_names] > $::env(ECO_GLOBAL_PLACEMENT) }]
if { $spread } {
  source $::env(FLOW_SCRIPTS)/timing_modes.tcl
  read_timing_modes
  set held {}
  set locked {}
  foreach cell [$block getInsts] {
    if { ![dict exists $new_names [$cell getName]] && ![$cell isDoNotTouch] } {
      $cell setDoNotTouch 1
      lappend held $cell
    }
  }
  set origin {}
  foreach cell [$block getInsts] {
    dict set origin [$cell getName] [[$cell getMaster] getName]
  }
}
place_new_cells $new_names $spread
if { $spread } {
  set edited [dict keys $new_names]
  foreach cell $held {
    if { [$cell getPlacementStatus] eq "PLACED" } {
      $cell setPlacementStatus LOCKED
      lappend locked $cell
    }
  }
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_PLACEMENT_MARGIN) -verbose
  foreach cell $held {
    $cell setDoNotTouch 0
  }
  foreach cell $locked {
    $cell setPlacementStatus PLACED
  }
  set new_names {}
  foreach cell [$block getInsts] {
    set name [$cell getName]
    if { ![dict exists $origin $name] || [dict get $origin $name] ne [[$cell getMaster] getName] } {
      dict set new_names $name 1
    }
  }
  foreach name $edited {
    if { [$block findInst $name] ne "NULL" } {
      dict set new_names $name 1
    }
  }
  place_new_cells $new_names
}

# ROUTING
route_changed_nets $before
set new_cells {}
foreach name [dict keys $new_names] {
  set cell [$block findInst $name]
  if { $cell ne "NULL" } {
    lappend new_cells $cell
  }
}
write_new_cells $new_cells

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
