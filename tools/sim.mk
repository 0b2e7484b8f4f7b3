# SIMULATION
# The checks in scripts/ run the simulator through simulate.sh, pinned to
# SIM_CPUS and stopped after SIM_SECONDS.
SIMULATE = $(PROJECT_ROOT)/tools/simulate.sh
SIM_CPUS ?= 9-11
SIM_SECONDS ?= 600
export SIMULATE SIM_CPUS SIM_SECONDS
