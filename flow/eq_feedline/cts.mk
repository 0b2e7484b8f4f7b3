# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock nets too, so no leaf takes
# more than eight sinks. The buffer distance is the tree builder's least, 40
# rows.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 160

# TIMING REPAIR
# The port delays count from the mean arrival at the registers, which is only
# known once the tree stands, so the repair runs in the hook after the
# constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# Hold into the SRAM inputs needs a margin at both corners.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
