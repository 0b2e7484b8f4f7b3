# ==============================================================================
# ECO: RELEASE 1.4
# ==============================================================================
# The DAC format register, made on the release 1.3 databases. The frozen
# sources stay as they are; the patches in eco/patches/ are applied to a copy,
# which synthesis reads with the release's script and settings.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch))
ECO_FROZEN_SOURCES = $(sort $(shell find rtl tb model tests/model tests/cases tests/netlist designs -type f -not -path '*/__pycache__/*'))
eco_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/designs/$(1).json)

.PHONY: eco-source eco-synth-feedline eco-synth-top
eco-source:
	@$(STAGE) $(ECO_SRC)/stamp \
	  "$(ECO_FROZEN_SOURCES) $(ECO_PATCHES) eco/source.py" \
	  "$(ECO_SRC)/designs/eq_feedline.json $(ECO_SRC)/designs/eq_top.json" \
	  python3 eco/source.py --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES))

include tools/eco_tools.mk

# RELEASE CHOICES
# Release 1.3's synthesis runs again at each level with the release's script,
# settings and sources, and records how it built its operators. The netlist
# that it writes must be release 1.3's byte for byte, or the record would
# tell of another build: the step fails otherwise.
ECO_CHOICES = $(ECO)/choices
same_netlist = cmp -s $(1) $(2) || { echo "FAIL: the choices run wrote $(1), which differs from release 1.3's $(2)"; exit 1; }

.PHONY: eco-choices-feedline do-eco-choices-feedline eco-choices-top do-eco-choices-top
eco-choices-feedline: synth-feedline
	@mkdir -p $(ECO_CHOICES)/eq_feedline/synth
	@cp $(FEEDLINE)/synth/files.f $(ECO_CHOICES)/eq_feedline/synth/files.f
	@$(STAGE) $(ECO_CHOICES)/eq_feedline/stamp \
	  "$(FEEDLINE_SOURCES) $(FEEDLINE)/synth/files.f $(FEEDLINE_SDC) $(FEEDLINE)/synth/eq_feedline.v tools/synth.tcl tools/synth_choices.tcl tools/tools.mk tools/eco_tools.mk" \
	  "$(ECO_CHOICES)/eq_feedline/choices.txt" \
	  $(MAKE) --no-print-directory do-eco-choices-feedline

do-eco-choices-feedline:
	$(MAKE) --no-print-directory do-synth-feedline FEEDLINE=$(ECO_CHOICES)/eq_feedline SYNTHESIS="$(SYNTHESIS_CHOICES)" \
	  SYNTH_CHOICES=$(ECO_CHOICES)/eq_feedline/choices.txt
	@$(call same_netlist,$(ECO_CHOICES)/eq_feedline/synth/eq_feedline.v,$(FEEDLINE)/synth/eq_feedline.v)
	@echo "eq_feedline: the choices run rebuilt release 1.3's netlist byte for byte"

eco-choices-top: synth-top
	@mkdir -p $(ECO_CHOICES)/eq_top/synth
	@cp $(TOP)/synth/files.f $(ECO_CHOICES)/eq_top/synth/files.f
	@$(STAGE) $(ECO_CHOICES)/eq_top/stamp \
	  "$(TOP_SOURCES) $(TOP)/synth/files.f $(TOP_SDC) $(FEEDLINE_VIEWS)/eq_feedline_slow.lib $(TOP)/synth/eq_top.v tools/synth.tcl tools/synth_choices.tcl tools/tools.mk tools/eco_tools.mk" \
	  "$(ECO_CHOICES)/eq_top/choices.txt" \
	  $(MAKE) --no-print-directory do-eco-choices-top

do-eco-choices-top:
	$(MAKE) --no-print-directory do-synth-top TOP=$(ECO_CHOICES)/eq_top SYNTHESIS="$(SYNTHESIS_CHOICES)" \
	  SYNTH_CHOICES=$(ECO_CHOICES)/eq_top/choices.txt
	@$(call same_netlist,$(ECO_CHOICES)/eq_top/synth/eq_top.v,$(TOP)/synth/eq_top.v)
	@echo "eq_top: the choices run rebuilt release 1.3's netlist byte for byte"

