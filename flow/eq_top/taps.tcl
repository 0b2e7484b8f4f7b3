source $::env(TOP_PLAN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set feeder_layer [$tech findLayer TopMetal1]
set top_layer [$tech findLayer TopMetal2]

# PARTITION AREAS
# The strip's TopMetal1 feeders are drawn over the partitions too, where they
# would short the partitions' own TopMetal1 supply pins. Each one is cut back
# to end 2 um short of the partitions on both sides, which leaves a stub in
# the DAC strip below, and a TopVia2 left over a partition stays only where
# it lands on that partition's pin of its own net.
set clearance [ord::microns_to_dbu 2.0]
set partition_boxes {}
set pin_boxes [dict create VDD {} VSS {}]
foreach inst [top_plan::instances_of $block $top_plan::partition_master] {
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign [$inst getLocation] x y
  foreach net_name { VDD VSS } {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        dict lappend pin_boxes $net_name [list [expr { [$shape xMin] + $x }] [expr { [$shape yMin] + $y }] \
          [expr { [$shape xMax] + $x }] [expr { [$shape yMax] + $y }]]
      }
    }
  }
}

proc top_plan::inside { x y boxes } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

set trimmed 0
set dropped 0
foreach net_name { VDD VSS } {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach box [$swire getWires] {
    if { [$box isVia] } {
      set via [$box getBlockVia]
      if { $via eq "NULL" || [$via getTopLayer] ne $top_layer } {
        continue
      }
      lassign [$box getViaXY] x y
      if { [top_plan::inside $x $y $partition_boxes] && ![top_plan::inside $x $y [dict get $pin_boxes $net_name]] } {
        odb::dbSBox_destroy $box
        incr dropped
      }
      continue
    }
    if { [$box getTechLayer] ne $feeder_layer } {
      continue
    }
    foreach partition $partition_boxes {
      lassign $partition x1 y1 x2 y2
      if { [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMin] >= $y2 } {
        continue
      }
      set left [$box xMin]
      set right [$box xMax]
      set bottom [$box yMin]
      set top [$box yMax]
      odb::dbSBox_destroy $box
      if { $top > $y2 + $clearance } {
        odb::dbSBox_create $swire $feeder_layer $left [expr { $y2 + $clearance }] $right $top STRIPE
      }
      if { $bottom < $y1 - $clearance } {
        odb::dbSBox_create $swire $feeder_layer $left $bottom $right [expr { $y1 - $clearance }] STRIPE
      }
      incr trimmed
      break
    }
  }
}
utl::info FLW 110 "Partition areas: $trimmed TopMetal1 feeders cut back to the strip, $dropped TopVia2 cuts removed."

# CHANNEL FEEDERS IN THE STRIP
# The channel feeders are the only TopMetal1 that joins the strip's straps to
# the partitions' straps, so they carry the partitions' current from the
# north taps. Between the partitions' top edge and the strip's lowest strap
# of their own net, the drop along them set the strip's rails, tapped both
# by them and by the strip's feeders, carrying up to 0.17 mA across each
# channel (80% of the Metal1 limit at 1.25 times the workload, at the cell
# joins beside the channel between partitions 2 and 3). In that band they
# reach no rail: the strip's feeders on either side tap those rows.
set partition_top [ord::microns_to_dbu [top_plan::partition_top]]
set channels {}
set sorted [lsort -integer -index 0 $partition_boxes]
foreach west [lrange $sorted 0 end-1] east [lrange $sorted 1 end] {
  lappend channels [list [lindex $west 2] [lindex $east 0]]
}
set untapped 0
foreach net_name { VDD VSS } {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set lowest ""
  foreach box [$swire getWires] {
    if { ![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDX] > [$box getDY] && [$box yMin] >= $partition_top } {
      if { $lowest eq "" || [$box yMin] < $lowest } {
        set lowest [$box yMin]
      }
    }
  }
  if { $lowest eq "" } {
    utl::error FLW 113 "No $net_name TopMetal2 strap above the partitions."
  }
  # The rail pieces over a channel below the strip's own feeders reach no
  # other feeder, so their taps stay.
  set feeders_start ""
  foreach box [$swire getWires] {
    if { [$box isVia] || [$box getTechLayer] ne $feeder_layer || [$box getDY] < [$box getDX] || [$box yMin] < $partition_top } {
      continue
    }
    if { $feeders_start eq "" || [$box yMin] < $feeders_start } {
      set feeders_start [$box yMin]
    }
  }
  if { $feeders_start eq "" } {
    utl::error FLW 115 "No $net_name TopMetal1 feeder in the strip."
  }
  foreach box [$swire getWires] {
    if { [$box yMin] < $feeders_start || [$box yMax] > $lowest } {
      continue
    }
    if { [$box isVia] } {
      set via [$box getBlockVia]
      if { $via ne "NULL" && [$via getTopLayer] eq $top_layer } {
        continue
      }
    } elseif { [$box getTechLayer] in [list $feeder_layer $top_layer] || [[$box getTechLayer] getName] eq "Metal1" } {
      continue
    }
    foreach channel $channels {
      lassign $channel x1 x2
      if { [$box xMin] >= $x1 && [$box xMax] <= $x2 } {
        odb::dbSBox_destroy $box
        incr untapped
        break
      }
    }
  }
}
utl::info FLW 114 "Channel feeders: $untapped via and patch shapes removed between the partitions and the strip's lowest straps."

# SUPPLY TAPS
# The chip grid feeds each rail at three points on the north edge and three
# on the south edge, on the outermost full-width TopMetal2 strap of that rail.
# Only these are supply pins, so that the drop is measured from where the
# current enters. The DAC strip's own straps are narrower and take no taps.
lassign [top_plan::die $block] die_width die_height
set tap_size 10.0
set tap_grid 0.01         ;# the pins' edges stay on the manufacturing grid
foreach net_name { VDD VSS } sig_type { POWER GROUND } {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $top_layer && [$box getDX] > [$box getDY] } {
        lappend straps [list [top_plan::um [$box yMin]] [top_plan::um [$box yMax]]]
      }
    }
  }
  set widest [tcl::mathfunc::max {*}[lmap strap $straps { expr { [lindex $strap 1] - [lindex $strap 0] } }]]
  set straps [lsort -real -index 0 [lmap strap $straps {
    if { [lindex $strap 1] - [lindex $strap 0] < $widest - 0.01 } continue
    set strap
  }]]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap bottom top
    foreach share { 0.1667 0.5 0.8333 } {
      set x [expr { round($share * $die_width / $tap_grid) * $tap_grid }]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer {*}[lmap value [list [expr { $x - $tap_size / 2 }] $bottom \
        [expr { $x + $tap_size / 2 }] $top] { ord::microns_to_dbu $value }]
      $pin setPlacementStatus FIRM
    }
  }
  utl::info FLW 108 [format "%s taps on the TopMetal2 straps at y = %.1f and %.1f um." $net_name \
    [lindex $straps 0 0] [lindex $straps end 0]]
}
