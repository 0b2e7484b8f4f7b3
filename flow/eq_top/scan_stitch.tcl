source $::env(FLOW_SCRIPTS)/scan_util.tcl
source $::env(TOP_PLAN)

set block [ord::get_db_block]
set own_count $::env(SCAN_CHAIN_COUNT)
set scan::band_height 15.12

# FIRST PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if { [scan::is_scan_flop $inst] && ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced } {
  global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
set synchronizer_patterns [expr { [info exists ::env(SCAN_SYNCHRONIZER_FIRST_STAGES)] ? $::env(SCAN_SYNCHRONIZER_FIRST_STAGES) : "" }]
set records [scan::flop_records $block]
set clock_of [scan::clock_map $records]

# PARTITION CHAINS
# Partition f's chain c is chip chain own_count + 6f + c. Its length comes
# from the partition's own chain file.
set partition_lengths {}
set chains_file [open $::env(PARTITION_CHAINS_FILE)]
foreach line [split [read $chains_file] "\n"] {
  if { [lindex $line 0] eq "chain" } {
    lappend partition_lengths [lindex $line 4]
  }
}
close $chains_file
set per_partition [llength $partition_lengths]
set partitions [top_plan::instances_of $block $top_plan::partition_master]

set partition_chains {}
foreach partition $partitions {
  set pins {}
  for { set c 0 } { $c < $per_partition } { incr c } {
    set iterm [$partition findITerm "scan_in\[$c\]"]
    set box [$iterm getBBox]
    lappend pins [list $iterm [top_plan::um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [top_plan::um [expr { ([$box yMin] + [$box yMax]) / 2 }]] [lindex $partition_lengths $c] $c]
  }
  lappend partition_chains $pins
}

# LENGTHS
# Every chip chain gets the same share of all flops, within one. A partition
# chain is topped up to its share by top flops at its head, and the top's own
# chains take the rest.
set chain_total [expr { $own_count + [llength $partitions] * $per_partition }]
set flop_total [expr { [llength $records] + [llength $partitions] * [tcl::mathop::+ {*}$partition_lengths] }]
set share [expr { $flop_total / $chain_total }]
set extra [expr { $flop_total % $chain_total }]
set heads {}
set index $own_count
foreach pins $partition_chains {
  foreach pin $pins {
    set target [expr { $share + ($index < $extra ? 1 : 0) }]
    lappend heads [expr { max(0, $target - [lindex $pin 3]) }]
    incr index
  }
}

# HEADS
# Each partition takes the top flops nearest its scan inputs, and hands them
# to its chains from west to east.
set quota {}
set centres {}
set f 0
foreach pins $partition_chains {
  set count [tcl::mathop::+ {*}[lrange $heads [expr { $f * $per_partition }] [expr { ($f + 1) * $per_partition - 1 }]]]
  lappend quota $count
  set x [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins] }]
  set y [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / [llength $pins] }]
  lappend centres [list $x $y]
  incr f
}
set pairs {}
foreach record $records {
  lassign $record inst x y
  set f 0
  foreach centre $centres {
    lappend pairs [list [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }] $f $record]
    incr f
  }
}
set taken {}
set assigned [lrepeat [llength $partitions] {}]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance f record
  set name [[lindex $record 0] getName]
  if { [dict exists $taken $name] || [llength [lindex $assigned $f]] >= [lindex $quota $f] } {
    continue
  }
  dict set taken $name 1
  lset assigned $f [concat [lindex $assigned $f] [list $record]]
}