# SYNTHESIS
# The resynthesized netlists are the ECO's reference: the layout scripts copy
# the changed cones from them, and the equivalence checks compare with them.
# They are built with the release's script and settings and with the record
# of the release's choices, so that operators which the change leaves as
# they were, and which lead where they led, are built as the release built
# them. The step keeps the counts of operators that followed the record.
ECO_FEEDLINE = $(ECO)/eq_feedline
ECO_TOP = $(ECO)/eq_top

eco-synth-feedline: eco-source eco-choices-feedline
	@mkdir -p $(ECO_FEEDLINE)/synth
	@printf '%s\n' $(call eco_design_files,eq_feedline) > $(ECO_FEEDLINE)/synth/files.f
	@$(STAGE) $(ECO_FEEDLINE)/synth/stamp \
	  "$(call eco_design_files,eq_feedline) $(ECO_FEEDLINE)/synth/files.f $(FEEDLINE_SDC) $(ECO_CHOICES)/eq_feedline/choices.txt tools/synth.tcl tools/synth_like.tcl tools/tools.mk tools/eco_tools.mk" \
	  "$(ECO_FEEDLINE)/synth/eq_feedline.v $(ECO_FEEDLINE)/synth/eq_feedline.counts $(ECO_FEEDLINE)/synth/followed.txt" \
	  $(MAKE) --no-print-directory do-eco-synth-feedline

.PHONY: do-eco-synth-feedline
do-eco-synth-feedline:
	$(MAKE) --no-print-directory do-synth-feedline FEEDLINE=$(ECO_FEEDLINE) SYNTHESIS="$(SYNTHESIS_LIKE)" \
	  SYNTH_LIKE=$(ECO_CHOICES)/eq_feedline/choices.txt
	@$(call like_counts,$(ECO_FEEDLINE)/synth/synth.log,$(ECO_FEEDLINE)/synth/followed.txt)
	@cat $(ECO_FEEDLINE)/synth/followed.txt

# THE PRODUCT CONES
# The complex gain's product registers, whose cones the ECO's reference
# builds otherwise than release 1.3 (the change reaches the DAC word that
# those products lead to, so the record is not followed for them). Their
# cones are compared gate for gate with release 1.3's netlist, and the
# layout takes them whole from the reference (eco-patch-feedline), so that
# layout and reference agree there.
ECO_FEEDLINE_REBUILD = u_gain.out_i* u_gain.out_q*
# The thousands of cells of those cones are spread by timing-driven global
# placement and repaired for setup on the placement's wire estimate, 0.7 ns
# past the clock, before they are routed; an ECO of fewer than 200 new cells
# is only legalized. The margin comes from trials of this ECO: with it, the
# routed cones start the final repair some 0.15 ns short, which that repair
# closes on the ECO's own cells.
ECO_FEEDLINE_GLOBAL_PLACEMENT = 200
ECO_FEEDLINE_PLACEMENT_MARGIN = 0.7
# The timing repair on the routed wires sizes only the ECO's cells and adds
# buffers, so that no release cell is resized or moved.
ECO_FEEDLINE_HOLD_RELEASE = 1
ECO_CONE_COMPARE = python3 eco/cone_compare.py --lib $(SLOW_STDCELL_LIB) $(foreach m,$(FEEDLINE_MACROS),--lef $(call sram_lef,$(m))) \
  $(addprefix --register ,$(ECO_FEEDLINE_REBUILD))

.PHONY: eco-cones-feedline
eco-cones-feedline: eco-synth-feedline
	@$(STAGE) $(ECO_FEEDLINE)/cones/stamp \
	  "$(FEEDLINE)/synth/eq_feedline.v $(ECO_FEEDLINE)/synth/eq_feedline.v eco/cone_compare.py eco/cones.py" \
	  "$(ECO_FEEDLINE)/cones/release.json" \
	  $(ECO_CONE_COMPARE) --old $(FEEDLINE)/synth/eq_feedline.v --new $(ECO_FEEDLINE)/synth/eq_feedline.v \
	    --out $(ECO_FEEDLINE)/cones/release.json

