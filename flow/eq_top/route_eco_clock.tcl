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
