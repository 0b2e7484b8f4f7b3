source $::env(FLOW_SCRIPTS)/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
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
set records {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set clock [scan::clock_root [$inst findITerm CLK]]
  lappend records [list $inst $x $y $clock]
}

# A first synchronizer stage is a flop whose data comes straight from a flop
# of another clock, or one that the settings name.
proc scan::is_first_stage { record clock_of patterns } {
  lassign $record inst x y clock
  if { [scan::matches_any [$inst getName] $patterns] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  lassign [scan::driver_of $net] kind driver
  if { $kind ne "pin" } {
    return 0
  }
  set source [[$driver getInst] getName]
  return [expr { [dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock }]
}
set clock_of {}
foreach record $records {
  dict set clock_of [[lindex $record 0] getName] [lindex $record 3]
}

# ORDER
# One chain per vertical slice of equal flop count. A chain runs down the
# west half of its slice and back up the east half, so that it starts and
# ends near the scan pins on the north edge.
proc scan::snake { records descending } {
  variable band_height
  set bands {}
  foreach record $records {
    set band [expr { int(floor([lindex $record 2] / $band_height)) }]
    dict lappend bands $band $record
  }
  set order {}
  set band_keys [lsort -integer [dict keys $bands]]
  if { $descending } {
    set band_keys [lreverse $band_keys]
  }
  set eastward 1
  foreach band $band_keys {
    set members [lsort -real -index 1 [dict get $bands $band]]
    if { !$eastward } {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set eastward [expr { !$eastward }]
  }
  return $order
}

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

  # Never end on a first synchronizer stage.
  set last [expr { [llength $order] - 1 }]
  for { set k $last } { $k > 0 } { incr k -1 } {
    if { ![scan::is_first_stage [lindex $order $k] $clock_of $synchronizer_patterns] } {
      break
    }
  }
  if { $k != $last } {
    set tail [lindex $order $k]
    set order [linsert [lreplace $order $k $k] end $tail]
  }
  lappend chains $order
}

# STITCH
# A lockup latch goes wherever a chain passes from one clock to another.
set tie_high_master [$db findMaster $scan::tie_high_master]
set lockup_master [$db findMaster $scan::lockup_master]
set buffer_master [$db findMaster sg13g2_buf_1]

proc scan::place_beside { inst record } {
  lassign $record source x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# chain index, scan input, scan output, flops; then one line per element"
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set input_name "scan_in\[$chain\]"
  set output_name "scan_out\[$chain\]"

  set input_port [$block findBTerm $input_name]
  if { $input_port eq "NULL" } {
    utl::error FLW 9121 "Port $input_name is missing."
  }
  set previous_net [$input_port getNet]
  if { $previous_net eq "NULL" } {
    set previous_net [odb::dbNet_create $block $input_name]
    $input_port connect $previous_net
  }

  puts $chain_file "chain $chain $input_name $output_name [llength $order]"
  set previous_record ""
  set index 0
  foreach record $order {
    lassign $record inst x y clock
    if { $previous_record ne "" && [lindex $previous_record 3] ne $clock } {
      set name "scan_lockup_${chain}_$index"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_high_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[[lindex $previous_record 0] findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      scan::place_beside $latch $previous_record
      scan::place_beside $tie $previous_record
      puts $chain_file "  lockup $name [lindex $previous_record 3]"
      set previous_net $latch_net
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

  # The RTL ties each scan output low; that driver gives way to the chain.
  set output_port [$block findBTerm $output_name]
  if { $output_port eq "NULL" } {
    utl::error FLW 9122 "Port $output_name is missing."
  }
  set output_net [$output_port getNet]
  if { $output_net eq "NULL" } {
    set output_net [odb::dbNet_create $block $output_name]
    $output_port connect $output_net
  }
  foreach iterm [$output_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [llength [$output_net getITerms]] == 1 && [[$driver getMaster] getName] eq "sg13g2_tielo" } {
        odb::dbInst_destroy $driver
      } else {
        utl::error FLW 9123 "$output_name is driven by [$driver getName], not by a tie cell."
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $output_net
  scan::place_beside $buffer $previous_record
}
close $chain_file

set lengths [lmap order $chains { llength $order }]
utl::info FLW 9124 "Scan stitch: $chain_count chains of [join $lengths {, }] flops, $lockups lockup latches."