set head_orders {}
set index 0
foreach pins $partition_chains members $assigned {
  set members [lsort -real -index 1 $members]
  set start 0
  foreach pin [lsort -real -index 1 $pins] {
    set count [lindex $heads [expr { $index + [lindex $pin 4] }]]
    set segment [lrange $members $start [expr { $start + $count - 1 }]]
    incr start $count

    # One run per clock, each walking towards the partition's pin. Each run
    # ends off a first synchronizer stage, since a lockup latch follows it.
    lassign $pin iterm pin_x pin_y
    set order {}
    set by_clock {}
    foreach record $segment {
      dict lappend by_clock [lindex $record 3] $record
    }
    foreach clock [lsort [dict keys $by_clock]] {
      set ranked [lmap record [dict get $by_clock $clock] {
        list [expr { abs([lindex $record 1] - $pin_x) + abs([lindex $record 2] - $pin_y) }] $record
      }]
      set run [lmap item [lsort -real -decreasing -index 0 $ranked] { lindex $item 1 }]
      lappend order {*}[scan::end_off_first_stage $run $clock_of $synchronizer_patterns]
    }
    dict set head_orders [[$iterm getInst] getName] [lindex $pin 4] [scan::end_off_first_stage $order $clock_of $synchronizer_patterns]
  }
  incr index $per_partition
}

# OWN CHAINS
# The top flops left over, in vertical slices of equal count, each run down
# and back up like the partition's chains.
set rest {}
foreach record $records {
  if { ![dict exists $taken [[lindex $record 0] getName]] } {
    lappend rest $record
  }
}
set rest [lsort -real -index 1 $rest]
set own_chains {}
set start 0
for { set chain 0 } { $chain < $own_count } { incr chain } {
  set end [expr { ($chain + 1) * [llength $rest] / $own_count }]
  set slice [lrange $rest $start [expr { $end - 1 }]]
  set start $end
  set by_clock {}
  foreach record $slice {
    dict lappend by_clock [lindex $record 3] $record
  }
  set order {}
  foreach clock [lsort [dict keys $by_clock]] {
    set members [lsort -real -index 1 [dict get $by_clock $clock]]
    set half [expr { [llength $members] / 2 }]
    set run [scan::snake [lrange $members 0 [expr { $half - 1 }]] 1]
    lappend run {*}[scan::snake [lrange $members $half end] 0]
    lappend order {*}[scan::end_off_first_stage $run $clock_of $synchronizer_patterns]
  }
  lappend own_chains [scan::end_off_first_stage $order $clock_of $synchronizer_patterns]
}

# STITCH
# A lockup latch goes wherever a chain changes clock, and behind the last top
# flop ahead of a partition.
proc scan::link { block chain_file chain order previous_net lockups_name } {
  upvar 1 $lockups_name lockups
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
  return [list $previous_net $previous_record $index]
}

set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# chain index, scan input, scan output, length; then one line per element"
set lockups 0
set lengths {}
for { set chain 0 } { $chain < $own_count } { incr chain } {
  set order [lindex $own_chains $chain]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  lassign [scan::link $block $chain_file $chain $order [scan::input_net $block "scan_in\[$chain\]"] lockups] \
    last_net last_record
  scan::drive_output $block "scan_out\[$chain\]" $last_net $last_record "scan_out_buffer_$chain"
  lappend lengths [llength $order]
}

set chain $own_count
foreach partition $partitions pins $partition_chains {
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y length c
    set order [dict get $head_orders [$partition getName] $c]
    set input_name "scan_in\[$chain\]"
    set input_net [$iterm getNet]
    if { $input_net ne [scan::input_net $block $input_name] } {
      utl::error FLW 9125 "[$partition getName]/scan_in\[$c\] is not wired to $input_name."
    }
    puts $chain_file "chain $chain $input_name scan_out\[$chain\] [expr { [llength $order] + $length }]"
    $iterm disconnect
    lassign [scan::link $block $chain_file $chain $order $input_net lockups] last_net last_record index
    if { [llength $order] } {
      set name "scan_lockup_${chain}_$index"
      set last_net [scan::insert_lockup $block $name $last_net $last_record]
      puts $chain_file "  lockup $name [lindex $last_record 3]"
      incr lockups
    }
    $iterm connect $last_net
    puts $chain_file "  partition [$partition getName] clk_core scan_in\[$c\] scan_out\[$c\] $length"
    lappend lengths [expr { [llength $order] + $length }]
    incr chain
  }
}
close $chain_file

# The grid is built by now, so the new latches, ties and buffers are tied
# to the supplies here.
global_connect

utl::info FLW 9126 "Scan stitch: [llength $lengths] chains of [join $lengths {, }] flops, $lockups lockup latches."
