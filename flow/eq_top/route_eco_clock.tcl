# PARTITION CLOCK PINS ON EXTRACTED WIRES
# The tree step balances each partition pin to the top's mean arrival on the
# placement's wire estimates, which count no via and give the long routes to
# the four pins the same delay per micron. Extracted, the pins came up to
# 0.15 ns apart, and the earliest partition's input registers saw the top's
# stream and configuration registers 0.44 ns late. Here each partition whose
# registers come earlier than the top's mean by more than the tolerance gets
# buffers ahead of its pin, one at a time, until the chain's own delay covers
# the gap. A partition is rather left late than early: its registers spread
# further below their median than above it (0.24 ns against 0.17 ns at the
# slow corner), the top's only 0.15 ns in all, so the worst pair across the
# boundary is a top register into an early partition register. Stopped
# within half a stage of the gap, the partitions stayed 0.04 to 0.06 ns
# early and that pair reached 0.357 ns. A chain that falls short of the gap
# by less than 0.01 ns gets no further stage, whose 0.1 ns left partition 2
# 0.09 ns late and the response FIFO's pairs at 0.354 ns. The chain's delay
# is read between its first input and the pin, so the extracted wires ahead
# of it are not needed again.
source $::env(TOP_PLAN)
source $::env(LAYOUT_COMPAT_TCL)

proc top_plan::eco_pin_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin] }
  if { ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 162 "No arrival of clk_core at $pin."
  }
  return [expr { ($early + $late) / 2.0 }]
}

set eco_file [open $::env(PARTITION_VIEWS)/${top_plan::partition_master}_slow.insertion]
set eco_insertion [dict get [read $eco_file] clk_core]
close $eco_file
set eco_tolerance 0.03
set eco_block [ord::get_db_block]
set eco_top_mean [mean_clock_arrival clk_core slow]
foreach partition [top_plan::instances_of $eco_block $top_plan::partition_master] {
  set name [$partition getName]
  set gap [expr { $eco_top_mean - [top_plan::eco_pin_arrival $name/clk_core] - $eco_insertion }]
  utl::info FLW 163 [format "%s: registers %.3f ns before the top's mean on extracted wires." $name $gap]
  if { $gap < $eco_tolerance } {
    continue
  }
  set box [[$partition findITerm clk_core] getBBox]
  set x [top_plan::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [expr { [top_plan::partition_top] + 4.0 }]
  set head ""
  set chain 0.0
  set count 0
  while { $count < 8 && $gap - $chain > 0.01 } {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/clk_core] \
      -location [list $x $y] -buffer_name clk_core_partition_eco -net_name clk_core_partition_eco
    if { $head eq "" } {
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk_core]] -filter "direction == output"]
      set head [get_full_name [get_cells -of_objects $driver]]
    }
    incr count
    set chain [expr { [top_plan::eco_pin_arrival $name/clk_core] - [top_plan::eco_pin_arrival $head/A] }]
  }
  utl::info FLW 164 [format "%s: %d buffers ahead of the clock pin, %.3f ns of the %.3f ns gap." \
    $name $count $chain $gap]
}

# REGISTERS THAT TAKE THE PARTITIONS' OUTPUTS
# Whole stages can leave a partition up to 0.08 ns after the top's mean (two
# stages of 0.1 ns on a gap of 0.11 ns), and the top's registers that take
# the partitions' configuration outputs (response FIFO, decoder, calibration
# engine) can lie at the early end of the top's spread. Such pairs reached
# 0.387 ns of flat skew at the slow corner, against a budget of 0.357 ns.
# In flat timing a pair's skew is about the difference of the two registers'
# mean arrivals plus 0.2 ns between the levels and 0.15 ns within the top
# (the derates on the parts of the tree that the two do not share). So each
# clk_core register of the top that takes a partition output, drives no
# partition input, and sees the clock more than 0.1 ns before those
# partitions' registers on average, gets one buf_2 stage ahead of its clock
# pin, shared with the others of its leaf, where the stage (0.13 to 0.17 ns
# at the slow corner) leaves it at most 0.18 ns after any top register that
# it drives. A register that drives a partition input keeps its leaf, since
# the top-to-partition pairs would rise by the stage. The repair that follows
# mends the hold paths that the later clock shortens.
set eco_read_lead 0.1
set eco_read_stage 0.15
set eco_read_room 0.18

