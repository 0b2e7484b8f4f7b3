export DESIGN_NAME = eq_top
export DESIGN_NICKNAME = eq_top
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS ?= $(PROJECT_ROOT)/flow/scripts
export FLOW_SCRIPTS
TOP_SCRIPTS = $(PROJECT_ROOT)/flow/eq_top
export TOP_PLAN = $(TOP_SCRIPTS)/plan.tcl
export TOP_PINS = $(TOP_SCRIPTS)/pins.tcl
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SYNTHESIS
# The netlist and its constraints come from the project's own synthesis.
export SDC_FILE = $(FLOW_SDC)

# LIBRARIES
# The partition enters as its abstract, its timing views and its mean
# insertion delay.
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/eq_feedline/views
PARTITION_GDS ?= $(PROJECT_ROOT)/build/eq_feedline/final/eq_feedline.gds
BANK_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
PARTITION_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_SRAM).lef $(PARTITION_VIEWS)/eq_feedline.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_SRAM).gds $(PARTITION_GDS) \
  $(foreach sram,$(PARTITION_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib \
  $(PARTITION_VIEWS)/eq_feedline_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib \
  $(PARTITION_VIEWS)/eq_feedline_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2

# FLOORPLAN
# The outline is derived from the partition abstract and the top's own
# cells in the floorplan's first hook (floorplan_pre.tcl).
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan_pre.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan_post.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_PINS)
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# MACROS
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macro_place.tcl
export MACRO_HALO_X = 2
export MACRO_HALO_Y = 6
export MACRO_PLACE_HALO = $(MACRO_HALO_X) $(MACRO_HALO_Y)
export TAPCELL_TCL = $(TOP_SCRIPTS)/rows.tcl

# POWER GRID
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/taps.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
# The TAP keeps its state while the chains shift. Four chains are the top's
# own, and its other flops head the partitions' chains.
export SCAN_EXCLUDED_CLOCKS = tck
export SCAN_CHAIN_COUNT = 4
export SCAN_CHAINS_FILE ?= $(PROJECT_ROOT)/build/eq_top/chains.txt
export PARTITION_CHAINS_FILE ?= $(PROJECT_ROOT)/build/eq_feedline/chains.txt
export SCAN_SYNCHRONIZER_FIRST_STAGES = *.meta*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl

# PLACEMENT
# The strip's cells fill about 35% of its free area. At a target density of
# 0.62 the placer packed the central units to 60 to 70% under the banks,
# where the strip's east-west traffic passes too.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# LATER STAGES
include $(PROJECT_ROOT)/flow/eq_top/cts.mk
include $(PROJECT_ROOT)/flow/eq_top/route.mk