# LAYOUT ECO
# The functional edits on a copy of the release's routed database, then a
# timing repair on its extracted wires. $(1) is the level (FEEDLINE or TOP)
# and $(2) its design name.
define eco_layout
rm -rf $(ECO_$(1))/flow
mkdir -p $(ECO_$(1)_RESULTS) $(ECO_$(1))/eco
cp $($(1))/eco/$(2).odb $(ECO_$(1)_RESULTS)/5_route.odb
cp $($(1))/eco/5_eco.sdc $(ECO_$(1)_RESULTS)/5_route.sdc
$(ECO_$(1)_LAYOUT_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/layout_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco \
  ECO_EDITS=$(ECO_$(1))/patch/edits.tcl ECO_SCRIPTS=$(PROJECT_ROOT)/eco ECO_GLOBAL_PLACEMENT=$(ECO_$(1)_GLOBAL_PLACEMENT) \
  ECO_PLACEMENT_MARGIN=$(ECO_$(1)_PLACEMENT_MARGIN) > /dev/null
$(ECO_$(1)_LAYOUT_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/repair_eco.tcl RUN_LOG_NAME_STEM=5_6_eco_repair \
  ECO_SCRIPTS=$(PROJECT_ROOT)/eco ECO_HOLD_RELEASE=$(ECO_$(1)_HOLD_RELEASE) > /dev/null
cp $(ECO_$(1)_RESULTS)/5_repair.odb $(ECO_$(1))/eco/$(2).odb
cp $(ECO_$(1)_RESULTS)/5_repair.sdc $(ECO_$(1))/eco/5_eco.sdc
grep -h 'FLW-090[2457]\|FLW-0140\|Number of violations' $(ECO_$(1))/flow/logs/ihp-sg13g2/$(2)/base/5_[56]_*.log
endef

# PARTITION
# The release's routed partition, before its finishing stage, is the start.
# The cones are found on its final DEF, which holds the same cells.
STDCELL_LIBS_SLOW = $(SLOW_STDCELL_LIB)
ECO_FEEDLINE_RESULTS = $(ECO_FEEDLINE)/flow/results/ihp-sg13g2/eq_feedline/base
ECO_FEEDLINE_FLOW = $(MAKE) --no-print-directory FEEDLINE=$(ECO_FEEDLINE)
ECO_FEEDLINE_LAYOUT_FLOW = $(ECO_FEEDLINE_FLOW) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/$(FEEDLINE_CONFIG) \
  WORK_HOME=$(ECO_FEEDLINE)/flow PROJECT_ROOT=$(PROJECT_ROOT) FLOW_SDC=$(abspath $(FEEDLINE_SDC)) \
  SCAN_CHAINS_FILE=$(ECO_FEEDLINE)/chains.txt NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_SETTINGS)

.PHONY: eco-patch-feedline eco-layout-feedline do-eco-layout-feedline eco-finish-feedline eco-views-feedline
eco-patch-feedline: eco-synth-feedline eco-cones-feedline finish-feedline
	@$(STAGE) $(ECO_FEEDLINE)/patch/stamp \
	  "$(ECO_FEEDLINE)/synth/eq_feedline.v $(FEEDLINE)/final/eq_feedline.def $(FEEDLINE)/chains.txt eco/cones.py scripts/check_floorplan.py tools/netlist_diff.py tools/tools.mk" \
	  "$(ECO_FEEDLINE)/patch/edits.tcl $(ECO_FEEDLINE)/chains.txt" \
	  python3 eco/cones.py --def $(FEEDLINE)/final/eq_feedline.def --netlist $(ECO_FEEDLINE)/synth/eq_feedline.v \
	    $(addprefix --rebuild ,$(ECO_FEEDLINE_REBUILD)) \
	    --lib $(SLOW_STDCELL_LIB) $(foreach m,$(FEEDLINE_MACROS),--lef $(call sram_lef,$(m))) \
	    --chains $(FEEDLINE)/chains.txt --out-chains $(ECO_FEEDLINE)/chains.txt --inserted 'scan_out*' \
	    --tcl $(ECO_FEEDLINE)/patch/edits.tcl --report $(ECO_FEEDLINE)/patch/report.json

eco-layout-feedline: eco-patch-feedline
	@$(STAGE) $(ECO_FEEDLINE)/eco/stamp \
	  "$(ECO_FEEDLINE)/patch/stamp $(FEEDLINE)/eco/stamp $(wildcard eco/*.tcl) $(FEEDLINE_MODE_SDCS) flow/scripts/route_parasitics.tcl flow/scripts/timing_modes.tcl $(FEEDLINE_ROUTE_SETTINGS) tools/tools.mk" \
	  "$(ECO_FEEDLINE)/eco/eq_feedline.odb $(ECO_FEEDLINE)/eco/5_eco.sdc" \
	  $(MAKE) --no-print-directory do-eco-layout-feedline ECO_FEEDLINE_GLOBAL_PLACEMENT=$(ECO_FEEDLINE_GLOBAL_PLACEMENT) \
	    ECO_FEEDLINE_PLACEMENT_MARGIN=$(ECO_FEEDLINE_PLACEMENT_MARGIN) ECO_FEEDLINE_HOLD_RELEASE=$(ECO_FEEDLINE_HOLD_RELEASE)

do-eco-layout-feedline:
	$(call eco_layout,FEEDLINE,eq_feedline)

# The release's own finishing and view stages, on the ECO's folders.
eco-finish-feedline: eco-layout-feedline
	@$(STAGE) $(ECO_FEEDLINE)/final/stamp \
	  "$(ECO_FEEDLINE)/eco/stamp $(FINAL_REPORT_SCRIPTS) tools/tools.mk" \
	  "$(ECO_FEEDLINE)/final/eq_feedline.odb $(ECO_FEEDLINE)/final/eq_feedline.def $(ECO_FEEDLINE)/final/eq_feedline.v $(ECO_FEEDLINE)/final/eq_feedline.spef $(ECO_FEEDLINE)/final/eq_feedline.gds" \
	  $(ECO_FEEDLINE_FLOW) do-finish-feedline

eco-views-feedline: eco-finish-feedline
	@$(STAGE) $(ECO_FEEDLINE)/views/stamp \
	  "$(ECO_FEEDLINE)/final/stamp $(FEEDLINE_SDC) flow/scripts/partition_views.tcl tools/tools.mk" \
	  "$(ECO_FEEDLINE)/views/eq_feedline.lef $(foreach c,$(VIEW_CORNERS),$(ECO_FEEDLINE)/views/eq_feedline_$(c).lib $(ECO_FEEDLINE)/views/eq_feedline_$(c).insertion)" \
	  $(ECO_FEEDLINE_FLOW) do-views-feedline

# EQUIVALENCE
# The ECO'd partition's final netlist against the patched RTL, with scan_en
# held low. Its datapath is the release's, so the release's synthesis stages
# guide the proof. The copies of clock gates that the release's tree made
# are joined back into their gates first, where their inputs are the gate's,
# since the proof pairs each gate with one in the RTL.
.PHONY: eco-equivalence-feedline
eco-equivalence-feedline: eco-finish-feedline
	mkdir -p $(ECO_FEEDLINE)/equivalence_netlist
	python3 eco/join_gate_copies.py --netlist $(ECO_FEEDLINE)/final/eq_feedline.v \
	  --out $(ECO_FEEDLINE)/equivalence_netlist/eq_feedline.v
	$(EQUIVALENCE) --top eq_feedline --work $(ECO_FEEDLINE)/equivalence \
	  --netlist $(ECO_FEEDLINE)/equivalence_netlist/eq_feedline.v --stages $(FEEDLINE)/synth/stages \
	  --files $(ECO_FEEDLINE)/synth/files.f --clock clk_core --constant scan_en=0 \
	  --remove-port scan_out \
	  --lib $(SLOW_STDCELL_LIB) $(foreach m,$(FEEDLINE_MACROS),--lib $(call sram_slow_lib,$(m))) \
  --budget 1200 --threads $(NUM_CORES)

# TOP
# The top is synthesized against the ECO'd partition's views, and its own
# change, the decoder's address check, is made on the release's routed top.
ECO_TOP_RESULTS = $(ECO_TOP)/flow/results/ihp-sg13g2/eq_top/base
ECO_TOP_COMPARE = --top eq_top --lib $(SLOW_STDCELL_LIB) $(foreach m,$(TOP_MACROS),--lib $(call sram_slow_lib,$(m))) \
  --lib $(ECO_FEEDLINE)/views/eq_feedline_slow.lib --clock clk_core --clock clk_rx --clock tck --constant scan_en=0 \
  --remove-port scan_out
ECO_TOP_VARIABLES = TOP=$(ECO_TOP) FEEDLINE=$(ECO_FEEDLINE) PARTITION_GDS=$(ECO_FEEDLINE)/final/eq_feedline.gds
ECO_TOP_LAYOUT_FLOW = $(MAKE) --no-print-directory $(ECO_TOP_VARIABLES) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_CONFIG) \
  WORK_HOME=$(ECO_TOP)/flow PROJECT_ROOT=$(PROJECT_ROOT) FLOW_SDC=$(abspath $(TOP_SDC)) PARTITION_VIEWS=$(ECO_FEEDLINE)/views \
  SCAN_CHAINS_FILE=$(ECO_TOP)/chains.txt PARTITION_CHAINS_FILE=$(ECO_FEEDLINE)/chains.txt NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_SETTINGS)

