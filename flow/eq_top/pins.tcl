# Pin regions by interface, each on the edge that the plan gives it.
source $::env(TOP_PLAN)

set block [ord::get_db_block]
lassign [top_plan::die $block] die_width die_height
set partition_top [top_plan::partition_top]

foreach group { stream dac0 dac1 dac2 dac3 receive clock tap scan } {
  set members($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  switch -regexp -matchvar match -- $name {
    {^(up_|rsp_)} { lappend members(stream) $name }
    {^dac([0-3])_data} { lappend members(dac[lindex $match 1]) $name }
    {^(clk_rx|rst_rx_n|adc_)} { lappend members(receive) $name }
    {^(clk_core|rst_core_n)$} { lappend members(clock) $name }
    {^(tck|tms|tdi|tdo|trst_n)$} { lappend members(tap) $name }
    {^(scan_|test_mode$)} { lappend members(scan) $name }
    default { utl::error FLW 106 "Port $name belongs to no pin group of the top." }
  }
}

# WEST EDGE
# The streams enter the strip above feedline 0.
set margin 5.0
set_io_pin_constraint -pin_names [lsort -dictionary $members(stream)] \
  -region [format "left:%.2f-%.2f" [expr { $partition_top + $margin }] [expr { $die_height - $margin }]]

# SOUTH EDGE
# Each DAC port sits right under the partition pin that drives it, across
# the DAC strip, which holds the port buffers. The ports are fixed here,
# before the partitions are placed, so that each wire runs straight down.
set partition_master [[ord::get_db] findMaster $top_plan::partition_master]
foreach index { 0 1 2 3 } origin [top_plan::partition_origins] {
  foreach name $members(dac$index) {
    set bterm [$block findBTerm $name]
    set pins [$bterm getBPins]
    if { [llength $pins] && [[lindex $pins 0] getPlacementStatus] eq "FIRM" } {
      continue
    }
    regsub {^dac[0-3]_data} $name dac_data pin_name
    set mterm [$partition_master findMTerm $pin_name]
    if { $mterm eq "NULL" } {
      utl::error FLW 107 "The partition abstract has no pin $pin_name for $name."
    }
    set box [$mterm getBBox]
    set x [expr { [lindex $origin 0] + [top_plan::um [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] -pin_size {0.3 0.6} -force_to_die_boundary
    foreach pin [$bterm getBPins] {
      $pin setPlacementStatus FIRM
    }
  }
}

# EAST EDGE
# The receive pins fit in the clearance between the east partition and the keep-out.
set_io_pin_constraint -pin_names [lsort -dictionary $members(receive)] \
  -region [format "right:%.2f-%.2f" [expr { $partition_top + 1.0 }] \
    [expr { $die_height - $top_plan::keepout - 1.0 }]]

# NORTH EDGE
# West of the calibration banks, from west to east: scan, clock and reset, TAP.
set bank_west [lindex [lindex [top_plan::bank_origins $die_width $die_height] 0] 0]
set east [expr { $bank_west - $top_plan::bank_gap }]
set west [expr { $east - $top_plan::north_pins_width }]
set_io_pin_constraint -pin_names [lsort -dictionary $members(scan)] \
  -region [format "top:%.2f-%.2f" $west [expr { $west + 300.0 }]]
set_io_pin_constraint -pin_names $members(clock) \
  -region [format "top:%.2f-%.2f" [expr { $west + 310.0 }] [expr { $west + 330.0 }]]
set_io_pin_constraint -pin_names [lsort -dictionary $members(tap)] \
  -region [format "top:%.2f-%.2f" [expr { $west + 340.0 }] $east]
