set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc macro_of_master { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 912 "Expected one instance of $master_name, found [llength $found]."
  }
  return [lindex $found 0]
}

proc row_floor { y origin pitch } {
  return [expr { $origin + floor(($y - $origin) / $pitch) * $pitch }]
}

set coefficient [macro_of_master $block $::env(COEFFICIENT_SRAM)]
set delay_line [macro_of_master $block $::env(DELAY_SRAM)]

# COEFFICIENT STORE
# Flush west under the north band, pins facing south to the channel that
# holds its read registers.
set height [ord::dbu_to_microns [[$coefficient getMaster] getHeight]]
set top [expr { $die_top - $::env(NORTH_BAND) }]
set coefficient_y [row_floor [expr { $top - $height }] $core_bottom $row_height]
place_macro -macro_name [$coefficient getName] -location [list $core_left $coefficient_y] \
  -orientation R0 -exact

# DELAY LINE
# Flush west across the channel, pins facing the datapath below.
set height [ord::dbu_to_microns [[$delay_line getMaster] getHeight]]
set delay_y [row_floor [expr { $coefficient_y - $::env(SRAM_CHANNEL) - $height }] \
  $core_bottom $row_height]
place_macro -macro_name [$delay_line getName] -location [list $core_left $delay_y] \
  -orientation R0 -exact

foreach inst [list $coefficient $delay_line] {
  $inst setPlacementStatus FIRM
}