.PHONY: eco-diff-top eco-patch-top eco-layout-top do-eco-layout-top eco-finish-top
eco-synth-top: eco-views-feedline eco-choices-top
	@mkdir -p $(ECO_TOP)/synth
	@printf '%s\n' $(call eco_design_files,eq_top) > $(ECO_TOP)/synth/files.f
	@$(STAGE) $(ECO_TOP)/synth/stamp \
	  "$(call eco_design_files,eq_top) $(ECO_TOP)/synth/files.f $(TOP_SDC) $(ECO_FEEDLINE)/views/eq_feedline_slow.lib $(ECO_CHOICES)/eq_top/choices.txt tools/synth.tcl tools/synth_like.tcl tools/tools.mk tools/eco_tools.mk" \
	  "$(ECO_TOP)/synth/eq_top.v $(ECO_TOP)/synth/eq_top.counts $(ECO_TOP)/synth/followed.txt" \
	  $(MAKE) --no-print-directory do-eco-synth-top

.PHONY: do-eco-synth-top
do-eco-synth-top:
	$(MAKE) --no-print-directory do-synth-top $(ECO_TOP_VARIABLES) SYNTHESIS="$(SYNTHESIS_LIKE)" \
	  SYNTH_LIKE=$(ECO_CHOICES)/eq_top/choices.txt
	@$(call like_counts,$(ECO_TOP)/synth/synth.log,$(ECO_TOP)/synth/followed.txt)
	@cat $(ECO_TOP)/synth/followed.txt

