# Repair on the extracted wires of the routed layout, in every mode. The
# estimates of the global routes leave the worst paths a few tens of
# picoseconds off, which the margins of the earlier repairs do not cover, and
# a long wire can pass its capacitance limit only once extracted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_SCRIPTS)/timing_modes.tcl
read_timing_modes

# PARASITICS
source $::env(FLOW_SCRIPTS)/route_parasitics.tcl
read_corner_parasitics $::env(RESULTS_DIR)/5_eco.spef
report_mode_slack
report_check_types -max_slew -max_capacitance -violators

# NETS BEFORE
set block [ord::get_db_block]
proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# REPAIR
# Limits first, with a margin for the difference between this extraction and
# sign-off's, then timing.
remove_fillers
set before [net_pins $block]
global_route -start_incremental
# A level's own clock corrections on the extracted wires come first, so that
# the repair sees the clock as it will be routed.
if { [info exists ::env(ECO_CLOCK_TCL)] } {
  source $::env(ECO_CLOCK_TCL)
}
if { [info exists ::env(ECO_MAX_SLEW)] } {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
repair_design -cap_margin 5 -slew_margin 5 -verbose
# No cone of logic is rebuilt here: a rebuilt cone can land on a port's net
# ahead of its buffer.
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.02 }]
repair_timing -setup_margin $setup_margin -hold_margin 0.05 -skip_remap -verbose

# Hold buffers can land on a macro pin with a tight slew limit, so the limits
# are repaired once more.
repair_design -cap_margin 5 -slew_margin 5 -verbose

# PORT BUFFERS
# The repair after global routing removes buffers where that gains slack, and
# took the buffers of three partition inputs, which then met logic straight
# from the pin. Every input whose net reaches anything but a buffer or an
# antenna diode gets one again beside its pin.
source $::env(FLOW_SCRIPTS)/route_port_buffers.tcl
utl::info FLW 165 "[buffer_bare_inputs $block eco_port_buffer] input ports buffered again."
detailed_placement

# ROUTE AGAIN
# Every net whose pins changed or moved is routed again.
proc route_changed { block before } {
  set changed 0
  dict for { name pins } [net_pins $block] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      set net [$block findNet $name]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 130 "Repair on extracted wires: $changed nets to route again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
route_changed $block $before

# SECOND ROUND
# The first round repairs on wires that it then changes, and a new top's read
# data still missed setup by 0.041 ns once routed again, where one more sizing
# step on the new wires gained 0.15 ns; another top's shift path came out of
# the first round's 0.05 ns hold margin at 0.000 ns, and at -0.001 ns in
# sign-off. So where setup misses, or hold keeps less than 0.02 ns, on the
# wires extracted again, a second round repairs that alone. A partition's
# read path from an SRAM into its BIST collar stayed at -0.021 ns there with
# sizing and buffering alone, where the first gate after the SRAM, a nand4_1
# of which the kit has no larger size, drove 38 fF at a 0.71 ns slew; so
# this round may rebuild logic, and the input ports get their buffers back
# after it.
read_corner_parasitics $::env(RESULTS_DIR)/5_eco_second.spef
report_mode_slack
set worst_setup [tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -scene [get_name $scene] -max }]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -scene [get_name $scene] -min }]]
set second_hold_margin 0.02
if { $worst_setup < 0 || $worst_hold < $second_hold_margin } {
  set before [net_pins $block]
  global_route -start_incremental
  if { $worst_setup < 0 } {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if { $worst_hold < $second_hold_margin } {
    repair_timing -hold -hold_margin [expr { 2 * $second_hold_margin }] -skip_remap -verbose
  }
  utl::info FLW 166 "[buffer_bare_inputs $block eco_port_buffer] input ports buffered again."
  detailed_placement
  route_changed $block $before
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