# The mean of the early and late arrival of clk_core, or nothing for a
# register of another clock.
proc top_plan::eco_arrival_of { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if { ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

set eco_partitions [top_plan::instances_of $eco_block $top_plan::partition_master]
set eco_drives_partition [dict create]
foreach partition $eco_partitions {
  set inputs [get_pins [$partition getName]/* -filter "direction == input && name != clk_core"]
  foreach start [all_fanin -to $inputs -startpoints_only -flat] {
    dict set eco_drives_partition [get_full_name $start] 1
  }
}
set eco_aim [dict create]
set eco_clock_pin [dict create]
foreach partition $eco_partitions {
  set name [$partition getName]
  set mean [expr { [top_plan::eco_pin_arrival $name/clk_core] + $eco_insertion }]
  foreach endpoint [all_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $endpoint]
    if { $cell eq "" || ![string match "sg13g2_*dfrbp*" [get_property $cell ref_name]] } {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set key [get_full_name $pin]
    if { [dict exists $eco_drives_partition $key] } {
      continue
    }
    if { ![dict exists $eco_aim $key] || [dict get $eco_aim $key] < $mean } {
      dict set eco_aim $key $mean
      dict set eco_clock_pin $key $pin
    }
  }
}
# How much later than the latest top register that it drives a register
# sees the clock, or -1 for one that drives none.
proc top_plan::eco_lead_over_loads { pin arrival } {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set lead -1.0
  foreach endpoint [all_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
    set load [get_cells -quiet -of_objects $endpoint]
    if { $load eq "" || [get_full_name $load] eq $name || ![string match "sg13g2_*dfrbp*" [get_property $load ref_name]] } {
      continue
    }
    set other [top_plan::eco_arrival_of [get_pins -of_objects $load -filter "name == CLK"]]
    if { $other ne "" && $arrival - $other > $lead } {
      set lead [expr { $arrival - $other }]
    }
  }
  return $lead
}

set eco_leaves [dict create]
set eco_kept 0
dict for { key aim } $eco_aim {
  set pin [dict get $eco_clock_pin $key]
  set arrival [top_plan::eco_arrival_of $pin]
  if { $arrival eq "" || $arrival >= $aim - $eco_read_lead } {
    continue
  }
  if { [top_plan::eco_lead_over_loads $pin $arrival] + $eco_read_stage > $eco_read_room } {
    incr eco_kept
    continue
  }
  dict lappend eco_leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
utl::info FLW 169 "$eco_kept early registers that take partition outputs keep their leaves for the registers they drive."
set eco_late 0
set eco_stages {}
dict for { leaf pins } $eco_leaves {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
    -location [list [top_plan::um [expr { round($x / $count) }]] [top_plan::um [expr { round($y / $count) }]]] \
    -buffer_name clk_core_read_delay -net_name clk_core_read_delay
  set output [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set input [get_pins -of_objects [get_cells -of_objects $output] -filter "name == A"]
  incr eco_late $count
  set before [top_plan::eco_arrival_of $input]
  set after [top_plan::eco_arrival_of [lindex $pins 0]]
  if { $before eq "" || $after eq "" } {
    utl::error FLW 167 "No arrival of clk_core at the stage ahead of [get_full_name [lindex $pins 0]]."
  }
  lappend eco_stages [expr { $after - $before }]
}
if { [llength $eco_stages] } {
  utl::info FLW 168 [format "%d registers that take partition outputs on %d leaves moved behind a stage of %.3f to %.3f ns." \
    $eco_late [llength $eco_stages] [tcl::mathfunc::min {*}$eco_stages] [tcl::mathfunc::max {*}$eco_stages]]
} else {
  utl::info FLW 168 "No register that takes a partition output sees the clock early."
}