# A change that random patterns rarely reach (one address among 2^16) is
# found with the counterexamples of a comparison of the two synthesized tops.
# Each patch that the cone search proposes is compared with the new netlist
# in the same way, and its counterexamples join the next attempt.
eco-diff-top: eco-synth-top synth-top
	@$(STAGE) $(ECO_TOP)/diff/stamp \
	  "$(TOP)/synth/eq_top.v $(ECO_TOP)/synth/eq_top.v tools/netlist_diff.py tools/tools.mk" \
	  "$(ECO_TOP)/diff/verdict.json" \
	  $(NETLIST_DIFF) $(ECO_TOP_COMPARE) --work $(ECO_TOP)/diff/compare \
	    --old $(TOP)/synth/eq_top.v --new $(ECO_TOP)/synth/eq_top.v --out $(ECO_TOP)/diff/verdict.json

eco-patch-top: eco-diff-top finish-top
	@$(STAGE) $(ECO_TOP)/patch/stamp \
	  "$(ECO_TOP)/diff/stamp $(ECO_TOP)/synth/eq_top.v $(TOP)/final/eq_top.def $(TOP)/chains.txt $(ECO_FEEDLINE)/chains.txt $(ECO_FEEDLINE)/views/eq_feedline.lef eco/cones.py scripts/check_floorplan.py tools/netlist_diff.py tools/tools.mk" \
	  "$(ECO_TOP)/patch/edits.tcl $(ECO_TOP)/chains.txt" \
	  python3 eco/cones.py --hints $(ECO_TOP)/diff/verdict.json --inserted 'u_feedline*/scan_in*' \
	    --top eq_top --compare '$(NETLIST_DIFF) $(ECO_TOP_COMPARE)' --attempts 10 --def $(TOP)/final/eq_top.def --netlist $(ECO_TOP)/synth/eq_top.v \
	    --lib $(SLOW_STDCELL_LIB) $(foreach m,$(TOP_MACROS),--lef $(call sram_lef,$(m))) --lef $(ECO_FEEDLINE)/views/eq_feedline.lef \
	    --chains $(TOP)/chains.txt --partition-chains $(ECO_FEEDLINE)/chains.txt --out-chains $(ECO_TOP)/chains.txt \
	    --inserted 'scan_out*' --tcl $(ECO_TOP)/patch/edits.tcl --report $(ECO_TOP)/patch/report.json

