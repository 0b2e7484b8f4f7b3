# The constraints are read again with the tree built, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK GATES
# The tree reaches each clock gate about 0.3 ns ahead of the registers behind
# it, since it makes up for the gate and the buffer that the gate drives. The
# check on the gate's enable sees all of that as skew, while the gated
# registers stand level with the others. One buffer in front of each gate's
# clock pin moves the gate and its registers later by about 0.1 ns, which
# shares the skew between the two.
set gate_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "sg13g2_slgcp_*" [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_clock_delay -net_name gate_clock_delay
    incr gate_buffers
  }
}
utl::info FLW 153 "$gate_buffers clock gates delayed by one buffer."
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
