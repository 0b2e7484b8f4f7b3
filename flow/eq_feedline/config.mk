export DESIGN_NAME = eq_feedline
export DESIGN_NICKNAME = eq_feedline
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS ?= $(PROJECT_ROOT)/flow/scripts
export FLOW_SCRIPTS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SYNTHESIS
# The netlist and its constraints come from the project's own synthesis.
export SDC_FILE = $(FLOW_SDC)

# LIBRARIES
export COEFFICIENT_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export DELAY_SRAM = RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(COEFFICIENT_SRAM).lef $(SRAM_DIR)/lef/$(DELAY_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(COEFFICIENT_SRAM).gds $(SRAM_DIR)/gds/$(DELAY_SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(COEFFICIENT_SRAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(DELAY_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(COEFFICIENT_SRAM)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(DELAY_SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2

# FLOORPLAN
# Outline: 54% utilization of the routed cells plus both SRAMs, 1.25 times
# as tall as wide.
export DIE_AREA = 0 0 967.20 1209.60
export CORE_AREA = 2.88 3.78 964.32 1205.82
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# MACROS
export NORTH_BAND = 60
export SRAM_CHANNEL = 40
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_HALO_X = 2
export MACRO_HALO_Y = 6
export MACRO_PLACE_HALO = $(MACRO_HALO_X) $(MACRO_HALO_Y)
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export SCAN_CHAIN_COUNT = 6
export SCAN_CHAINS_FILE ?= $(PROJECT_ROOT)/build/eq_feedline/chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# LATER STAGES
# Settings of the clock tree and routing stand in files of their own, so
# that a change there reruns the layout from that stage on.
include $(PROJECT_ROOT)/flow/eq_feedline/cts.mk
include $(PROJECT_ROOT)/flow/eq_feedline/route.mk