eco-layout-top: eco-patch-top
	@$(STAGE) $(ECO_TOP)/eco/stamp \
	  "$(ECO_TOP)/patch/stamp $(TOP)/eco/stamp $(ECO_FEEDLINE)/views/stamp $(wildcard eco/*.tcl) $(TOP_MODE_SDCS) flow/scripts/route_parasitics.tcl flow/scripts/timing_modes.tcl $(TOP_ROUTE_SETTINGS) tools/tools.mk" \
	  "$(ECO_TOP)/eco/eq_top.odb $(ECO_TOP)/eco/5_eco.sdc" \
	  $(MAKE) --no-print-directory do-eco-layout-top

do-eco-layout-top:
	$(call eco_layout,TOP,eq_top)

eco-finish-top: eco-layout-top eco-finish-feedline
	@$(STAGE) $(ECO_TOP)/final/stamp \
	  "$(ECO_TOP)/eco/stamp $(ECO_FEEDLINE)/final/eq_feedline.gds flow/scripts/final_def.tcl $(FINAL_REPORT_SCRIPTS) tools/tools.mk" \
	  "$(ECO_TOP)/final/eq_top.odb $(ECO_TOP)/final/eq_top.def $(ECO_TOP)/final/eq_top.v $(ECO_TOP)/final/eq_top.spef $(ECO_TOP)/final/eq_top.gds" \
	  $(MAKE) --no-print-directory do-finish-top $(ECO_TOP_VARIABLES)

# SIGN-OFF
# make signoff runs the release's sign-off steps again with these settings:
# the ECO configurations, the ECO's final layouts, chains and views, and the
# sign-off command's parasitics and IR results of the ECO configurations.
# The four-state check reads the patched bench, which also reads the new
# register after reset. The proof of the partition against the patched RTL
# runs beside them.
.PHONY: eco-layout signoff-eco-steps eco-cones-layout-feedline
eco-layout: eco-finish-top eco-views-feedline eco-cones-layout-feedline

# The product cones of the final partition against the reference's, for the
# record: how much of the reference's structure the layout keeps after its
# timing repair.
eco-cones-layout-feedline: eco-finish-feedline
	@$(STAGE) $(ECO_FEEDLINE)/cones/layout_stamp \
	  "$(ECO_FEEDLINE)/final/eq_feedline.def $(ECO_FEEDLINE)/synth/eq_feedline.v eco/cone_compare.py eco/cones.py" \
	  "$(ECO_FEEDLINE)/cones/layout.json" \
	  $(ECO_CONE_COMPARE) --old $(ECO_FEEDLINE)/final/eq_feedline.def --new $(ECO_FEEDLINE)/synth/eq_feedline.v \
	    --out $(ECO_FEEDLINE)/cones/layout.json

ECO_CHECK_VARIABLES = FEEDLINE_SIGNOFF=eq_feedline_eco TOP_SIGNOFF=eq_top_eco SIGNOFF_OWN=$(SIGNOFF_RUNS)/own_eco \
  FINAL_FEEDLINE_DEF=$(ECO_FEEDLINE)/final/eq_feedline.def FINAL_FEEDLINE_NETLIST=$(ECO_FEEDLINE)/final/eq_feedline.v \
  FINAL_FEEDLINE_CHAINS=$(ECO_FEEDLINE)/chains.txt FINAL_FEEDLINE_GDS=$(ECO_FEEDLINE)/final/eq_feedline.gds \
  'FINAL_FEEDLINE_SPEF=$(SIGNOFF_RUNS)/eq_feedline_eco/parasitics/{corner}.spef' FINAL_FEEDLINE_IR=$(SIGNOFF_RUNS)/eq_feedline_eco/ir \
  FINAL_TOP_DEF=$(ECO_TOP)/final/eq_top.def FINAL_TOP_NETLIST=$(ECO_TOP)/final/eq_top.v FINAL_TOP_CHAINS=$(ECO_TOP)/chains.txt \
  FINAL_TOP_GDS=$(ECO_TOP)/final/eq_top.gds 'FINAL_TOP_SPEF=$(SIGNOFF_RUNS)/eq_top_eco/parasitics/{corner}.spef' \
  FINAL_TOP_IR=$(SIGNOFF_RUNS)/eq_top_eco/ir FINAL_PARTITION_LEF=$(ECO_FEEDLINE)/views/eq_feedline.lef \
  XPROP_BENCHES=$(ECO_SRC)/tests/netlist

signoff-eco-steps:
	@$(call signoff_step,eco-equivalence-feedline)

