source $::env(FLOW_SCRIPTS)/scan_util.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set scan::band_height 15.12

# FIRST PLACEMENT
set placed 0
set flops {}
foreach inst [$block getInsts] {
  if { [scan::is_scan_flop $inst] } {
    lappend flops $inst
    if { [$inst isPlaced] } {
      incr placed
    }
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 9120 "Only [llength $flops] scan flops for $chain_count chains."
}
if { $placed < [llength $flops] } {
  global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# FLOP RECORDS
set synchronizer_patterns [expr { [info exists ::env(SCAN_SYNCHRONIZER_FIRST_STAGES)] ? $::env(SCAN_SYNCHRONIZER_FIRST_STAGES) : "" }]
set records [scan::flop_records $block]
set clock_of [scan::clock_map $records]

# ORDER
# One chain per vertical slice of equal flop count. A chain runs down the
# west half of its slice and back up the east half, so that it starts and
# ends near the scan pins on the north edge.
set by_x [lsort -real -index 1 $records]
set total [llength $by_x]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr { ($chain + 1) * $total / $chain_count }]
  set slice [lrange $by_x $start [expr { $end - 1 }]]
  set start $end

  # One run per clock, so that a chain changes clock as seldom as it can.
  set by_clock {}
  foreach record $slice {
    dict lappend by_clock [lindex $record 3] $record
  }
  set order {}
  foreach clock [lsort [dict keys $by_clock]] {
    set members [lsort -real -index 1 [dict get $by_clock $clock]]
    set half [expr { [llength $members] / 2 }]
    lappend order {*}[scan::snake [lrange $members 0 [expr { $half - 1 }]] 1]
    lappend order {*}[scan::snake [lrange $members $half end] 0]
  }
  lappend chains [scan::end_off_first_stage $order $clock_of $synchronizer_patterns]
}

# STITCH
# A lockup latch goes wherever a chain passes from one clock to another.
set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# chain index, scan input, scan output, flops; then one line per element"
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set input_name "scan_in\[$chain\]"
  set output_name "scan_out\[$chain\]"
  set previous_net [scan::input_net $block $input_name]

  puts $chain_file "chain $chain $input_name $output_name [llength $order]"
  set previous_record ""
  set index 0
  foreach record $order {
    lassign $record inst x y clock
    if { $previous_record ne "" && [lindex $previous_record 3] ne $clock } {
      set name "scan_lockup_${chain}_$index"
      set previous_net [scan::insert_lockup $block $name $previous_net $previous_record]
      puts $chain_file "  lockup $name [lindex $previous_record 3]"
      incr lockups
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    puts $chain_file "  flop [$inst getName] $clock"
    set previous_net [[$inst findITerm Q] getNet]
    set previous_record $record
    incr index
  }
  scan::drive_output $block $output_name $previous_net $previous_record "scan_out_buffer_$chain"
}
close $chain_file

# The grid is built by now, so the new latches, ties and buffers are tied
# to the supplies here.
global_connect

set lengths [lmap order $chains { llength $order }]
utl::info FLW 9124 "Scan stitch: $chain_count chains of [join $lengths {, }] flops, $lockups lockup latches."
