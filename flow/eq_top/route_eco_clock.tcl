# PARTITION CLOCK PINS ON EXTRACTED WIRES
# The tree step balances each partition pin to the top's mean arrival on the
# placement's wire estimates, which count no via and give the long routes to
# the four pins the same delay per micron. Extracted, the pins came up to
# 0.15 ns apart, and the earliest partition's input registers saw the top's
# stream and configuration registers 0.44 ns late. Here each partition whose
# registers come earlier than the top's mean by more than the tolerance gets
# buffers ahead of its pin, one at a time. A partition is rather left late
# than early: its registers spread further below their median than above it
# (0.24 ns against 0.17 ns at the slow corner), so the worst pair across the
# boundary is a top register into an early partition register. Each chain
# therefore aims half that difference past the gap, and its last stage is a
# buf_4 where that brings it nearer, since whole stages of 0.1 ns left the
# partitions 0.04 to 0.06 ns early on one layout and 0.09 ns late on another.
# A buf_2 read 0.04 ns slower once extracted than here, and is not used. The chain's delay is read between its first input and the pin,
# so the extracted wires ahead of it are not needed again.
source $::env(TOP_PLAN)

proc top_plan::eco_pin_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin] }
  if { ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 162 "No arrival of clk_core at $pin."
  }
  return [expr { ($early + $late) / 2.0 }]
}

# TOP BRANCHES ON EXTRACTED WIRES
# The tree step balances the top's registers on the same wire estimates. On
# one layout the two main branches of the top's tree came out 0.155 ns apart
# once extracted: the western branch (stream input, configuration queue and
# response FIFO) 0.093 ns before the top's mean, the eastern one (calibration,
# MBIST) 0.062 ns after it, and the western FIFO registers took data from
# the latest registers of the top and the partitions 0.380 ns late. Here the
# first node of the top's tree that splits its registers into branches of a
# fifth or more each is found, and every such branch that comes earlier than
# the top's mean by more than the tolerance gets buffers ahead of it, by the
# rule that the partition pins follow, up to the gap itself. This comes
# first, since it moves the top's mean.
proc top_plan::eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc top_plan::eco_single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs $iterm
    }
  }
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "" }]
}

proc top_plan::eco_buffer_chain { load_pin gap location buffer_name } {
  set head ""
  set chain 0.0
  set count 0
  while { $count < 8 && $gap - $chain > 0.01 } {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $load_pin] \
      -location $location -buffer_name $buffer_name -net_name $buffer_name
    if { $head eq "" } {
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $load_pin]] -filter "direction == output"]
      set head [get_full_name [get_cells -of_objects $driver]]
    }
    incr count
    set chain [expr { [top_plan::eco_pin_arrival $load_pin] - [top_plan::eco_pin_arrival $head/A] }]
  }
  return [list $count $chain]
}

set eco_block [ord::get_db_block]
set eco_arrival {}
set eco_parent {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if { [string match u_feedline* $name] } {
    continue
  }
  set arrival [top_plan::eco_pin_arrival $name]
  set iterm [$eco_block findITerm $name]
  set node $name
  while { $iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL" } {
    set driver [top_plan::eco_driver [$iterm getNet]]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set iterm [top_plan::eco_single_input $inst]
    if { $iterm eq "" } {
      break
    }
    set up [$inst getName]
    dict set eco_parent $node $up
    dict lappend eco_arrival $up $arrival
    set node $up
  }
  dict lappend eco_arrival "" $arrival
}
set eco_all [dict get $eco_arrival ""]
set eco_count [llength $eco_all]
set eco_mean [expr { [tcl::mathop::+ {*}$eco_all] / $eco_count }]

# CHILDREN AND THE FIRST SPLIT
set eco_children {}
dict for {child up} $eco_parent {
  if { [dict exists $eco_arrival $child] } {
    dict set eco_children $up $child 1
  }
}
set eco_node ""
set eco_most 0
dict for {node arrivals} $eco_arrival {
  if { $node ne "" && [llength $arrivals] > $eco_most } {
    set eco_node $node
    set eco_most [llength $arrivals]
  }
}
if { $eco_most < 0.9 * $eco_count } {
  utl::error FLW 174 "The top's tree reaches only $eco_most of its $eco_count clk_core registers."
}
set eco_branches {}
while { $eco_node ne "" && [dict exists $eco_children $eco_node] } {
  set large {}
  foreach child [dict keys [dict get $eco_children $eco_node]] {
    if { [llength [dict get $eco_arrival $child]] >= $eco_count / 5 } {
      lappend large $child
    }
  }
  if { [llength $large] >= 2 } {
    set eco_branches $large
    break
  }
  set eco_node [expr { [llength $large] == 1 ? [lindex $large 0] : "" }]
}

set eco_tolerance 0.03
foreach branch $eco_branches {
  set arrivals [dict get $eco_arrival $branch]
  set gap [expr { $eco_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  utl::info FLW 172 [format "%s: %d of the top's %d registers, %+.3f ns from the top's mean on extracted wires." \
    $branch [llength $arrivals] $eco_count [expr { -$gap }]]
  if { $gap < $eco_tolerance } {
    continue
  }
  set inst [$eco_block findInst $branch]
  set input [top_plan::eco_single_input $inst]
  lassign [$inst getLocation] x y
  lassign [top_plan::eco_buffer_chain "$branch/[[$input getMTerm] getName]" $gap \
    [list [top_plan::um $x] [top_plan::um $y]] clk_core_branch_eco] count chain
  utl::info FLW 173 [format "%s: %d buffers ahead of the branch, %.3f ns of the %.3f ns gap." \
    $branch $count $chain $gap]
}

# PARTITION CLOCK PINS
set eco_file [open $::env(PARTITION_VIEWS)/${top_plan::partition_master}_slow.insertion]
set eco_insertion [dict get [read $eco_file] clk_core]
close $eco_file
set eco_offset 0.035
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
  set aim [expr { $gap + $eco_offset }]
  lassign [top_plan::eco_buffer_chain $name/clk_core [expr { $aim - 0.05 }] [list $x $y] clk_core_partition_eco] \
    count chain
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk_core]] -filter "direction == output"]
  set last [get_full_name [get_cells -of_objects $driver]]
  set head_arrival [expr { [top_plan::eco_pin_arrival $name/clk_core] - $chain }]
  set best sg13g2_buf_8
  foreach size { sg13g2_buf_4 } {
    replace_cell $last $size
    set trial [expr { [top_plan::eco_pin_arrival $name/clk_core] - $head_arrival }]
    if { abs($trial - $aim) < abs($chain - $aim) } {
      set best $size
      set chain $trial
    }
  }
  replace_cell $last $best
  utl::info FLW 164 [format "%s: %d buffers ahead of the clock pin, the last %s, %.3f ns for an aim of %.3f ns." \
    $name $count $best $chain $aim]
}
