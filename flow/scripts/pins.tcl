set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set middle [expr { ($die_left + $die_right) / 2.0 }]

set groups { cfg env clock cal bist test dac }
foreach group $groups {
  set members($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  switch -regexp -- $name {
    {^cfg_} { lappend members(cfg) $name }
    {^env_} { lappend members(env) $name }
    {^(clk_core|rst_core_n)$} { lappend members(clock) $name }
    {^cal_} { lappend members(cal) $name }
    {^(bist_|sram_hold$)} { lappend members(bist) $name }
    {^(scan_|test_mode$)} { lappend members(test) $name }
    {^dac_data} { lappend members(dac) $name }
    default { utl::error FLW 911 "Port $name belongs to no pin group; add it to flow/scripts/pins.tcl." }
  }
}

# NORTH EDGE
# West of the clock: configuration and envelope, which feed the SRAMs flush
# west. East of it: calibration, MBIST and the test pins.
set edge_margin 20.0
set clock_half_width 6.0
proc share_edge { names_by_group start end } {
  set total 0
  foreach { group names } $names_by_group {
    incr total [llength $names]
  }
  set gap 4.0
  set usable [expr { $end - $start - $gap * ([llength $names_by_group] / 2 - 1) }]
  set left $start
  foreach { group names } $names_by_group {
    set width [expr { $usable * [llength $names] / double($total) }]
    set right [expr { $left + $width }]
    set_io_pin_constraint -pin_names [lsort -dictionary $names] \
      -region [format "top:%.2f-%.2f" $left $right]
    set left [expr { $right + $gap }]
  }
}

share_edge [list cfg $members(cfg) env $members(env)] \
  [expr { $die_left + $edge_margin }] [expr { $middle - $clock_half_width - 4.0 }]
set_io_pin_constraint -pin_names $members(clock) \
  -region [format "top:%.2f-%.2f" [expr { $middle - $clock_half_width }] \
    [expr { $middle + $clock_half_width }]]
share_edge [list cal $members(cal) bist $members(bist) test $members(test)] \
  [expr { $middle + $clock_half_width + 4.0 }] [expr { $die_right - $edge_margin }]

# SOUTH EDGE
# The DAC word leaves at the middle, towards the serializer.
set dac_half_width 60.0
set_io_pin_constraint -pin_names [lsort -dictionary $members(dac)] \
  -region [format "bottom:%.2f-%.2f" [expr { $middle - $dac_half_width }] \
    [expr { $middle + $dac_half_width }]]
