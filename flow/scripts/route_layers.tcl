# The port nets of the north band run along Metal3 from the pins to their
# registers, where the placement's adjustment of 0.5 left 150 gcell edges
# over capacity though their tracks were free. Global routing gets more of
# that layer.
set_global_routing_layer_adjustment Metal3 0.35

# The router's parasitic estimates take the vias at the technology LEF's
# resistance.
source $::env(FLOW_SCRIPTS)/route_cut_resistance.tcl
