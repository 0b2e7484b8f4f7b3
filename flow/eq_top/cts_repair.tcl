# The DAC ports lie on the partitions' own pins, where no cell can stand, so
# the repairs leave their nets alone.
set_dont_touch [get_nets dac*]
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
