# SRAM READ PATHS ON EXTRACTED WIRES
# An SRAM's read path binds: 5.4 to 5.6 ns of access at the slow corner, and
# then the BIST collar's compare of the word, a tree of NAND4 and NOR4 gates
# into one register. Where the first gate after the SRAM, a nand4_1 (the
# kit's only size), drives a long wire, sizing and buffering left such a
# path 0.021 ns short on the extracted wires, from 0.357 ns short ahead of
# the repair. So each register that an SRAM output reaches, and that misses
# setup by at most 0.4 ns at the slow corner ahead of the repair, while
# every path that it starts keeps 0.3 ns, gets one buf_2 stage ahead
# of its clock pin, on a leaf of its own. The stage (about 0.1 ns) comes off
# the paths that the register starts, and the repair that follows mends the
# hold paths into it.
source $::env(LAYOUT_COMPAT_TCL)

set sram_read_miss 0.4
set sram_read_room 0.3
set sram_block [ord::get_db_block]
set sram_moved {}
foreach inst [$sram_block getInsts] {
  if { ![string match "RM_IHPSG13_*" [[$inst getMaster] getName]] } {
    continue
  }
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach endpoint [all_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $endpoint]
    if { $cell eq "" || ![string match "sg13g2_*dfrbp*" [get_property $cell ref_name]] } {
      continue
    }
    set slack [get_property $endpoint slack_max]
    if { $slack >= 0 || $slack < -$sram_read_miss } {
      continue
    }
    set name [get_full_name $cell]
    if { $name in $sram_moved } {
      continue
    }
    set room [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if { [tcl::mathfunc::min {*}$room] < $sram_read_room } {
      utl::info FLW 171 [format "%s misses setup by %.3f ns and keeps its leaf: its own paths have %.3f ns." \
        $name [expr { -$slack }] [tcl::mathfunc::min {*}$room]]
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set box [[sta::sta_to_db_pin $clock_pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name sram_read_clock_delay -net_name sram_read_clock_delay
    lappend sram_moved $name
    utl::info FLW 170 [format "%s misses setup by %.3f ns: one stage ahead of its clock pin, now %.3f ns." \
      $name [expr { -$slack }] [get_property $endpoint slack_max]]
  }
}
