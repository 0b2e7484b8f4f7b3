# ==============================================================================
# HAND-OFF VIEWS
# ==============================================================================
# One folder per level. The partition's abstract, timing views, parasitics
# and insertion delays are the files that the top was built and signed off
# with, copied unchanged.
HANDOFF = $(BUILD)/handoff
HANDOFF_TOP = $(HANDOFF)/eq_top
HANDOFF_FEEDLINE = $(HANDOFF)/eq_feedline
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_MODES = func shift capture bist
TOP_LOGS = $(TOP_FLOW_WORK)/logs/ihp-sg13g2/eq_top/base
FEEDLINE_LOGS = $(FEEDLINE_FLOW_WORK)/logs/ihp-sg13g2/eq_feedline/base
top_corner_libs = $(call stdcell_lib,$($(1)_condition)) \
  $(foreach m,$(TOP_MACROS),$(call sram_lib,$(m),$(or $($(1)_sram_condition),$($(1)_condition)))) \
  $(FEEDLINE_VIEWS)/eq_feedline_$(1).lib
handoff_top_libs = $(filter-out $(FEEDLINE_VIEWS)/%,$(call top_corner_libs,$(1))) $(HANDOFF_FEEDLINE)/eq_feedline_$(1).lib
level_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v chains.txt \
  $(foreach c,$(VIEW_CORNERS),$(1)_$(c).lib $(1)_$(c).spef $(1)_$(c).insertion) $(foreach m,$(HANDOFF_MODES),$(1)_$(m).sdc))
HANDOFF_FILES = $(call level_files,eq_top) $(call level_files,eq_feedline) $(HANDOFF)/manifest.csv

# What the manifest names as each file's origin; release 1.4 names its own.
HANDOFF_CONFIG ?= signoff/eq_top.toml
HANDOFF_TOP_STAGE ?= finish-top
HANDOFF_FEEDLINE_STAGE ?= finish-feedline
HANDOFF_VIEWS_STAGE ?= views-feedline
HANDOFF_TOP_CHAINS ?= place-top $(TOP)/place/stamp $(TOP_LOGS)/3_1_place_gp_skip_io.log
HANDOFF_FEEDLINE_CHAINS ?= place-feedline $(FEEDLINE)/place/stamp $(FEEDLINE_LOGS)/3_1_place_gp_skip_io.log

HANDOFF_INPUTS = $(TOP)/final/stamp $(FEEDLINE)/final/stamp $(FEEDLINE_VIEWS)/stamp $(TOP)/chains.txt $(FEEDLINE)/chains.txt \
  $(TOP_MODE_SDCS) $(FEEDLINE_MODE_SDCS) $(HANDOFF_CONFIG) signoff/eq_top_common.toml \
  flow/scripts/partition_views.tcl flow/scripts/handoff_sdc.tcl flow/scripts/handoff_read.tcl \
  flow/scripts/handoff_libs.tcl flow/scripts/handoff_lef.tcl scripts/handoff_manifest.py scripts/abstract_keepout.py \
  mk/handoff.mk tools/tools.mk

.PHONY: handoff do-handoff
handoff: finish-top
	@$(STAGE) $(HANDOFF)/stamp "$(HANDOFF_INPUTS)" "$(HANDOFF_FILES)" \
	  $(MAKE) --no-print-directory do-handoff
	@tail -n 1 $(HANDOFF_WORK)/check.log

# Each step stops the hand-off when it fails, and the check at the end fails
# it when a view is missing, a writing session reported an error or a view
# does not read back.
do-handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_FEEDLINE) $(HANDOFF_WORK)

# LAYOUT, NETLIST AND SCAN CHAINS
	cp $(TOP)/final/eq_top.gds $(TOP)/final/eq_top.v $(HANDOFF_TOP)/
	cp $(TOP)/chains.txt $(HANDOFF_TOP)/chains.txt
	cp $(FEEDLINE)/final/eq_feedline.gds $(FEEDLINE)/final/eq_feedline.v $(HANDOFF_FEEDLINE)/
	cp $(FEEDLINE)/chains.txt $(HANDOFF_FEEDLINE)/chains.txt

# PARTITION VIEWS, AS THE TOP USED THEM
	cp $(FEEDLINE_VIEWS)/eq_feedline.lef $(HANDOFF_FEEDLINE)/
	$(foreach c,$(VIEW_CORNERS),cp $(foreach k,lib spef insertion,$(FEEDLINE_VIEWS)/eq_feedline_$(c).$(k)) $(HANDOFF_FEEDLINE)/ &&) true

