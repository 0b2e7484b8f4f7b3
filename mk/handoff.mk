# ==============================================================================
# HAND-OFF VIEWS
# ==============================================================================
HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift capture bist
top_corner_libs = $(call stdcell_lib,$($(1)_condition)) \
  $(foreach m,$(TOP_MACROS),$(call sram_lib,$(m),$(or $($(1)_sram_condition),$($(1)_condition)))) \
  $(FEEDLINE_VIEWS)/eq_feedline_$(1).lib

.PHONY: handoff do-handoff
handoff: finish-top
	@$(STAGE) $(HANDOFF)/stamp \
	  "$(TOP)/final/stamp $(FEEDLINE_VIEWS)/stamp $(wildcard constraints/eq_top/*.sdc) \
	   flow/scripts/partition_views.tcl flow/scripts/handoff_sdc.tcl mk/handoff.mk tools/tools.mk" \
	  "$(HANDOFF)/eq_top.gds $(HANDOFF)/eq_top.lef $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/eq_top_$(c).lib)" \
	  $(MAKE) --no-print-directory do-handoff

# Layout, netlists, scan chains and parasitics are copied. The timing views
# are written one corner a session, from constraints without port drivers.
do-handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(TOP)/final/eq_top.gds $(TOP)/final/eq_top.v $(FEEDLINE)/final/eq_feedline.v $(HANDOFF)/
	cp $(TOP)/chains.txt $(HANDOFF)/chains.txt
	cp $(FEEDLINE)/chains.txt $(HANDOFF)/chains_eq_feedline.txt
	$(foreach c,$(VIEW_CORNERS),\
	  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $($(c)_capacitance) PF/' $(TOP)/final/eq_top.spef > $(HANDOFF)/eq_top_$(c).spef && \
	  cp $(FEEDLINE_VIEWS)/eq_feedline_$(c).spef $(HANDOFF)/eq_feedline_$(c).spef &&) true
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $(TOP_SDC) > $(HANDOFF)/work/views.sdc
	$(foreach c,$(VIEW_CORNERS),VIEW_ODB=$(TOP)/final/eq_top.odb VIEW_CORNER=$(c) \
	  VIEW_SPEF=$(HANDOFF)/eq_top_$(c).spef VIEW_LIBS="$(call top_corner_libs,$(c))" \
	  VIEW_SDC=$(HANDOFF)/work/views.sdc VIEW_DIR=$(HANDOFF) \
	  $(if $(filter slow,$(c)),VIEW_LEF=$(HANDOFF)/eq_top.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_BATCH) flow/scripts/partition_views.tcl > $(HANDOFF)/work/views_$(c).log 2>&1 || exit 1;)
	$(foreach m,$(HANDOFF_MODES),HANDOFF_ODB=$(TOP)/final/eq_top.odb HANDOFF_LIBS="$(call top_corner_libs,slow)" \
	  HANDOFF_SDC_IN=constraints/eq_top/$(m).sdc HANDOFF_SDC_OUT=$(HANDOFF)/eq_top_$(m).sdc \
	  $(LAYOUT_BATCH) flow/scripts/handoff_sdc.tcl > $(HANDOFF)/work/sdc_$(m).log 2>&1 || exit 1;)
	@ls $(HANDOFF)
