# CLOCK TREE
# As in the partition, no clock net drives more than eight pins. The
# partitions' timing views carry their insertion delay, which the tree
# balances the top's own registers against. The hook then evens out clk_core
# against the partitions' mean and brings clk_rx to it.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60

# As in the partition, the tree builder's own buffer distance, a leaf slew of
# 0.13 ns at the slow corner and a bound on skew keep the insertion delay and
# the spread of the top's registers small: the skew check across both levels
# pairs them with the partitions' registers, whose paths share little of the
# tree, so that the 5% derates count on nearly all of it.
export CTS_SKEW_BOUND = 0.15
export CTS_LEAF_SLEW = 0.13
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  $(CTS_BOUND_ARGS)
ifeq ($(strip $(CTS_BOUND_ARGS)),)
$(error CTS_BOUND_ARGS is not set: the tools' settings turn CTS_SKEW_BOUND and CTS_LEAF_SLEW into the tree builder's options)
endif

# TIMING REPAIR
# The repairs after the tree and in the ECO see every mode.
export TIMING_MODES = shift capture bist
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# The partitions' timing views read up to 0.046 ns optimistic against flat
# timing on the partitions' output paths at the slow corner (a view arc and
# the top wire it drives), so the top repairs setup to 0.1 ns.
export SETUP_SLACK_MARGIN = 0.1
