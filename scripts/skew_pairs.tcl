# CLOCK SKEW BY CONNECTED PAIR, ACROSS BOTH LEVELS
# The timer's skew report names only the worst pair. This session writes, for
# every clock sink of one clock, its late and early arrival and the tree node
# that drives it, every tree node with its own arrivals and parent, and for
# every timing check the registers that start paths into it, so that the
# skew of each connected pair, with the reconvergence credit of the tree's
# common part, can be read by class (skew_pairs.py).

source $::env(LAYOUT_COMPAT_TCL)
foreach lib $::env(SKEW_LIBS) { read_liberty $lib }
read_verilog $::env(SKEW_PARTITION_NETLIST)
read_verilog $::env(SKEW_TOP_NETLIST)
link_design $::env(SKEW_TOP)
read_spef $::env(SKEW_TOP_SPEF)
foreach instance $::env(SKEW_INSTANCES) { read_spef -path $instance $::env(SKEW_PARTITION_SPEF) }

set ::clock_tree_built 1
set here [pwd]
cd $::env(SKEW_ROOT)
source $::env(SKEW_SDC)
cd $here
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set clock_name $::env(SKEW_CLOCK)

# The timer's own figure, which the pairs below must reproduce.
report_clock_skew -clock [get_clocks $clock_name] -digits 4 > $::env(SKEW_OUT)/timer.txt

# TREE
# The driver of a pin: one step back over a wire, or the net's driver where
# the walk stops at a register clock pin.
proc driver_of { pin } {
  foreach found [all_fanin -to $pin -flat -pin_levels 1] {
    if { [get_full_name $found] ne [get_full_name $pin] } {
      return $found
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  foreach found [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $found
  }
  return ""
}

# The clock input of a tree cell: one step back through the cell, leaving out
# a clock gate's enable pins.
proc clock_input_of { output } {
  foreach found [all_fanin -to $output -flat -pin_levels 1] {
    set name [get_full_name $found]
    if { $name ne [get_full_name $output] && ![string match */GATE $name] && ![string match */SCE $name] } {
      return $found
    }
  }
  return ""
}

array set parent {}
array set node {}
proc walk { pin } {
  global parent node
  set first ""
  while { 1 } {
    set driver [driver_of $pin]
    if { $driver eq "" } {
      break
    }
    set name [get_full_name $driver]
    if { $first eq "" } {
      set first $name
    }
    if { [info exists parent($name)] } {
      break
    }
    set node($name) "[get_property $driver arrival_max_rise] [get_property $driver arrival_min_rise]"
    set input [clock_input_of $driver]
    if { $input eq "" } {
      set parent($name) ""
      break
    }
    set next [driver_of $input]
    set parent($name) [expr { $next eq "" ? "" : [get_full_name $next] }]
    set pin $input
  }
  return $first
}

# SINKS
# Register and macro clock pins, and the clock pins of integrated clock gates,
# whose enable check the timer's skew report counts too.
set gates [get_cells -hierarchical * -filter "ref_name =~ *lgcp*"]
set sinks [all_registers -clock [get_clocks $clock_name] -clock_pins]
foreach gate $gates {
  lappend sinks [get_pins [get_full_name $gate]/CLK]
}
set out [open $::env(SKEW_OUT)/sinks.txt w]
array set is_sink {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set is_sink($name) 1
  puts $out [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [walk $pin]]
}
close $out
set out [open $::env(SKEW_OUT)/nodes.txt w]
foreach name [array names node] {
  puts $out [list $name {*}$node($name) $parent($name)]
}
close $out

# PAIRS
# Each check: its sink's clock pin, the checked pin, and the sinks that start
# paths into it.
proc sources_of { pin } {
  global is_sink
  set found {}
  foreach start [all_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if { [info exists is_sink($name)] } {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}
set out [open $::env(SKEW_OUT)/pairs.txt w]
set checks 0
foreach data [all_registers -clock [get_clocks $clock_name] -data_pins] {
  set clock_pin ""
  foreach input [get_pins -of_objects [get_cells -of_objects $data] -filter "direction == input"] {
    if { [info exists is_sink([get_full_name $input])] } {
      set clock_pin [get_full_name $input]
      break
    }
  }
  if { $clock_pin eq "" } {
    continue
  }
  set sources [sources_of $data]
  if { [llength $sources] } {
    puts $out [list $clock_pin [get_full_name $data] {*}$sources]
    incr checks
  }
}
foreach gate $gates {
  set name [get_full_name $gate]
  set sources [sources_of [get_pins $name/GATE]]
  if { [llength $sources] } {
    puts $out [list $name/CLK $name/GATE {*}$sources]
    incr checks
  }
}
close $out
puts "skew pairs: [llength $sinks] sinks, [array size node] tree nodes, $checks checks"
