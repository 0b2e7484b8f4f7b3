read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# The register nearest the mean clock arrival is picked on the extracted
# wires, so the parasitics come in ahead of the constraints.
read_spef $::env(HANDOFF_SPEF)

# RESOLVED CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree, which
# the project's constraints compute when they are read. Writing them back out
# leaves fixed delays against a named register clock pin, which any timer can
# read without the project's procedures.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
