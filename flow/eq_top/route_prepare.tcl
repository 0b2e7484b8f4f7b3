source $::env(TOP_PLAN)
source $::env(FLOW_SCRIPTS)/route_layers.tcl

set block [ord::get_db_block]

# PARTITION ANTENNAS
# The partition abstract carries no antenna areas, so the top's own check
# cannot see the gates behind a partition input or the long wires into a
# gate that a partition drives. Each gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set partition_top [top_plan::partition_top]
set ::diode_count 0

proc top_plan::add_diode { block master net x y } {
  set inst [odb::dbInst_create $block $master "partition_antenna_$::diode_count"]
  incr ::diode_count
  [$inst findITerm A] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# PARTITION PINS
foreach partition [top_plan::instances_of $block $top_plan::partition_master] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } || [$net isSpecial] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      set x [top_plan::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      top_plan::add_diode $block $diode_master $net $x [expr { $partition_top + 1.0 }]
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink getInst] ne $partition && [$sink isInputSignal] } {
          lassign [[$sink getInst] getLocation] x y
          top_plan::add_diode $block $diode_master $net [top_plan::um $x] [top_plan::um $y]
        }
      }
    }
  }
}
utl::info FLW 111 "Partition antennas: $::diode_count diodes."

global_connect
detailed_placement
