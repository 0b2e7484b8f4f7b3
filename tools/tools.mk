# SYNTHESIS
# Settings reach the script through the SYNTH_* variables of the environment.
SYNTHESIS = TMPDIR=/tmp gatesyn $(PROJECT_ROOT)/tools/synth.tcl

# LAYOUT
# The flow scripts run on laypnr, which takes OpenROAD's commands. Its cone
# walks go by other names (layout_compat.tcl), and its tree builder takes a
# bound on skew and a leaf slew as options of its own: the flow's settings
# CTS_SKEW_BOUND and CTS_LEAF_SLEW (ns) become those options in
# CTS_BOUND_ARGS, expanded in the flow's own make.
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_BATCH = $(LAYOUT_EXE) -exit -no_splash
LAYOUT_COMPAT_TCL = $(PROJECT_ROOT)/tools/layout_compat.tcl
export LAYOUT_COMPAT_TCL
FLOW_TOOL_SETTINGS = OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_COMPAT_TCL=$(LAYOUT_COMPAT_TCL) \
  'CTS_BOUND_ARGS=-max_skew $$(CTS_SKEW_BOUND) -max_slew $$(CTS_LEAF_SLEW)'

# EQUIVALENCE
# A reference is written from the RTL, the scan outputs are taken off both
# sides, and eqcheck proves the netlist with scan_en held low.
EQUIVALENCE = TMPDIR=/tmp python3 $(PROJECT_ROOT)/tools/equivalence.py

# SIMULATION
SIMULATOR = poppy

# NETLIST COMPARISON
# The equivalence checker's verdict and counterexamples between two netlists
# of one top: the frozen and the resynthesized netlist, and each patch that
# the ECO's cone search proposes against the resynthesized one.
NETLIST_DIFF = env TMPDIR=/tmp python3 $(PROJECT_ROOT)/tools/netlist_diff.py
