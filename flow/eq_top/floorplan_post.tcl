source $::env(TOP_PINS)
place_pins -hor_layers Metal3 -ver_layers Metal2

# The swap comes before the power grid, so that its global_connect also
# ties the supply pins of the new cells.
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
