# SYNTHESIS
# Settings reach the script through the SYNTH_* variables of the environment.
SYNTHESIS = TMPDIR=/tmp gatesyn $(PROJECT_ROOT)/tools/synth.tcl

# LAYOUT
# The flow scripts run on laypnr, which takes OpenROAD's commands.
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_BATCH = $(LAYOUT_EXE) -exit -no_splash
FLOW_TOOL_SETTINGS = OPENROAD_EXE=$(LAYOUT_EXE)

# EQUIVALENCE
# A reference is written from the RTL, the scan outputs are taken off both
# sides, and eqcheck proves the netlist with scan_en held low.
EQUIVALENCE = TMPDIR=/tmp python3 $(PROJECT_ROOT)/tools/equivalence.py

# SIMULATION
SIMULATOR = poppy
