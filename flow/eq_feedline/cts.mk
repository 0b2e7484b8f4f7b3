# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock nets too, so no leaf takes
# more than eight sinks.
#
# Unbounded, the tree builder spends skew on timing: it clocked the SRAMs
# 0.6 ns ahead of the registers that write them, which the skew check across
# both levels failed. The bound of 0.2 ns takes the SRAMs into the balanced
# tree. The tree builder's own buffer distance and a leaf slew of 0.13 ns at
# the slow corner (under 0.1 ns at the typical one) give a tree of about
# 1 ns of insertion delay in place of 1.6 ns, which halves what the 5% derates
# add to the skew between the two levels. CTS_ARGS replaces the flow's
# options, so the cluster settings are given here.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_SKEW_BOUND = 0.2
export CTS_LEAF_SLEW = 0.13
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  $(CTS_BOUND_ARGS)
ifeq ($(strip $(CTS_BOUND_ARGS)),)
$(error CTS_BOUND_ARGS is not set: the tools' settings turn CTS_SKEW_BOUND and CTS_LEAF_SLEW into the tree builder's options)
endif

# The clock gates are copied ahead of the tree, one copy for each group of
# four of their registers, so that their clock pins sit at the leaves.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_gate_copies.tcl

# TIMING REPAIR
# The port delays count from the mean arrival at the registers, which is only
# known once the tree stands, so the repair runs in the hook after the
# constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# Hold into the SRAM inputs needs a margin at both corners.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
