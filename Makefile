PROJECT_ROOT := $(CURDIR)
include tools/tools.mk

export TMPDIR = /tmp
# Layouts repeat exactly only at one thread count: the release layouts are
# made with six.
NUM_CORES ?= 6
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

BUILD = $(PROJECT_ROOT)/build
STAGE = flow/scripts/stage.sh
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

.PHONY: all help
all: ci-flow

help:
	@echo "synth-feedline floorplan-feedline place-feedline ci-flow equivalence-feedline check-floorplan"
	@echo "counts-feedline cts-feedline grt-feedline route-feedline eco-feedline finish-feedline views-feedline"
	@echo "synth-top floorplan-top place-top cts-top grt-top route-top eco-top finish-top layout pictures"
	@echo "check-flow-top check-floorplan-top check-floorplan-cases"

# LIBRARIES
SLOW_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
sram_slow_lib = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
sram_lef = $(SRAM_DIR)/lef/$(1).lef

# Barred in synthesis: the kit's own list, flops with Q_N or double drive
# (the scan swap maps every flop to sg13g2_sdfrbpq_1), scan flops and latches,
# which the flow adds, delay cells, which only hold repair may use, and
# three-state drivers.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
  sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# SOURCES
# The design's file list, or every RTL file with the package first while the
# list is still empty.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
rtl_glob = rtl/common/eq_pkg.sv $(filter-out rtl/common/eq_pkg.sv,$(sort $(wildcard $(addsuffix /*.sv,$(1)))))

# ==============================================================================
# PARTITION eq_feedline
# ==============================================================================
FEEDLINE = $(BUILD)/eq_feedline
FEEDLINE_SOURCES := $(or $(call design_files,eq_feedline),$(call rtl_glob,rtl/common rtl/test rtl/feedline))
FEEDLINE_SDC = constraints/eq_feedline/func.sdc
FEEDLINE_MODE_SDCS = $(wildcard constraints/eq_feedline/*.sdc)
FEEDLINE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
FEEDLINE_CONFIG = flow/eq_feedline/config.mk
FEEDLINE_PARAMETERS ?=
FEEDLINE_FLOW_WORK = $(FEEDLINE)/flow
FEEDLINE_RESULTS = $(FEEDLINE_FLOW_WORK)/results/ihp-sg13g2/eq_feedline/base
FEEDLINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(FEEDLINE_CONFIG) WORK_HOME=$(FEEDLINE_FLOW_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) FLOW_SDC=$(abspath $(FEEDLINE_SDC)) SCAN_CHAINS_FILE=$(FEEDLINE)/chains.txt NUM_CORES=$(NUM_CORES) \
  $(FLOW_TOOL_SETTINGS)
# The scripts of the stages after placement, and those that only read a
# layout, are inputs of their own stages alone.
LATE_SCRIPTS = $(wildcard $(addprefix flow/scripts/,cts_*.tcl route_*.tcl) $(addprefix flow/eq_top/,cts_*.tcl route_*.tcl)) \
  flow/scripts/stage_report.tcl flow/scripts/partition_views.tcl flow/scripts/picture.tcl flow/scripts/timing_modes.tcl \
  $(wildcard flow/scripts/handoff_*.tcl) flow/scripts/final_def.tcl flow/scripts/partition_nets.tcl flow/eq_top/grt_experiment.tcl
FEEDLINE_FLOW_SCRIPTS = $(filter-out $(LATE_SCRIPTS),$(wildcard flow/scripts/*.tcl)) $(STAGE)

.PHONY: synth-feedline floorplan-feedline place-feedline ci-flow
.PHONY: do-synth-feedline do-floorplan-feedline do-place-feedline

# SYNTHESIS
synth-feedline:
	@mkdir -p $(FEEDLINE)/synth
	@printf '%s\n' $(FEEDLINE_SOURCES) > $(FEEDLINE)/synth/files.f.new
	@cmp -s $(FEEDLINE)/synth/files.f.new $(FEEDLINE)/synth/files.f || mv $(FEEDLINE)/synth/files.f.new $(FEEDLINE)/synth/files.f
	@rm -f $(FEEDLINE)/synth/files.f.new
	@$(STAGE) $(FEEDLINE)/synth/stamp \
	  "$(FEEDLINE_SOURCES) $(FEEDLINE)/synth/files.f $(FEEDLINE_SDC) tools/synth.tcl tools/tools.mk" \
	  "$(FEEDLINE)/synth/eq_feedline.v $(FEEDLINE)/synth/eq_feedline.counts" \
	  $(MAKE) --no-print-directory do-synth-feedline FEEDLINE_PARAMETERS="$(FEEDLINE_PARAMETERS)"

do-synth-feedline:
	SYNTH_TOP=eq_feedline SYNTH_OUT_DIR=$(FEEDLINE)/synth NUM_CORES=$(NUM_CORES) \
	SYNTH_FILE_LIST=$(FEEDLINE)/synth/files.f SYNTH_SDC=$(FEEDLINE_SDC) \
	SYNTH_PARAMETERS="$(FEEDLINE_PARAMETERS)" \
	SYNTH_SLOW_LIBS="$(SLOW_STDCELL_LIB)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(FEEDLINE_MACROS),$(call sram_slow_lib,$(m)))" \
	SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(foreach m,$(FEEDLINE_MACROS),$(call sram_lef,$(m)))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTHESIS) > $(FEEDLINE)/synth/synth.log 2>&1 || { tail -n 30 $(FEEDLINE)/synth/synth.log; exit 1; }
	@cat $(FEEDLINE)/synth/eq_feedline.counts

# Cell counts at each accepted number of IIR sections, for sizing only; the
# flow always builds the RTL default.
.PHONY: counts-feedline
counts-feedline: synth-feedline
	@for sections in 1 2 3; do \
	  mkdir -p $(FEEDLINE)/sections$$sections/synth; \
	  cp $(FEEDLINE)/synth/files.f $(FEEDLINE)/sections$$sections/synth/files.f; \
	  $(MAKE) --no-print-directory do-synth-feedline FEEDLINE=$(FEEDLINE)/sections$$sections \
	    FEEDLINE_PARAMETERS=IIR_SECTIONS=$$sections > /dev/null || exit 1; \
	  echo "IIR_SECTIONS=$$sections" $$(tr '\n' ' ' < $(FEEDLINE)/sections$$sections/synth/eq_feedline.counts); \
	done

# FLOORPLAN
# Synthesis output enters the flow as its first stage's results; the scan
# swap runs at the end of the floorplan, before the power grid.
floorplan-feedline: synth-feedline
	@$(STAGE) $(FEEDLINE)/floorplan/stamp \
	  "$(FEEDLINE)/synth/eq_feedline.v $(FEEDLINE_SDC) $(FEEDLINE_CONFIG) $(FEEDLINE_FLOW_SCRIPTS) tools/tools.mk" \
	  "$(FEEDLINE)/floorplan/eq_feedline.odb $(FEEDLINE)/floorplan/eq_feedline.def $(FEEDLINE_RESULTS)/2_floorplan.odb" \
	  $(MAKE) --no-print-directory do-floorplan-feedline

do-floorplan-feedline:
	rm -rf $(FEEDLINE_FLOW_WORK)
	mkdir -p $(FEEDLINE_RESULTS) $(FEEDLINE)/floorplan
	cp $(FEEDLINE)/synth/eq_feedline.v $(FEEDLINE_RESULTS)/1_2_yosys.v
	cp $(FEEDLINE_SDC) $(FEEDLINE_RESULTS)/1_2_yosys.sdc
	$(FEEDLINE_FLOW) do-1_synth do-floorplan
	cp $(FEEDLINE_RESULTS)/2_floorplan.odb $(FEEDLINE)/floorplan/eq_feedline.odb
	VIEW_ODB=$(FEEDLINE)/floorplan/eq_feedline.odb VIEW_DEF=$(FEEDLINE)/floorplan/eq_feedline.def \
	VIEW_NETLIST=$(FEEDLINE)/floorplan/eq_feedline.v $(LAYOUT_BATCH) flow/scripts/write_views.tcl \
	  > $(FEEDLINE)/floorplan/views.log 2>&1

# PLACEMENT
# A first global placement orders the scan chains; the timing-driven one
# follows with the chains stitched.
place-feedline: floorplan-feedline
	@$(STAGE) $(FEEDLINE)/place/stamp \
	  "$(FEEDLINE)/floorplan/stamp $(FEEDLINE_CONFIG) $(FEEDLINE_FLOW_SCRIPTS) tools/tools.mk" \
	  "$(FEEDLINE)/place/eq_feedline.odb $(FEEDLINE)/place/eq_feedline.def $(FEEDLINE)/chains.txt" \
	  $(MAKE) --no-print-directory do-place-feedline

do-place-feedline:
	mkdir -p $(FEEDLINE)/place
	rm -f $(FEEDLINE_RESULTS)/3_* $(FEEDLINE)/chains.txt
	$(FEEDLINE_FLOW) do-place
	cp $(FEEDLINE_RESULTS)/3_place.odb $(FEEDLINE)/place/eq_feedline.odb
	VIEW_ODB=$(FEEDLINE)/place/eq_feedline.odb VIEW_DEF=$(FEEDLINE)/place/eq_feedline.def \
	VIEW_NETLIST=$(FEEDLINE)/place/eq_feedline.v $(LAYOUT_BATCH) flow/scripts/write_views.tcl \
	  > $(FEEDLINE)/place/views.log 2>&1
	$(FEEDLINE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/place_report.tcl \
	  PLACE_REPORT=$(FEEDLINE)/place/timing.rpt RUN_LOG_NAME_STEM=place_report > /dev/null
	@head -n 4 $(FEEDLINE)/place/timing.rpt

# CLOCK TREE
# Each stage below starts from the database that the one before saved, so a
# stage can run again alone. The reports that close each stage read the
# database and are not inputs of the stamp.
FEEDLINE_CTS_SETTINGS = flow/eq_feedline/cts.mk flow/scripts/cts_repair.tcl flow/scripts/cts_gate_copies.tcl
FEEDLINE_ROUTE_SETTINGS = flow/eq_feedline/route.mk flow/eq_feedline/route_eco_clock.tcl flow/scripts/route_layers.tcl flow/scripts/route_cut_resistance.tcl
FEEDLINE_REPORT = $(FEEDLINE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/stage_report.tcl

.PHONY: cts-feedline grt-feedline route-feedline finish-feedline
.PHONY: eco-feedline do-cts-feedline do-grt-feedline do-route-feedline do-eco-feedline do-finish-feedline
cts-feedline: place-feedline
	@$(STAGE) $(FEEDLINE)/cts/stamp \
	  "$(FEEDLINE)/place/stamp $(FEEDLINE_SDC) $(FEEDLINE_CTS_SETTINGS) tools/tools.mk" \
	  "$(FEEDLINE)/cts/eq_feedline.odb $(FEEDLINE)/cts/eq_feedline.def" \
	  $(MAKE) --no-print-directory do-cts-feedline

do-cts-feedline:
	mkdir -p $(FEEDLINE)/cts
	rm -f $(FEEDLINE_RESULTS)/4_* $(FEEDLINE_RESULTS)/5_* $(FEEDLINE_RESULTS)/6_*
	cp $(FEEDLINE)/place/eq_feedline.odb $(FEEDLINE_RESULTS)/3_place.odb
	$(FEEDLINE_FLOW) do-cts
	cp $(FEEDLINE_RESULTS)/4_cts.odb $(FEEDLINE_RESULTS)/4_cts.sdc $(FEEDLINE)/cts/
	mv $(FEEDLINE)/cts/4_cts.odb $(FEEDLINE)/cts/eq_feedline.odb
	VIEW_ODB=$(FEEDLINE)/cts/eq_feedline.odb VIEW_DEF=$(FEEDLINE)/cts/eq_feedline.def \
	VIEW_NETLIST=$(FEEDLINE)/cts/eq_feedline.v $(LAYOUT_BATCH) flow/scripts/write_views.tcl \
	  > $(FEEDLINE)/cts/views.log 2>&1
	$(FEEDLINE_REPORT) REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_PARASITICS=placement \
	  STAGE_REPORT=$(FEEDLINE)/cts/timing.rpt RUN_LOG_NAME_STEM=cts_report > /dev/null
	@head -n 2 $(FEEDLINE)/cts/timing.rpt

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow, so the
# two are separate stages.
grt-feedline: cts-feedline
	@$(STAGE) $(FEEDLINE)/grt/stamp \
	  "$(FEEDLINE)/cts/stamp $(FEEDLINE_ROUTE_SETTINGS) tools/tools.mk" \
	  "$(FEEDLINE)/grt/eq_feedline.odb" \
	  $(MAKE) --no-print-directory do-grt-feedline

do-grt-feedline:
	mkdir -p $(FEEDLINE)/grt
	rm -f $(FEEDLINE_RESULTS)/5_* $(FEEDLINE_RESULTS)/6_*
	cp $(FEEDLINE)/cts/eq_feedline.odb $(FEEDLINE_RESULTS)/4_cts.odb
	cp $(FEEDLINE)/cts/4_cts.sdc $(FEEDLINE_RESULTS)/4_cts.sdc
	$(FEEDLINE_FLOW) do-grt
	cp $(FEEDLINE_RESULTS)/5_1_grt.odb $(FEEDLINE)/grt/eq_feedline.odb
	cp $(FEEDLINE_RESULTS)/5_1_grt.sdc $(FEEDLINE_RESULTS)/route.guide $(FEEDLINE)/grt/
	$(FEEDLINE_REPORT) REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc REPORT_PARASITICS=global_routing \
	  STAGE_REPORT=$(FEEDLINE)/grt/timing.rpt RUN_LOG_NAME_STEM=grt_report > /dev/null
	@grep -h 'GRT-0096\|Total.*Overflow\|^Total ' $(FEEDLINE_FLOW_WORK)/logs/ihp-sg13g2/eq_feedline/base/5_1_grt.log | tail -n 3
	@head -n 2 $(FEEDLINE)/grt/timing.rpt

# DETAILED ROUTE
route-feedline: grt-feedline
	@$(STAGE) $(FEEDLINE)/route/stamp \
	  "$(FEEDLINE)/grt/stamp $(FEEDLINE_ROUTE_SETTINGS) tools/tools.mk" \
	  "$(FEEDLINE)/route/eq_feedline.odb" \
	  $(MAKE) --no-print-directory do-route-feedline

do-route-feedline:
	mkdir -p $(FEEDLINE)/route
	rm -f $(FEEDLINE_RESULTS)/5_2_* $(FEEDLINE_RESULTS)/5_3_* $(FEEDLINE_RESULTS)/5_route.* $(FEEDLINE_RESULTS)/6_*
	cp $(FEEDLINE)/grt/eq_feedline.odb $(FEEDLINE_RESULTS)/5_1_grt.odb
	cp $(FEEDLINE)/grt/5_1_grt.sdc $(FEEDLINE)/grt/route.guide $(FEEDLINE_RESULTS)/
	$(FEEDLINE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FEEDLINE_RESULTS)/5_route.odb $(FEEDLINE)/route/eq_feedline.odb
	cp $(FEEDLINE_RESULTS)/5_route.sdc $(FEEDLINE)/route/
	@grep -h 'Number of violations\|Total wire length' $(FEEDLINE_FLOW_WORK)/logs/ihp-sg13g2/eq_feedline/base/5_2_route.log | tail -n 2

# ECO
# Setup and hold repair on the extracted wires of the routed layout, and
# routing of the nets that it touched.
eco-feedline: route-feedline
	@$(STAGE) $(FEEDLINE)/eco/stamp \
	  "$(FEEDLINE)/route/stamp $(FEEDLINE_ROUTE_SETTINGS) $(FEEDLINE_MODE_SDCS) flow/scripts/route_eco.tcl flow/scripts/route_parasitics.tcl flow/scripts/route_port_buffers.tcl flow/scripts/timing_modes.tcl tools/tools.mk" \
	  "$(FEEDLINE)/eco/eq_feedline.odb" \
	  $(MAKE) --no-print-directory do-eco-feedline

do-eco-feedline:
	mkdir -p $(FEEDLINE)/eco
	rm -f $(FEEDLINE_RESULTS)/5_eco* $(FEEDLINE_RESULTS)/6_*
	cp $(FEEDLINE)/route/eq_feedline.odb $(FEEDLINE_RESULTS)/5_route.odb
	cp $(FEEDLINE)/route/5_route.sdc $(FEEDLINE_RESULTS)/5_route.sdc
	$(FEEDLINE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	cp $(FEEDLINE_RESULTS)/5_eco.odb $(FEEDLINE)/eco/eq_feedline.odb
	cp $(FEEDLINE_RESULTS)/5_eco.sdc $(FEEDLINE)/eco/
	@grep -h 'FLW-0130\|Number of violations' $(FEEDLINE_FLOW_WORK)/logs/ihp-sg13g2/eq_feedline/base/5_4_eco.log | tail -n 2

# FINISH
# The final database, its DEF, netlist and parasitics, and the GDS with the
# SRAMs merged in.
# The final SPEF is the extraction of the final report, with the vias at the
# technology LEF's resistance (route_cut_resistance.tcl); the flow's own final
# SPEF takes the platform's tenfold lower via resistance. The partition's
# views and the hand-off read it.
FINAL_REPORT_SCRIPTS = flow/scripts/stage_report.tcl flow/scripts/route_parasitics.tcl flow/scripts/route_cut_resistance.tcl
finish-feedline: eco-feedline
	@$(STAGE) $(FEEDLINE)/final/stamp \
	  "$(FEEDLINE)/eco/stamp $(FINAL_REPORT_SCRIPTS) tools/tools.mk" \
	  "$(FEEDLINE)/final/eq_feedline.odb $(FEEDLINE)/final/eq_feedline.def $(FEEDLINE)/final/eq_feedline.v $(FEEDLINE)/final/eq_feedline.spef $(FEEDLINE)/final/eq_feedline.gds" \
	  $(MAKE) --no-print-directory do-finish-feedline

do-finish-feedline:
	mkdir -p $(FEEDLINE)/final
	rm -f $(FEEDLINE_RESULTS)/6_*
	cp $(FEEDLINE)/eco/eq_feedline.odb $(FEEDLINE_RESULTS)/5_route.odb
	cp $(FEEDLINE)/eco/5_eco.sdc $(FEEDLINE_RESULTS)/5_route.sdc
	$(FEEDLINE_FLOW) do-finish do-gds
	cp $(FEEDLINE_RESULTS)/6_final.odb $(FEEDLINE)/final/eq_feedline.odb
	cp $(FEEDLINE_RESULTS)/6_final.def $(FEEDLINE)/final/eq_feedline.def
	cp $(FEEDLINE_RESULTS)/6_final.v $(FEEDLINE)/final/eq_feedline.v
	cp $(FEEDLINE_RESULTS)/6_final.sdc $(FEEDLINE)/final/eq_feedline.sdc
	cp $(FEEDLINE_RESULTS)/6_final.gds $(FEEDLINE)/final/eq_feedline.gds
	$(FEEDLINE_REPORT) REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc REPORT_PARASITICS=spef \
	  STAGE_REPORT=$(FEEDLINE)/final/timing.rpt RUN_LOG_NAME_STEM=final_report > /dev/null
	cp $(FEEDLINE)/final/timing.spef $(FEEDLINE)/final/eq_feedline.spef
	@head -n 2 $(FEEDLINE)/final/timing.rpt

# FLOW CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies fail the placed partition.
.PHONY: check-flow-feedline
check-flow-feedline: place-feedline
	rm -f $(FEEDLINE)/place/checks.txt
	$(FEEDLINE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/flow_checks.tcl \
	  FLOW_CHECKS_REPORT=$(FEEDLINE)/place/checks.txt RUN_LOG_NAME_STEM=flow_checks > /dev/null
	@cat $(FEEDLINE)/place/checks.txt
	@grep -qx 'result: pass' $(FEEDLINE)/place/checks.txt

ci-flow: check-flow-feedline

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan_en held low.
.PHONY: equivalence-feedline
equivalence-feedline: place-feedline
	$(EQUIVALENCE) --top eq_feedline --work $(FEEDLINE)/equivalence \
	  --netlist $(FEEDLINE)/place/eq_feedline.v --stages $(FEEDLINE)/synth/stages \
	  --files $(FEEDLINE)/synth/files.f --clock clk_core --constant scan_en=0 \
	  --remove-port scan_out \
	  $(foreach p,$(FEEDLINE_PARAMETERS),--parameter $(p)) \
	  --lib $(SLOW_STDCELL_LIB) $(foreach m,$(FEEDLINE_MACROS),--lib $(call sram_slow_lib,$(m))) \
	  --budget 1200 --threads $(NUM_CORES)

# PARTITION VIEWS
# Abstract and timing views of the routed partition, for the top. Each corner
# is written in a session of its own, with the final parasitics scaled to
# the corner's wiring (slow 1.12, fast 0.88 of the extracted capacitance). The
# constraints lose their port drivers, which the model would count into every
# arc, and the scan enable's case, so that the shift paths keep their arcs.
FEEDLINE_VIEWS = $(FEEDLINE)/views
VIEW_CORNERS = slow typ fast
stdcell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
sram_lib = $(SRAM_DIR)/lib/$(1)_$(2).lib
slow_condition = slow_1p08V_125C
typ_condition = typ_1p20V_25C
fast_condition = fast_1p32V_m40C
fast_sram_condition = fast_1p32V_m55C
slow_capacitance = 1.12
typ_capacitance = 1
fast_capacitance = 0.88
corner_libs = $(call stdcell_lib,$($(1)_condition)) \
  $(foreach m,$(FEEDLINE_MACROS),$(call sram_lib,$(m),$(or $($(1)_sram_condition),$($(1)_condition))))

.PHONY: views-feedline do-views-feedline
views-feedline: finish-feedline
	@$(STAGE) $(FEEDLINE_VIEWS)/stamp \
	  "$(FEEDLINE)/final/stamp $(FEEDLINE_SDC) flow/scripts/partition_views.tcl tools/tools.mk" \
	  "$(FEEDLINE_VIEWS)/eq_feedline.lef $(foreach c,$(VIEW_CORNERS),$(FEEDLINE_VIEWS)/eq_feedline_$(c).lib $(FEEDLINE_VIEWS)/eq_feedline_$(c).insertion)" \
	  $(MAKE) --no-print-directory do-views-feedline

do-views-feedline:
	mkdir -p $(FEEDLINE_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $(FEEDLINE_SDC) > $(FEEDLINE_VIEWS)/views.sdc
	$(foreach c,$(VIEW_CORNERS),sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $($(c)_capacitance) PF/' \
	  $(FEEDLINE)/final/eq_feedline.spef > $(FEEDLINE_VIEWS)/eq_feedline_$(c).spef && \
	  VIEW_ODB=$(FEEDLINE)/final/eq_feedline.odb VIEW_CORNER=$(c) VIEW_SPEF=$(FEEDLINE_VIEWS)/eq_feedline_$(c).spef \
	  VIEW_LIBS="$(call corner_libs,$(c))" VIEW_SDC=$(FEEDLINE_VIEWS)/views.sdc VIEW_DIR=$(FEEDLINE_VIEWS) \
	  $(if $(filter slow,$(c)),VIEW_LEF=$(FEEDLINE_VIEWS)/eq_feedline.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_BATCH) flow/scripts/partition_views.tcl > $(FEEDLINE_VIEWS)/views_$(c).log 2>&1 || exit 1;)
	@grep -h 'nom_voltage\|nom_temperature' $(foreach c,$(VIEW_CORNERS),$(FEEDLINE_VIEWS)/eq_feedline_$(c).lib)

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py --level eq_feedline --def $(FEEDLINE)/place/eq_feedline.def \
	  --config $(FEEDLINE_CONFIG) --chains $(FEEDLINE)/chains.txt \
	  --floorplan-def $(FEEDLINE)/floorplan/eq_feedline.def

# The check must fail every target that each bad case breaks.
FLOORPLAN_CASES = tests/cases/floorplan
.PHONY: check-floorplan-cases
check-floorplan-cases:
	! python3 scripts/check_floorplan.py --level eq_feedline --def $(FLOORPLAN_CASES)/bad.def \
	  --config $(FLOORPLAN_CASES)/bad_config.mk --chains $(FLOORPLAN_CASES)/bad_chains.txt \
	  > $(BUILD)/floorplan_case_feedline.txt
	! python3 scripts/check_floorplan.py --level eq_top --def $(FLOORPLAN_CASES)/bad_top.def \
	  --config $(FLOORPLAN_CASES)/bad_top_config.mk --chains $(FLOORPLAN_CASES)/bad_top_chains.txt \
	  --partition-lef $(FLOORPLAN_CASES)/bad_top_partition.lef > $(BUILD)/floorplan_case_top.txt
	grep -q '^12 failed' $(BUILD)/floorplan_case_feedline.txt
	grep -q '^14 failed' $(BUILD)/floorplan_case_top.txt

# ==============================================================================
# TOP eq_top
# ==============================================================================
# The partitions are hardened, so synthesis keeps them as black boxes and
# times them by the partition's slow view.
TOP = $(BUILD)/eq_top
TOP_SOURCES := $(or $(call design_files,eq_top),$(call rtl_glob,rtl/common rtl/test rtl/feedline rtl/top))
TOP_SDC = constraints/eq_top/func.sdc
TOP_MODE_SDCS = $(wildcard constraints/eq_top/*.sdc)
TOP_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: synth-top do-synth-top
synth-top: views-feedline
	@mkdir -p $(TOP)/synth
	@printf '%s\n' $(TOP_SOURCES) > $(TOP)/synth/files.f.new
	@cmp -s $(TOP)/synth/files.f.new $(TOP)/synth/files.f || mv $(TOP)/synth/files.f.new $(TOP)/synth/files.f
	@rm -f $(TOP)/synth/files.f.new
	@$(STAGE) $(TOP)/synth/stamp \
	  "$(TOP_SOURCES) $(TOP)/synth/files.f $(TOP_SDC) $(FEEDLINE_VIEWS)/eq_feedline_slow.lib tools/synth.tcl tools/tools.mk" \
	  "$(TOP)/synth/eq_top.v $(TOP)/synth/eq_top.counts" \
	  $(MAKE) --no-print-directory do-synth-top

do-synth-top:
	SYNTH_TOP=eq_top SYNTH_OUT_DIR=$(TOP)/synth NUM_CORES=$(NUM_CORES) \
	SYNTH_FILE_LIST=$(TOP)/synth/files.f SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES=eq_feedline \
	SYNTH_SLOW_LIBS="$(SLOW_STDCELL_LIB)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call sram_slow_lib,$(m))) $(FEEDLINE_VIEWS)/eq_feedline_slow.lib" \
	SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(foreach m,$(TOP_MACROS),$(call sram_lef,$(m))) $(FEEDLINE_VIEWS)/eq_feedline.lef" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTHESIS) > $(TOP)/synth/synth.log 2>&1 || { tail -n 30 $(TOP)/synth/synth.log; exit 1; }
	@cat $(TOP)/synth/eq_top.counts

# FLOORPLAN
# The outline follows from the partition abstract and the top's own cells,
# derived in the floorplan's first hook. The views enter through the flow's
# settings, so a new partition reruns the top.
TOP_CONFIG = flow/eq_top/config.mk
TOP_FLOW_WORK = $(TOP)/flow
TOP_RESULTS = $(TOP_FLOW_WORK)/results/ihp-sg13g2/eq_top/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_CONFIG) WORK_HOME=$(TOP_FLOW_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) FLOW_SDC=$(abspath $(TOP_SDC)) PARTITION_VIEWS=$(FEEDLINE_VIEWS) \
  SCAN_CHAINS_FILE=$(TOP)/chains.txt PARTITION_CHAINS_FILE=$(FEEDLINE)/chains.txt NUM_CORES=$(NUM_CORES) \
  $(FLOW_TOOL_SETTINGS)
TOP_FLOW_SCRIPTS = $(filter-out $(LATE_SCRIPTS),$(wildcard flow/eq_top/*.tcl)) $(FEEDLINE_FLOW_SCRIPTS)
TOP_VIEWS = $(FEEDLINE_VIEWS)/eq_feedline.lef $(foreach c,$(VIEW_CORNERS),$(FEEDLINE_VIEWS)/eq_feedline_$(c).lib $(FEEDLINE_VIEWS)/eq_feedline_$(c).insertion)

.PHONY: floorplan-top place-top do-floorplan-top do-place-top
floorplan-top: synth-top
	@$(STAGE) $(TOP)/floorplan/stamp \
	  "$(TOP)/synth/eq_top.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOW_SCRIPTS) $(TOP_VIEWS) tools/tools.mk" \
	  "$(TOP)/floorplan/eq_top.odb $(TOP)/floorplan/eq_top.def $(TOP_RESULTS)/2_floorplan.odb" \
	  $(MAKE) --no-print-directory do-floorplan-top

do-floorplan-top:
	rm -rf $(TOP_FLOW_WORK)
	mkdir -p $(TOP_RESULTS) $(TOP)/floorplan
	cp $(TOP)/synth/eq_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP)/floorplan/eq_top.odb
	VIEW_ODB=$(TOP)/floorplan/eq_top.odb VIEW_DEF=$(TOP)/floorplan/eq_top.def \
	VIEW_NETLIST=$(TOP)/floorplan/eq_top.v $(LAYOUT_BATCH) flow/scripts/write_views.tcl \
	  > $(TOP)/floorplan/views.log 2>&1
	@grep -h 'FLW-010[23]' $(TOP_FLOW_WORK)/logs/ihp-sg13g2/eq_top/base/2_1_floorplan.log

# PLACEMENT
# The top's flops head the partition chains where the partitions' own flops
# fall short of an even share, so the partition's chain file is an input.
place-top: floorplan-top
	@$(STAGE) $(TOP)/place/stamp \
	  "$(TOP)/floorplan/stamp $(FEEDLINE)/chains.txt $(TOP_CONFIG) $(TOP_FLOW_SCRIPTS) tools/tools.mk" \
	  "$(TOP)/place/eq_top.odb $(TOP)/place/eq_top.def $(TOP)/chains.txt" \
	  $(MAKE) --no-print-directory do-place-top

do-place-top:
	mkdir -p $(TOP)/place
	rm -f $(TOP_RESULTS)/3_* $(TOP)/chains.txt
	$(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/place/eq_top.odb
	VIEW_ODB=$(TOP)/place/eq_top.odb VIEW_DEF=$(TOP)/place/eq_top.def \
	VIEW_NETLIST=$(TOP)/place/eq_top.v $(LAYOUT_BATCH) flow/scripts/write_views.tcl \
	  > $(TOP)/place/views.log 2>&1
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/place_report.tcl \
	  PLACE_REPORT=$(TOP)/place/timing.rpt RUN_LOG_NAME_STEM=place_report > /dev/null
	@head -n 4 $(TOP)/place/timing.rpt

# CLOCK TREE
TOP_CTS_SETTINGS = flow/eq_top/cts.mk flow/eq_top/cts_repair.tcl flow/scripts/cts_repair.tcl flow/scripts/timing_modes.tcl flow/scripts/route_port_buffers.tcl
TOP_ROUTE_SETTINGS = flow/eq_top/route.mk flow/eq_top/route_prepare.tcl flow/eq_top/route_eco_clock.tcl flow/scripts/route_layers.tcl flow/scripts/route_cut_resistance.tcl
TOP_REPORT = $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/stage_report.tcl

.PHONY: cts-top grt-top route-top eco-top finish-top
.PHONY: do-cts-top do-grt-top do-route-top do-eco-top do-finish-top
cts-top: place-top
	@$(STAGE) $(TOP)/cts/stamp \
	  "$(TOP)/place/stamp $(TOP_MODE_SDCS) $(TOP_CTS_SETTINGS) tools/tools.mk" \
	  "$(TOP)/cts/eq_top.odb $(TOP)/cts/eq_top.def" \
	  $(MAKE) --no-print-directory do-cts-top

do-cts-top:
	mkdir -p $(TOP)/cts
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	cp $(TOP)/place/eq_top.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/cts/eq_top.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP)/cts/
	VIEW_ODB=$(TOP)/cts/eq_top.odb VIEW_DEF=$(TOP)/cts/eq_top.def \
	VIEW_NETLIST=$(TOP)/cts/eq_top.v $(LAYOUT_BATCH) flow/scripts/write_views.tcl \
	  > $(TOP)/cts/views.log 2>&1
	$(TOP_REPORT) REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_PARASITICS=placement \
	  STAGE_REPORT=$(TOP)/cts/timing.rpt RUN_LOG_NAME_STEM=cts_report > /dev/null
	@head -n 2 $(TOP)/cts/timing.rpt

# GLOBAL ROUTE
grt-top: cts-top
	@$(STAGE) $(TOP)/grt/stamp \
	  "$(TOP)/cts/stamp $(TOP_ROUTE_SETTINGS) tools/tools.mk" \
	  "$(TOP)/grt/eq_top.odb" \
	  $(MAKE) --no-print-directory do-grt-top

do-grt-top:
	mkdir -p $(TOP)/grt
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	cp $(TOP)/cts/eq_top.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP)/cts/4_cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_FLOW) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP)/grt/eq_top.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/route.guide $(TOP)/grt/
	$(TOP_REPORT) REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc REPORT_PARASITICS=global_routing \
	  STAGE_REPORT=$(TOP)/grt/timing.rpt RUN_LOG_NAME_STEM=grt_report > /dev/null
	@grep -h 'GRT-9010\|^Total ' $(TOP_FLOW_WORK)/logs/ihp-sg13g2/eq_top/base/5_1_grt.log | tail -n 2
	@head -n 2 $(TOP)/grt/timing.rpt

# DETAILED ROUTE
route-top: grt-top
	@$(STAGE) $(TOP)/route/stamp \
	  "$(TOP)/grt/stamp $(TOP_ROUTE_SETTINGS) tools/tools.mk" \
	  "$(TOP)/route/eq_top.odb" \
	  $(MAKE) --no-print-directory do-route-top

do-route-top:
	mkdir -p $(TOP)/route
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	cp $(TOP)/grt/eq_top.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP)/grt/5_1_grt.sdc $(TOP)/grt/route.guide $(TOP_RESULTS)/
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP)/route/eq_top.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP)/route/
	@grep -h 'Number of violations' $(TOP_FLOW_WORK)/logs/ihp-sg13g2/eq_top/base/5_2_route.log | tail -n 1

# ECO
eco-top: route-top
	@$(STAGE) $(TOP)/eco/stamp \
	  "$(TOP)/route/stamp $(TOP_ROUTE_SETTINGS) $(TOP_MODE_SDCS) flow/scripts/route_eco.tcl flow/scripts/route_parasitics.tcl flow/scripts/route_port_buffers.tcl flow/scripts/timing_modes.tcl tools/tools.mk" \
	  "$(TOP)/eco/eq_top.odb" \
	  $(MAKE) --no-print-directory do-eco-top

do-eco-top:
	mkdir -p $(TOP)/eco
	rm -f $(TOP_RESULTS)/5_eco* $(TOP_RESULTS)/6_*
	cp $(TOP)/route/eq_top.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/route/5_route.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	cp $(TOP_RESULTS)/5_eco.odb $(TOP)/eco/eq_top.odb
	cp $(TOP_RESULTS)/5_eco.sdc $(TOP)/eco/
	@grep -h 'FLW-0130\|Number of violations' $(TOP_FLOW_WORK)/logs/ihp-sg13g2/eq_top/base/5_4_eco.log | tail -n 2

# FINISH
# The GDS takes in the partition's own GDS and the SRAMs'.
finish-top: eco-top
	@$(STAGE) $(TOP)/final/stamp \
	  "$(TOP)/eco/stamp $(FEEDLINE)/final/eq_feedline.gds flow/scripts/final_def.tcl $(FINAL_REPORT_SCRIPTS) tools/tools.mk" \
	  "$(TOP)/final/eq_top.odb $(TOP)/final/eq_top.def $(TOP)/final/eq_top.v $(TOP)/final/eq_top.spef $(TOP)/final/eq_top.gds" \
	  $(MAKE) --no-print-directory do-finish-top

do-finish-top:
	mkdir -p $(TOP)/final
	rm -f $(TOP_RESULTS)/6_*
	cp $(TOP)/eco/eq_top.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/eco/5_eco.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/final/eq_top.odb
	FINAL_ODB=$(TOP_RESULTS)/6_final.odb FINAL_DEF=$(TOP)/final/eq_top.def \
	  $(LAYOUT_BATCH) flow/scripts/final_def.tcl > $(TOP)/final/final_def.log 2>&1
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final/eq_top.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP)/final/eq_top.sdc
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final/eq_top.gds
	$(TOP_REPORT) REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc REPORT_PARASITICS=spef \
	  STAGE_REPORT=$(TOP)/final/timing.rpt RUN_LOG_NAME_STEM=final_report > /dev/null
	cp $(TOP)/final/timing.spef $(TOP)/final/eq_top.spef
	@head -n 2 $(TOP)/final/timing.rpt

.PHONY: check-flow-top
check-flow-top: place-top
	rm -f $(TOP)/place/checks.txt
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/flow_checks.tcl \
	  FLOW_CHECKS_REPORT=$(TOP)/place/checks.txt RUN_LOG_NAME_STEM=flow_checks > /dev/null
	@cat $(TOP)/place/checks.txt
	@grep -qx 'result: pass' $(TOP)/place/checks.txt

.PHONY: check-floorplan-top
check-floorplan-top:
	python3 scripts/check_floorplan.py --level eq_top --def $(TOP)/place/eq_top.def \
	  --config $(TOP_CONFIG) --chains $(TOP)/chains.txt --floorplan-def $(TOP)/floorplan/eq_top.def \
	  --partition-lef $(FEEDLINE_VIEWS)/eq_feedline.lef

# WHOLE LAYOUT
# Both levels from the committed files to the final GDS, then the pictures.
.PHONY: layout
layout: finish-top
	$(MAKE) --no-print-directory pictures

# PICTURES
# Routed layouts for runs/, drawn by OpenROAD's viewer without a display.
PICTURE_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(foreach m,$(FEEDLINE_MACROS) $(TOP_MACROS),$(call sram_lef,$(m)))
.PHONY: pictures
pictures:
	cd $(BUILD) && QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_DEF=$(FEEDLINE)/final/eq_feedline.def PICTURE_WIDTH=340 PICTURE_PNG=$(PROJECT_ROOT)/runs/eq_feedline.png \
	  openroad -exit -no_splash $(PROJECT_ROOT)/flow/scripts/picture.tcl > $(BUILD)/picture_feedline.log 2>&1
	cd $(BUILD) && QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(FEEDLINE_VIEWS)/eq_feedline.lef" \
	  PICTURE_DEF=$(TOP)/final/eq_top.def PICTURE_WIDTH=1200 PICTURE_PNG=$(PROJECT_ROOT)/runs/eq_top.png \
	  openroad -exit -no_splash $(PROJECT_ROOT)/flow/scripts/picture.tcl > $(BUILD)/picture_top.log 2>&1

	$(MAKE) --no-print-directory congestion-map

# The top's global route, drawn as the gcell edges over capacity on the
# placed layout
.PHONY: congestion-map
congestion-map:
	python3 scripts/congestion_map.py --def $(TOP)/cts/eq_top.def \
	  $(foreach m,$(TOP_MACROS),--lef $(call sram_lef,$(m))) --lef $(FEEDLINE_VIEWS)/eq_feedline.lef \
	  --report $(TOP_FLOW_WORK)/reports/ihp-sg13g2/eq_top/base/congestion.rpt --png runs/eq_top_congestion.png

# The worst gcells of the top's global route with their demand per layer,
# the units that the nets through them join, and the horizontal guides across
# vertical cuts through the strip
TOP_CONGESTION_REPORT = $(TOP_FLOW_WORK)/reports/ihp-sg13g2/eq_top/base/congestion.rpt
.PHONY: congestion-nets
congestion-nets:
	VIEW_ODB=$(TOP)/grt/eq_top.odb VIEW_DEF=$(TOP)/grt/eq_top.def VIEW_NETLIST=$(TOP)/grt/eq_top.v \
	  $(LAYOUT_BATCH) flow/scripts/write_views.tcl > $(TOP)/grt/views.log
	python3 scripts/congestion_nets.py --def $(TOP)/grt/eq_top.def --guides $(TOP)/grt/route.guide \
	  --report $(TOP_CONGESTION_REPORT) --lef $(FEEDLINE_VIEWS)/eq_feedline.lef

# The top's global route again on the same placement, once as built and once
# with the calibration banks' Metal3 obstruction taken out of a run-time copy
# of their abstract, which gives the strip's horizontal tracks over the banks
# back to the router
BANK_LEF = $(call sram_lef,RM_IHPSG13_1P_256x64_c2_bm_bist)
EXPERIMENT = $(TOP)/grt_experiment
.PHONY: grt-experiment
grt-experiment:
	mkdir -p $(EXPERIMENT)
	awk '/^ *OBS/ { obs = 1 } /^ *END *$$/ { obs = 0; skip = 0 } /^ *LAYER / { skip = obs && $$2 == "Metal3" } !skip' \
	  $(BANK_LEF) > $(EXPERIMENT)/bank_open_metal3.lef
	@test $$(grep -c 'LAYER Metal3' $(EXPERIMENT)/bank_open_metal3.lef) -lt $$(grep -c 'LAYER Metal3' $(BANK_LEF))
	$(foreach run,as_built open_banks,EXPERIMENT_DEF=$(TOP)/grt/eq_top.def EXPERIMENT_REPORT=$(EXPERIMENT)/$(run).rpt \
	  EXPERIMENT_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(if $(filter as_built,$(run)),$(BANK_LEF),$(EXPERIMENT)/bank_open_metal3.lef) $(FEEDLINE_VIEWS)/eq_feedline.lef" \
	  FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 TECH_LEF=$(TECH_LEF) \
	  $(LAYOUT_BATCH) flow/eq_top/grt_experiment.tcl > $(EXPERIMENT)/$(run).log 2>&1 && \
	  grep -h '^Total ' $(EXPERIMENT)/$(run).log && ) true

# The nets between the partitions' pins and the strip's units, with their
# repeaters, on the final layout at the slow corner
.PHONY: partition-nets
partition-nets:
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/partition_nets.tcl RUN_LOG_NAME_STEM=partition_nets \
	  REPORT_SPEF=$(TOP)/final/timing.spef PARTITION_NETS=$(TOP)/final/partition_nets.txt > /dev/null
	python3 scripts/partition_nets.py --stages $(TOP)/final/partition_nets.txt --def $(TOP)/final/eq_top.def

# CHECKS OUTSIDE THE FLOW
include $(sort $(wildcard mk/*.mk))
