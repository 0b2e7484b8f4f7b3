# Shared by the ECO's layout steps: the pins of every net, and the routing of
# the nets whose pins changed, with antenna repair and fill.
proc net_pins { block } {
  set pins {}
  foreach cell [$block getInsts] {
    set place [join [$cell getLocation] ,]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        dict lappend pins [$net getName] "[$cell getName]/[[$iterm getMTerm] getName]@$place"
      }
    }
  }
  return $pins
}

proc route_changed_nets { before } {
  set after [net_pins $::block]
  set changed 0
  dict for { name pins } $after {
    if { ![dict exists $before $name] || [lsort [dict get $before $name]] ne [lsort $pins] } {
      set wire [[$::block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 905 "ECO: $changed nets to route again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

  # Rerouted nets can break the antenna rule again, so each round of repair
  # is followed by another route.
  for { set round 0 } { $round < 3 } { incr round } {
    set violations [check_antennas]
    utl::info FLW 906 "ECO: $violations antenna violations."
    if { $violations == 0 } {
      break
    }
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# The cells that the ECO added, for the steps after it
proc write_new_cells { cells } {
  set list [open $::env(RESULTS_DIR)/eco_cells.txt w]
  foreach cell $cells {
    puts $list [$cell getName]
  }
  close $list
}

proc read_new_cells { } {
  set list [open $::env(RESULTS_DIR)/eco_cells.txt]
  set names [split [string trim [read $list]] "\n"]
  close $list
  return $names
}

# Only the new cells may move: every other cell is locked for the placers.
# With spread set, the new cells (a rebuilt cone) are first spread by
# timing-driven global placement over the room that the removed cells and
# the rest of the core leave, at the flow's density, so that the legalizer
# does not heap them round the middle of their pins.
proc place_new_cells { new_names { spread 0 } } {
  set locked {}
  foreach cell [$::block getInsts] {
    if { [$cell getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$cell getName]] } {
      $cell setPlacementStatus LOCKED
      lappend locked $cell
    }
  }
  if { $spread } {
    utl::info FLW 909 "ECO: [dict size $new_names] new cells spread by global placement."
    global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
  }
  detailed_placement
  foreach cell $locked {
    $cell setPlacementStatus PLACED
  }
  global_connect
}
