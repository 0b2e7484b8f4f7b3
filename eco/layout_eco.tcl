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
set new_names {}
foreach cell $new_cells {
  dict set new_names [$cell getName] 1
}
place_new_cells $new_names

# ROUTING
route_changed_nets $before
write_new_cells $new_cells

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