# TOP PARASITICS AND TIMING VIEWS
# The timing views are written one corner a session, from constraints
# without port drivers, as for the partition.
	$(foreach c,$(VIEW_CORNERS),sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $($(c)_capacitance) PF/' \
	  $(TOP)/final/eq_top.spef > $(HANDOFF_TOP)/eq_top_$(c).spef &&) true
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $(TOP_SDC) > $(HANDOFF_WORK)/views.sdc
	$(foreach c,$(VIEW_CORNERS),VIEW_ODB=$(TOP)/final/eq_top.odb VIEW_CORNER=$(c) \
	  VIEW_SPEF=$(HANDOFF_TOP)/eq_top_$(c).spef VIEW_LIBS="$(call top_corner_libs,$(c))" \
	  VIEW_SDC=$(HANDOFF_WORK)/views.sdc VIEW_DIR=$(HANDOFF_TOP) \
	  $(if $(filter slow,$(c)),VIEW_LEF=$(HANDOFF_TOP)/eq_top.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_BATCH) flow/scripts/partition_views.tcl > $(HANDOFF_WORK)/views_$(c).log 2>&1 || exit 1;)

# KEEP-OUT IN THE ABSTRACT
# The abstract blocks every layer over the whole outline. The keep-out's
# layers are opened again, so that the chip can place and wire the process
# monitor there.
	python3 scripts/abstract_keepout.py --def $(TOP)/final/eq_top.def --lef $(HANDOFF_TOP)/eq_top.lef \
	  > $(HANDOFF_WORK)/keepout.log

# CONSTRAINTS OF EVERY MODE
	$(foreach m,$(HANDOFF_MODES),HANDOFF_ODB=$(TOP)/final/eq_top.odb HANDOFF_LIBS="$(call top_corner_libs,slow)" \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/eq_top_slow.spef HANDOFF_SDC_IN=constraints/eq_top/$(m).sdc \
	  HANDOFF_SDC_OUT=$(HANDOFF_TOP)/eq_top_$(m).sdc \
	  $(LAYOUT_BATCH) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_eq_top_$(m).log 2>&1 || exit 1;)
	$(foreach m,$(HANDOFF_MODES),HANDOFF_ODB=$(FEEDLINE)/final/eq_feedline.odb HANDOFF_LIBS="$(call corner_libs,slow)" \
	  HANDOFF_SPEF=$(HANDOFF_FEEDLINE)/eq_feedline_slow.spef HANDOFF_SDC_IN=constraints/eq_feedline/$(m).sdc \
	  HANDOFF_SDC_OUT=$(HANDOFF_FEEDLINE)/eq_feedline_$(m).sdc \
	  $(LAYOUT_BATCH) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_eq_feedline_$(m).log 2>&1 || exit 1;)

# CHECK AND MANIFEST
	LAYOUT_BATCH="$(LAYOUT_BATCH)" python3 scripts/handoff_manifest.py --handoff $(HANDOFF) \
	  --level eq_top:$(TOP)/final/eq_top.def --level eq_feedline:$(FEEDLINE)/final/eq_feedline.def \
	  $(foreach c,$(VIEW_CORNERS),--corner $(c):$($(c)_condition):$($(c)_capacitance)) \
	  $(foreach m,$(HANDOFF_MODES),--mode $(m)) \
	  $(foreach c,$(VIEW_CORNERS),--libs 'eq_top:$(c)=$(call handoff_top_libs,$(c))' \
	    --libs 'eq_feedline:$(c)=$(call corner_libs,$(c))') \
	  --clocks eq_top=clk_core,clk_rx,tck --clocks eq_feedline=clk_core \
	  --chains eq_top=28 --chains eq_feedline=6 \
	  --copy eq_feedline/eq_feedline.lef=$(FEEDLINE_VIEWS)/eq_feedline.lef \
	  $(foreach c,$(VIEW_CORNERS),$(foreach k,lib spef insertion,--copy eq_feedline/eq_feedline_$(c).$(k)=$(FEEDLINE_VIEWS)/eq_feedline_$(c).$(k))) \
	  --copy eq_feedline/eq_feedline.gds=$(FEEDLINE)/final/eq_feedline.gds \
	  --macro-config $(HANDOFF_CONFIG) --tech-lef $(TECH_LEF) \
	  $(foreach c,$(VIEW_CORNERS),--write-log $(HANDOFF_WORK)/views_$(c).log --write-log $(FEEDLINE_VIEWS)/views_$(c).log) \
	  $(foreach m,$(HANDOFF_MODES),--write-log $(HANDOFF_WORK)/sdc_eq_top_$(m).log --write-log $(HANDOFF_WORK)/sdc_eq_feedline_$(m).log) \
	  --origin eq_top/eq_top.gds $(HANDOFF_TOP_STAGE) $(TOP)/final/stamp $(TOP_LOGS)/6_1_merge.log \
	  --origin eq_top/eq_top.v $(HANDOFF_TOP_STAGE) $(TOP)/final/stamp $(TOP_LOGS)/6_report.log \
	  --origin eq_top/chains.txt $(HANDOFF_TOP_CHAINS) \
	  --origin 'eq_top/eq_top_{corner}.spef' '$(HANDOFF_TOP_STAGE), scaled to {corner} by handoff' $(TOP)/final/stamp $(TOP_LOGS)/6_report.log \
	  --origin eq_top/eq_top.lef handoff '' $(HANDOFF_WORK)/views_slow.log \
	  --origin 'eq_top/eq_top_{corner}.lib' handoff '' '$(HANDOFF_WORK)/views_{corner}.log' \
	  --origin 'eq_top/eq_top_{corner}.insertion' handoff '' '$(HANDOFF_WORK)/views_{corner}.log' \
	  --origin 'eq_top/eq_top_{mode}.sdc' handoff '' '$(HANDOFF_WORK)/sdc_eq_top_{mode}.log' \
	  --origin eq_feedline/eq_feedline.gds $(HANDOFF_FEEDLINE_STAGE) $(FEEDLINE)/final/stamp $(FEEDLINE_LOGS)/6_1_merge.log \
	  --origin eq_feedline/eq_feedline.v $(HANDOFF_FEEDLINE_STAGE) $(FEEDLINE)/final/stamp $(FEEDLINE_LOGS)/6_report.log \
	  --origin eq_feedline/chains.txt $(HANDOFF_FEEDLINE_CHAINS) \
	  --origin eq_feedline/eq_feedline.lef $(HANDOFF_VIEWS_STAGE) $(FEEDLINE_VIEWS)/stamp $(FEEDLINE_VIEWS)/views_slow.log \
	  --origin 'eq_feedline/eq_feedline_{corner}.lib' $(HANDOFF_VIEWS_STAGE) $(FEEDLINE_VIEWS)/stamp '$(FEEDLINE_VIEWS)/views_{corner}.log' \
	  --origin 'eq_feedline/eq_feedline_{corner}.spef' '$(HANDOFF_FEEDLINE_STAGE), scaled to {corner} by $(HANDOFF_VIEWS_STAGE)' $(FEEDLINE_VIEWS)/stamp '$(FEEDLINE_VIEWS)/views_{corner}.log' \
	  --origin 'eq_feedline/eq_feedline_{corner}.insertion' $(HANDOFF_VIEWS_STAGE) $(FEEDLINE_VIEWS)/stamp '$(FEEDLINE_VIEWS)/views_{corner}.log' \
	  --origin 'eq_feedline/eq_feedline_{mode}.sdc' handoff '' '$(HANDOFF_WORK)/sdc_eq_feedline_{mode}.log' \
	  --manifest $(HANDOFF)/manifest.csv --jobs $(NUM_CORES) > $(HANDOFF_WORK)/check.log 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_WORK)/check.log; tail -n 1 $(HANDOFF_WORK)/check.log; exit 1; }

# ==============================================================================
# INTEGRATION TABLES
# ==============================================================================
# The pin map, clock insertion, supply taps and layers of the integration
# notes, from the top's final layout, its hand-off views and the IR-drop run
# of the top's sign-off. The sign-off must have run on the same grid, since a
# tap that is no source of that run fails the target.
INTEGRATION_TABLES = doc/integration_tables.rst

.PHONY: integration-tables
integration-tables: handoff
	python3 scripts/integration_tables.py --def $(TOP)/final/eq_top.def --lef $(HANDOFF_TOP)/eq_top.lef \
	  $(foreach c,$(VIEW_CORNERS),--insertion $(c)=$(HANDOFF_TOP)/eq_top_$(c).insertion) \
	  --ir $(FINAL_TOP_IR) --report $(FINAL_TOP_IR)/../report.json --out $(INTEGRATION_TABLES)
