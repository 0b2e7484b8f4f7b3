# GLOBAL ROUTE
# Before global routing diodes are put beside the partition pins
# (route_prepare.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route_prepare.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
