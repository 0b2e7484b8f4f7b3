# GLOBAL ROUTE
# Before global routing diodes are put beside the partition pins
# (route_prepare.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route_prepare.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO
# The repair on extracted wires keeps the same 0.1 ns setup margin as the
# repair after the tree, for the partition views' optimism (cts.mk).
export ECO_SETUP_MARGIN = 0.1
# The repair after global routing rebuilds the read data's and the
# broadcasts' repeaters into stages of up to 2 mm at about 1 ns of slew, and
# holding the tree step's 0.5 ns target there overflowed the global route
# again. On the extracted wires the ECO takes them to 0.7 ns.
export ECO_MAX_SLEW = 0.7
# Partition clock pins balanced again on the extracted wires, ahead of the
# repair (route_eco_clock.tcl).
export ECO_CLOCK_TCL = $(TOP_SCRIPTS)/route_eco_clock.tcl
