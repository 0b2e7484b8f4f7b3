# Partitions in a row above the DAC strip, calibration banks on the north
# edge beside the keep-out, and the keep-out itself.
source $::env(TOP_PLAN)

set block [ord::get_db_block]
lassign [top_plan::die $block] die_width die_height

# PARTITIONS
set partitions [top_plan::instances_of $block $top_plan::partition_master]
if { [llength $partitions] != 4 } {
  utl::error FLW 104 "Expected four instances of $top_plan::partition_master, found [llength $partitions]."
}
foreach inst $partitions origin [top_plan::partition_origins] {
  place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
  $inst setPlacementStatus LOCKED
}

# CALIBRATION BANKS
# R0 puts the pins on the south edge, towards the calibration engine.
set banks [top_plan::instances_of $block $top_plan::bank_master]
if { [llength $banks] != 2 } {
  utl::error FLW 105 "Expected two instances of $top_plan::bank_master, found [llength $banks]."
}
foreach inst $banks origin [top_plan::bank_origins $die_width $die_height] {
  place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
  $inst setPlacementStatus LOCKED
}

# KEEP-OUT
# No cells, and no wiring on Metal1 to Metal4, for the chip's process monitor.
set box [lmap value [top_plan::keepout_box $die_width $die_height] { ord::microns_to_dbu $value }]
odb::dbBlockage_create $block {*}$box
set tech [[ord::get_db] getTech]
foreach layer { Metal1 Metal2 Metal3 Metal4 } {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# CHANNELS
# Soft blockages keep the placer's logic out of the channels between the
# partitions and leave them to the grid feeders and repair buffers.
lassign [top_plan::master_size $top_plan::partition_master] partition_width partition_height
foreach origin [lrange [top_plan::partition_origins] 0 2] {
  lassign $origin x y
  set left [expr { $x + $partition_width }]
  set box [lmap value [list $left $y [expr { $left + $top_plan::channel }] [expr { $y + $partition_height }]] { ord::microns_to_dbu $value }]
  [odb::dbBlockage_create $block {*}$box] setSoft
}