# HAND-OFF
# The release's hand-off steps on the ECO's layouts, views and chains.
ECO_HANDOFF = $(ECO)/handoff
ECO_HANDOFF_VARIABLES = TOP=$(ECO_TOP) FEEDLINE=$(ECO_FEEDLINE) HANDOFF=$(ECO_HANDOFF) HANDOFF_CONFIG=signoff/eq_top_eco.toml \
  HANDOFF_TOP_STAGE=eco-finish-top HANDOFF_FEEDLINE_STAGE=eco-finish-feedline HANDOFF_VIEWS_STAGE=eco-views-feedline \
  'HANDOFF_TOP_CHAINS=eco-patch-top $(ECO_TOP)/patch/stamp $(ECO_TOP)/patch/report.json' \
  'HANDOFF_FEEDLINE_CHAINS=eco-patch-feedline $(ECO_FEEDLINE)/patch/stamp $(ECO_FEEDLINE)/patch/report.json'

.PHONY: eco-handoff
eco-handoff: eco-layout
	@$(STAGE) $(ECO_HANDOFF)/stamp \
	  "$(ECO_TOP)/final/stamp $(ECO_FEEDLINE)/final/stamp $(ECO_FEEDLINE)/views/stamp $(ECO_TOP)/chains.txt $(ECO_FEEDLINE)/chains.txt $(TOP_MODE_SDCS) $(FEEDLINE_MODE_SDCS) signoff/eq_top_eco.toml signoff/eq_top_common.toml flow/scripts/partition_views.tcl $(wildcard flow/scripts/handoff_*.tcl) scripts/handoff_manifest.py scripts/abstract_keepout.py mk/handoff.mk tools/tools.mk" \
	  "$(ECO_HANDOFF)/manifest.csv" \
	  $(MAKE) --no-print-directory do-handoff $(ECO_HANDOFF_VARIABLES)
	@tail -n 1 $(ECO_HANDOFF)/work/check.log

# BAD INPUTS
# The release 1.4 four-state bench reads dac_format after reset, which the
# release 1.3 netlists answer with status 1, and a clock gate copy with
# another enable must not be joined into its gate ahead of the ECO's proof.
# The run that records release 1.3's choices must rebuild its netlist, which
# it does not at low effort, and the count of operators that follow the
# record must be found in the log, which release 1.3's own log lacks.
.PHONY: check-eco-cases
check-eco-cases:
	@mkdir -p $(SIGNOFF_CASE_WORK)
	@$(MAKE) --no-print-directory eco-source > $(SIGNOFF_CASE_WORK)/eco_source.txt
	@$(call expect_failure,python3 scripts/xprop.py --netlist $(FINAL_TOP_NETLIST) --partition $(FINAL_FEEDLINE_NETLIST) \
	  --benches $(ECO_SRC)/tests/netlist --work $(SIGNOFF_CASE_WORK)/format_register,format_register,^FAIL: dac_format of feedline 0 reads 0 after reset)
	@mkdir -p $(SIGNOFF_CASE_WORK)/gate_copies
	@sed 's/\(u_bypass_gate\.u_gate_copy1  (\.GATE(\)[^)]*)/\1rst_core_n)/' $(ECO_FEEDLINE)/final/eq_feedline.v \
	  > $(SIGNOFF_CASE_WORK)/gate_copies/eq_feedline.v
	@$(call expect_failure,python3 eco/join_gate_copies.py --netlist $(SIGNOFF_CASE_WORK)/gate_copies/eq_feedline.v \
	  --out $(SIGNOFF_CASE_WORK)/gate_copies/joined.v,gate_copies,^FAIL: .*u_gate_copy1 does not take the inputs of)
	@mkdir -p $(SIGNOFF_CASE_WORK)/choices/eq_feedline/synth
	@cp $(FEEDLINE)/synth/files.f $(SIGNOFF_CASE_WORK)/choices/eq_feedline/synth/files.f
	@$(call expect_failure,$(MAKE) --no-print-directory do-eco-choices-feedline ECO_CHOICES=$(SIGNOFF_CASE_WORK)/choices \
	  SYNTH_EFFORT=low,choices,^FAIL: the choices run wrote .* which differs from release 1.3)
	@$(call expect_failure,( $(call like_counts,$(FEEDLINE)/synth/synth.log,$(SIGNOFF_CASE_WORK)/followed.txt) ),followed,^FAIL: .* gives no count of the operators)
	@echo "every check of the ECO failed on its bad input"
