# GLOBAL ROUTE
# Layer adjustments and tracks are set in the floorplan's FASTROUTE_TCL and
# MAKE_TRACKS, which the placer reads too. The router's own hook eases
# Metal3.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
# Decap cells break rule M1.b next to the rails, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO
# The ECO repairs every mode, not only the flow's functional one.
export TIMING_MODES = shift capture bist
# Registers on an SRAM's read path that miss setup narrowly get a later clock
# on the extracted wires, ahead of the repair (route_eco_clock.tcl).
export ECO_CLOCK_TCL = $(PROJECT_ROOT)/flow/eq_feedline/route_eco_clock.tcl
