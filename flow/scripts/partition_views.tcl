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

# MEAN INSERTION DELAY
# The model gives only the earliest and the latest register. The port budgets
# count from the mean, so the top balances its own registers against that,
# which is written beside the model.
set design [[ord::get_db_block] getName]
set insertion [open $::env(VIEW_DIR)/${design}_$corner.insertion w]
foreach clock [all_clocks] {
  puts $insertion [format "%s %.4f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $insertion

# The model carries the clock's arrival inside the block, not its source.
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEW_DIR)/${design}_$corner.lib
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
