# Top geometry, shared by the floorplan, macro, pin and grid scripts. Every
# size comes from the masters in the database, so a new partition abstract
# moves the whole plan with it.

namespace eval top_plan {
  variable partition_master eq_feedline
  variable bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
  variable scan_flop_master sg13g2_sdfrbpq_1
  variable channel 20.16         ;# between partitions, 20 um on the 0.48 um site grid
  variable dac_strip 18.90       ;# under the partitions, five rows
  variable keepout 250.0         ;# north-east corner, square
  variable keepout_clearance 30.0
  variable utilization 0.54
  variable bank_gap 30.0         ;# between the banks, where routes over them come down
  variable north_pins_width 450.0
}

proc top_plan::um { value } {
  return [ord::dbu_to_microns $value]
}

proc top_plan::instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc top_plan::master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 101 "No LEF master $master_name is loaded."
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Lower-left corners of the partitions, west to east, above the strip that
# holds the DAC port buffers
proc top_plan::partition_origins {} {
  variable channel
  variable dac_strip
  lassign [master_size $top_plan::partition_master] width height
  set origins {}
  for { set index 0 } { $index < 4 } { incr index } {
    lappend origins [list [expr { $index * ($width + $channel) }] $dac_strip]
  }
  return $origins
}

# Top edge of the partitions
proc top_plan::partition_top {} {
  lassign [master_size $top_plan::partition_master] width height
  return [expr { $top_plan::dac_strip + $height }]
}

# Lower-left corners of the two calibration banks, flush with the north edge
# and side by side about the die's middle, bank 0 to the west. Their read data
# and BIST collars sit in the top's logic, which the placer centres on the
# partitions' ports: with the banks beside the keep-out, bank 1's collar came
# 1.1 mm west of its data pins, and its compare path spent 0.6 ns in buffered
# wire. The corners lie on the 0.48 um site grid.
proc top_plan::bank_origins { die_width die_height } {
  variable bank_gap
  lassign [master_size $top_plan::bank_master] width height
  set middle [expr { $die_width / 2.0 }]
  set west_x [expr { round(($middle - $bank_gap / 2.0 - $width) / 0.48) * 0.48 }]
  set east_x [expr { round(($middle + $bank_gap / 2.0) / 0.48) * 0.48 }]
  set y [expr { $die_height - $height }]
  return [list [list $west_x $y] [list $east_x $y]]
}

proc top_plan::keepout_box { die_width die_height } {
  variable keepout
  return [list [expr { $die_width - $keepout }] [expr { $die_height - $keepout }] $die_width $die_height]
}

proc top_plan::site_size { site_name } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if { $site ne "NULL" } {
      return [list [um [$site getWidth]] [um [$site getHeight]]]
    }
  }
  utl::error FLW 109 "No site $site_name is loaded."
}

proc top_plan::die { block } {
  set die [$block getDieArea]
  return [list [um [$die xMax]] [um [$die yMax]]]
}
