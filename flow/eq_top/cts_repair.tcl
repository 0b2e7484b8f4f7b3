source $::env(TOP_PLAN)
source $::env(LAYOUT_COMPAT_TCL)
source $::env(FLOW_SCRIPTS)/timing_modes.tcl

# The constraints are read again with the tree built, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set partitions [top_plan::instances_of $block $top_plan::partition_master]
set slow [lindex $::env(CORNERS) 0]

# CLOCK ARRIVAL
# Midway between the early and the late arrival, as the port budgets take it
proc top_plan::pin_arrival { pin clock corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    utl::error FLW 141 "No arrival of $clock at $pin."
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Where the partitions' registers see clk_core on average: at the partition
# pin, plus the mean insertion delay that the views give
proc top_plan::partition_arrival { partitions corner } {
  set file [open $::env(PARTITION_VIEWS)/${top_plan::partition_master}_$corner.insertion]
  set insertion [dict get [read $file] clk_core]
  close $file
  set total 0.0
  foreach partition $partitions {
    set total [expr { $total + [top_plan::pin_arrival [$partition getName]/clk_core clk_core $corner] }]
  }
  return [expr { $total / [llength $partitions] + $insertion }]
}

proc top_plan::report_balance { partitions } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 142 [format "%s: partition registers %.3f ns, top clk_core %.3f ns, clk_rx %.3f ns." $corner \
      [top_plan::partition_arrival $partitions $corner] [mean_clock_arrival clk_core $corner] \
      [mean_clock_arrival clk_rx $corner]]
  }
}
top_plan::report_balance $partitions

# BANK CLOCK PINS
# The tree builder gives macros a branch of their own, which reached the
# calibration banks up to a nanosecond ahead of the registers at the slow
# corner. Each bank's clock pins are aimed at the earliest register that its
# read data reaches (the read registers and the BIST collar's compare
# registers), less a lead. With the banks beside the keep-out, the collar's
# compare path (the SRAM's 5.5 ns access, 0.6 ns of buffered wire to a collar
# 1.1 mm away and a 64-bit AND) needed a lead of 0.25 ns, which the registers
# that write the bank saw as up to 0.45 ns of skew. With the banks over their
# logic (plan.tcl) the path needs none. Where the tree reaches the pins later
# than the aim, they move up the tree to the nearest net with room for them;
# a chain of buffers (about 0.1 ns each) then brings them to the aim while it
# brings them closer.
set bank_lead 0.0
proc top_plan::read_capture_arrival { bank corner } {
  set bank_name [$bank getName]
  set earliest ""
  set outputs [get_pins -of_objects [get_cells $bank_name] -filter "direction == output"]
  foreach pin [all_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell eq "" || [get_full_name $cell] eq $bank_name } {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { $clock_pin eq "" } {
      continue
    }
    set arrival [top_plan::pin_arrival [get_full_name $clock_pin] clk_core $corner]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
  }
  if { $earliest eq "" } {
    utl::error FLW 145 "No register reads calibration bank $bank_name."
  }
  return $earliest
}

# A leaf buffer left without loads goes, with its net.
proc top_plan::remove_empty_leaf { net } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "" } {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Moves clock pins onto the nearest net up the tree that has room for them
# under the fanout limit of 8, at most three levels up.
proc top_plan::move_up_tree { iterms } {
  set net [[lindex $iterms 0] getNet]
  set leaf $net
  for { set level 1 } { $level <= 3 } { incr level } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set parent ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set parent [$iterm getNet]
      }
    }
    if { $parent eq "" || $parent eq "NULL" } {
      return 0
    }
    set loads 0
    foreach iterm [$parent getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads + [llength $iterms] <= 8 } {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $parent
      }
      top_plan::remove_empty_leaf $leaf
      return $level
    }
    set net $parent
  }
  return 0
}

foreach bank [top_plan::instances_of $block $top_plan::bank_master] index { 0 1 } {
  # The tree may hang the bank's two clock pins on different leaves: both
  # follow the A port's.
  set clock_iterm [$bank findITerm A_CLK]
  set bist_clock [$bank findITerm A_BIST_CLK]
  set bist_net [$bist_clock getNet]
  if { $bist_net ne [$clock_iterm getNet] } {
    $bist_clock disconnect
    $bist_clock connect [$clock_iterm getNet]
    top_plan::remove_empty_leaf $bist_net
  }
  set target [expr { [top_plan::read_capture_arrival $bank $slow] - $bank_lead }]
  set moves 0
  while { $moves < 4 && $target - [top_plan::pin_arrival [$bank getName]/A_CLK clk_core $slow] < -0.05 } {
    set levels [top_plan::move_up_tree [list $clock_iterm $bist_clock]]
    if { $levels == 0 } {
      break
    }
    incr moves $levels
    estimate_parasitics -placement
  }
  set pins [get_pins -of_objects [get_cells [$bank getName]] -filter "name == A_CLK || name == A_BIST_CLK"]
  set box [$clock_iterm getBBox]
  set location [list [top_plan::um [$box xMin]] [expr { [top_plan::um [$box yMin]] - 10.0 }]]
  set gap [expr { $target - [top_plan::pin_arrival [$bank getName]/A_CLK clk_core $slow] }]
  set stages 0
  set stage_delay 0.1
  while { $stages < 20 && $gap > $stage_delay / 2.0 } {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
      -buffer_name bank${index}_clock_delay -net_name bank${index}_clock_delay
    incr stages
    estimate_parasitics -placement
    set next [expr { $target - [top_plan::pin_arrival [$bank getName]/A_CLK clk_core $slow] }]
    set stage_delay [expr { $gap - $next }]
    set gap $next
  }
  utl::info FLW 146 [format "%s: %d levels up, %d buffers ahead of the clock pins, %.3f ns after its aim." \
    [$bank getName] $moves $stages [expr { -$gap }]]
}
detailed_placement
estimate_parasitics -placement

