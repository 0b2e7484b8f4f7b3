# SETTINGS
# They come from the SYNTH_* variables that the Makefile sets.
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

# LIBRARIES
# The slow corner comes first because it sets the units, and the SRAM views
# come last.
set_thread_count [setting NUM_CORES 1]
read_liberty {*}[setting SYNTH_SLOW_LIBS] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none

# RULES
# Registers keep their names, places and polarity so that the RTL check and
# the equivalence proof can pair them with the source.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# DESIGN
set parameters {}
foreach assignment [setting SYNTH_PARAMETERS] {
  lappend parameters -parameter $assignment
}
set sources {}
foreach line [split [string trim [read [set list [open [setting SYNTH_FILE_LIST]]]]] "\n"] {
  if { [string trim $line] ne "" } {
    lappend sources [string trim $line]
  }
}
close $list
foreach module [setting SYNTH_BLACKBOXES] {
  lappend parameters -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$sources
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_checks -path_count 20 -format end
report_wns
report_tns

set cells 0
set buffers 0
set inverters 0
set flops 0
set latches 0
set area 0.0
set macros 0
set macro_area 0.0
set boxes 0
foreach cell [get_cells *] {
  set cell_area [get_property $cell area]
  if { $cell_area eq "" } {
    incr boxes
    continue
  }
  if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
    incr macros
    set macro_area [expr { $macro_area + $cell_area }]
    continue
  }
  incr cells
  set area [expr { $area + $cell_area }]
  set kind [get_property $cell ref_name]
  if { [string match sg13g2_*df* $kind] } {
    incr flops
  } elseif { [string match sg13g2_dl* $kind] } {
    incr latches
  }
  if { [get_property $cell is_buffer] } {
    incr buffers
  } elseif { [get_property $cell is_inverter] } {
    incr inverters
  }
}

set counts [open $out_dir/$top.counts w]
puts $counts "cells $cells"
puts $counts "logic_without_buffers [expr { $cells - $buffers }]"
puts $counts "buffers $buffers"
puts $counts "inverters $inverters"
puts $counts "flops $flops"
puts $counts "latches $latches"
puts $counts "cell_area_um2 [format %.1f $area]"
puts $counts "macros $macros"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
puts $counts "black_boxes $boxes"
puts $counts "wns_ns [format %.3f [worst_slack -max]]"
puts $counts "tns_ns [format %.3f [total_negative_slack -max]]"
close $counts
