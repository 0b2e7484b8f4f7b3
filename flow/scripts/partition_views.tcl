read_db $::env(VIEW_ODB)

# LIBERTY OF ONE CORNER
# Each corner gets a session of its own, since with several corners loaded
# the timing model takes the slow clock-to-output for every view.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}

# CONSTRAINTS AND WIRES
# The tree is built, so the port delays count from the registers' mean
# clock arrival. The parasitics are the routed layout's own, scaled to the
# corner.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The model carries the clock's arrival inside the block, not its source.
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEW_DIR)/${design}_$corner.lib
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