# CLK_CORE
# The tree balances the top's registers against the latest register of the
# partitions, which the views give as their insertion delay. The port
# budgets of both levels count from the mean, so each partition pin whose
# registers come earlier than the top's mean gets a clock buffer in front of
# it, partition by partition, since the tree reaches the four pins up to
# 0.15 ns apart. Aimed 0.09 ns after the top's mean instead, the partitions'
# outputs to the scan-out ports missed flat timing by 0.005 ns.
set tolerance 0.04
set buffer_cell sg13g2_buf_8
set file [open $::env(PARTITION_VIEWS)/${top_plan::partition_master}_$slow.insertion]
set insertion [dict get [read $file] clk_core]
close $file
for { set round 0 } { $round < 6 } { incr round } {
  set top_mean [mean_clock_arrival clk_core $slow]
  set early {}
  foreach partition $partitions {
    set arrival [expr { [top_plan::pin_arrival [$partition getName]/clk_core clk_core $slow] + $insertion }]
    if { $top_mean - $arrival >= $tolerance } {
      lappend early $partition
    }
  }
  if { [llength $early] == 0 } {
    break
  }
  foreach partition $early {
    set box [[$partition findITerm clk_core] getBBox]
    set x [top_plan::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [expr { [top_plan::partition_top] + 4.0 }]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$partition getName]/clk_core] \
      -location [list $x $y] -buffer_name clk_core_partition_delay -net_name clk_core_partition_delay
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach partition $partitions {
  utl::info FLW 149 [format "%s: registers at %.3f ns on average, the top's at %.3f ns." [$partition getName] \
    [expr { [top_plan::pin_arrival [$partition getName]/clk_core clk_core $slow] + $insertion }] \
    [mean_clock_arrival clk_core $slow]]
}

# CLK_RX
# In shift and capture the tester drives clk_rx in phase with clk_core, and
# both are timed together. A chain of buffers ahead of the clk_rx tree brings
# its registers to the mean arrival of the top's clk_core registers, so that
# hold between the two trees closes by construction and not by delay cells
# on every crossing.
set port [$block findBTerm clk_rx]
set port_box [[lindex [$port getBPins] 0] getBBox]
lassign [top_plan::die $block] die_width die_height
set chain_x [expr { $die_width - 20.0 }]
set chain_y [top_plan::um [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]
set chain_cell sg13g2_buf_1
set chain 0
set stage_delay 0.0
set gap [expr { [mean_clock_arrival clk_core $slow] - [mean_clock_arrival clk_rx $slow] }]
while { $chain < 60 && $gap > $stage_delay / 2.0 } {
  insert_buffer -buffer_cell $chain_cell -net [$port getNet] -location [list $chain_x $chain_y] \
    -buffer_name clk_rx_delay -net_name clk_rx_delay
  incr chain
  estimate_parasitics -placement
  set next [expr { [mean_clock_arrival clk_core $slow] - [mean_clock_arrival clk_rx $slow] }]
  set stage_delay [expr { $gap - $next }]
  set gap $next
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 143 "clk_rx: $chain buffers ahead of the tree."
top_plan::report_balance $partitions

# REPAIR
# Setup and hold in every mode, the functional mode last. Every input port
# keeps its own buffer, so the repair may not hang rebuilt logic on a port's
# net. Nets are buffered first to a slew of 0.5 ns, before and again after
# the timing repair. The read data and the broadcasts between the partitions'
# pins and the strip's units run up to 1.5 mm, and with a target of 1 ns they
# crossed it on buf_1 and buf_2 stages of 0.75 to 0.85 ns each, whose delay
# also grew most from the estimates to the extracted wires.
set_dont_touch [get_nets -of_objects [get_ports -filter "direction == input"]]

# Partition outputs that the top leaves unread (env_ready) keep their bare
# nets. Their pins' own transition lies above the slew target, and the repair
# hung a buffer that drives nothing on each.
set unread {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
      lappend unread [$net getName]
    }
  }
}
if { [llength $unread] } {
  set_dont_touch [get_nets $unread]
}
set_max_transition 0.5 [current_design]
repair_design
read_timing_modes
estimate_parasitics -placement
report_mode_slack
repair_timing_helper
repair_design
detailed_placement
estimate_parasitics -placement
report_mode_slack
unset_dont_touch [get_nets -of_objects [get_ports -filter "direction == input"]]

# PORT BUFFERS
# The placement's repair can rebuild logic onto an input's net, so an input
# whose net reaches anything but a buffer gets a buffer beside its pin.
source $::env(FLOW_SCRIPTS)/route_port_buffers.tcl
utl::info FLW 147 "[buffer_bare_inputs $block port_buffer] input ports buffered again."
detailed_placement
estimate_parasitics -placement
report_mode_slack
