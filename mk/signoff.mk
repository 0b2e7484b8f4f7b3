# ==============================================================================
# SIGN-OFF
# ==============================================================================
# The sign-off command judges each level first. The own checks below then take
# the final layouts and what the command left in its run folders.
SIGNOFF_RUNS = $(BUILD)/signoff
comma := ,
SIGNOFF_OWN = $(SIGNOFF_RUNS)/own
PARTITION_INSTANCES = u_feedline0 u_feedline1 u_feedline2 u_feedline3
MODES = func shift capture bist
TIMING_CORNERS = slow typ fast

# FINAL LAYOUTS
FINAL_FEEDLINE_DEF ?= $(FEEDLINE)/final/eq_feedline.def
FINAL_FEEDLINE_NETLIST ?= $(FEEDLINE)/final/eq_feedline.v
FINAL_FEEDLINE_CHAINS ?= $(FEEDLINE)/chains.txt
FINAL_FEEDLINE_SPEF ?= $(SIGNOFF_RUNS)/eq_feedline/parasitics/{corner}.spef
FINAL_FEEDLINE_IR ?= $(SIGNOFF_RUNS)/eq_feedline/ir
FINAL_TOP_DEF ?= $(TOP)/final/eq_top.def
FINAL_TOP_NETLIST ?= $(TOP)/final/eq_top.v
FINAL_TOP_CHAINS ?= $(TOP)/chains.txt
FINAL_TOP_SPEF ?= $(SIGNOFF_RUNS)/eq_top/parasitics/{corner}.spef
FINAL_TOP_IR ?= $(SIGNOFF_RUNS)/eq_top/ir
FINAL_PARTITION_LEF ?= $(FEEDLINE_VIEWS)/eq_feedline.lef
FINAL_FEEDLINE_GDS ?= $(FEEDLINE)/final/eq_feedline.gds
FINAL_TOP_GDS ?= $(TOP)/final/eq_top.gds

.PHONY: signoff signoff-feedline signoff-top check-signoff-cases
.PHONY: signoff-flat-timing signoff-scan signoff-floorplan signoff-xprop signoff-mbist
.PHONY: signoff-layout signoff-current-density signoff-topmetal2 signoff-antenna

# Each step's output goes to its log; the line printed is its last line.
signoff_step = status=0; $(MAKE) --no-print-directory $(1) > $(SIGNOFF_OWN)/$(1).log 2>&1 || status=$$?; \
  last=$$(grep -v '^make\(\[[0-9]*\]\)\?: ' $(SIGNOFF_OWN)/$(1).log | grep . | tail -n 1); \
  if [ $$status -eq 0 ]; then printf '%-26s pass  %s\n' $(1) "$$last"; \
  else printf '%-26s FAIL  %s\n' $(1) "$$last"; echo $(1) >> $(SIGNOFF_OWN)/failed; fi

# The antenna decks read only the final GDS and DEF, and run beside the
# sign-off command, which takes longer.
signoff: layout
	@mkdir -p $(SIGNOFF_OWN)
	@rm -f $(SIGNOFF_OWN)/failed
	@$(MAKE) --no-print-directory signoff-steps
	@if [ -s $(SIGNOFF_OWN)/failed ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(SIGNOFF_OWN)/failed)"; exit 1; fi
	@echo "sign-off passed, logs in $(SIGNOFF_OWN)"

.PHONY: signoff-steps
signoff-steps:
	@mkdir -p $(SIGNOFF_OWN)
	@$(MAKE) --no-print-directory -j 2 signoff-command-steps signoff-antenna-step
	@$(call signoff_step,signoff-flat-timing)
	@$(call signoff_step,signoff-scan)
	@$(call signoff_step,signoff-floorplan)
	@$(call signoff_step,signoff-xprop)
	@$(call signoff_step,signoff-mbist)
	@$(call signoff_step,signoff-layout)
	@$(call signoff_step,report-skew-pairs)
	@$(call signoff_step,signoff-current-density)
	@$(call signoff_step,signoff-topmetal2)

.PHONY: signoff-command-steps signoff-antenna-step
signoff-command-steps:
	@$(call signoff_step,signoff-feedline)
	@$(call signoff_step,signoff-top)

signoff-antenna-step:
	@$(call signoff_step,signoff-antenna)

# SIGN-OFF COMMAND
# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=

FEEDLINE_SIGNOFF ?= eq_feedline
TOP_SIGNOFF ?= eq_top

SIGNOFF_CORES ?= 12

signoff-feedline:
	signoff run signoff/$(FEEDLINE_SIGNOFF).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/$(TOP_SIGNOFF).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# FLAT TIMING
# Every copy of the partition reads the partition's own parasitics.
signoff-flat-timing:
	LAYOUT_BATCH="$(LAYOUT_BATCH)" python3 scripts/flat_timing.py \
	  --top-netlist $(FINAL_TOP_NETLIST) --partition-netlist $(FINAL_FEEDLINE_NETLIST) \
	  --top-spef '$(FINAL_TOP_SPEF)' --partition-spef '$(FINAL_FEEDLINE_SPEF)' \
	  $(foreach i,$(PARTITION_INSTANCES),--instance $(i)) --sdc-dir constraints/eq_top \
	  $(foreach m,$(MODES),--mode $(m)) $(foreach c,$(TIMING_CORNERS),--corner $(c)) \
	  --unread up_tlast --jobs $(NUM_CORES) --work $(SIGNOFF_OWN)/flat_timing \
	  --figures $(SIGNOFF_OWN)/flat_timing/clocks.json

# SCAN
# Shift through the partition alone and through the top with its copies.
signoff-scan:
	python3 scripts/scan_shift.py --top eq_feedline --netlist $(FINAL_FEEDLINE_NETLIST) \
	  --chains $(FINAL_FEEDLINE_CHAINS) --count 6 --balance 0.03 --work $(SIGNOFF_OWN)/scan_feedline
	python3 scripts/scan_shift.py --top eq_top --netlist $(FINAL_TOP_NETLIST) --partition $(FINAL_FEEDLINE_NETLIST) \
	  --chains $(FINAL_TOP_CHAINS) --count 28 --balance 0.03 --work $(SIGNOFF_OWN)/scan_top

# Utilization, keep-out, pins, chain links and lockup latches of the final
# layouts. Each element's clock is traced in the layout, so a chain file that
# names the wrong clock cannot hide a missing latch.
signoff-floorplan:
	python3 scripts/check_floorplan.py --level eq_feedline --def $(FINAL_FEEDLINE_DEF) \
	  --config $(FEEDLINE_CONFIG) --chains $(FINAL_FEEDLINE_CHAINS) \
	  --floorplan-def $(FEEDLINE)/floorplan/eq_feedline.def --trace-clocks
	python3 scripts/check_floorplan.py --level eq_top --def $(FINAL_TOP_DEF) \
	  --config $(TOP_CONFIG) --chains $(FINAL_TOP_CHAINS) --floorplan-def $(TOP)/floorplan/eq_top.def \
	  --partition-lef $(FINAL_PARTITION_LEF) --trace-clocks

# SKEW BY PAIR
# Every connected pair of clk_core at the slow corner, by class, from the
# sign-off command's parasitics: a report for reading the skew's causes,
# which fails where it cannot run or does not reproduce the timer's figure.
.PHONY: report-skew-pairs
report-skew-pairs:
	LAYOUT_BATCH="$(LAYOUT_BATCH)" python3 scripts/skew_pairs.py \
	  --top-netlist $(FINAL_TOP_NETLIST) --partition-netlist $(FINAL_FEEDLINE_NETLIST) \
	  --top-spef '$(FINAL_TOP_SPEF)' --partition-spef '$(FINAL_FEEDLINE_SPEF)' \
	  $(foreach i,$(PARTITION_INSTANCES),--instance $(i)) --sdc constraints/eq_top/func.sdc \
	  --work $(SIGNOFF_OWN)/skew_pairs

# FOUR-STATE RESET AND MBIST
XPROP_BENCHES ?= tests/netlist
signoff-xprop:
	python3 scripts/xprop.py --netlist $(FINAL_TOP_NETLIST) --partition $(FINAL_FEEDLINE_NETLIST) \
	  --benches $(XPROP_BENCHES) --work $(SIGNOFF_OWN)/xprop

signoff-mbist:
	python3 scripts/mbist.py --level eq_top --netlist $(FINAL_TOP_NETLIST) --partition $(FINAL_FEEDLINE_NETLIST) \
	  --work $(SIGNOFF_OWN)/mbist

# HOLD BUFFERS, KEEP-OUT WIRING AND CLOCKS
# The clock figures come from the flat timing run.
signoff-layout:
	python3 scripts/layout_checks.py --def eq_feedline=$(FINAL_FEEDLINE_DEF) --def eq_top=$(FINAL_TOP_DEF) \
	  --keepout-def $(FINAL_TOP_DEF) --partition-lef $(FINAL_PARTITION_LEF) --figures $(SIGNOFF_OWN)/flat_timing/clocks.json \
	  --sdc-dir constraints/eq_top

# SUPPLY
# The IR-drop run writes one current file for each supply net, at the
# workload's own power. The grid is held to the limit at 1.25 times that load,
# the IR target's design case, and the figures at the workload are recorded.
# The solver joins each cell's supply pin to its rail by short segments, which
# are taken at the narrower of the pin or rail shapes at their ends.
CURRENT_LOADS = 1.25 1.0
signoff-current-density:
	status=0; \
	$(foreach load,$(CURRENT_LOADS),python3 scripts/current_density.py --lef $(TECH_LEF) --def $(FINAL_FEEDLINE_DEF) \
	  $(foreach m,$(FEEDLINE_MACROS),--macro-lef $(call sram_lef,$(m))) --cell-lef $(STDCELL_LEF) --load $(load) \
	  --current $(FINAL_FEEDLINE_IR)/VDD.current.csv --current $(FINAL_FEEDLINE_IR)/VSS.current.csv || status=1;) \
	$(foreach load,$(CURRENT_LOADS),python3 scripts/current_density.py --lef $(TECH_LEF) --def $(FINAL_TOP_DEF) \
	  $(foreach m,$(TOP_MACROS),--macro-lef $(call sram_lef,$(m))) --macro-lef $(FINAL_PARTITION_LEF) \
	  --cell-lef $(STDCELL_LEF) --load $(load) \
	  --current $(FINAL_TOP_IR)/VDD.current.csv --current $(FINAL_TOP_IR)/VSS.current.csv || status=1;) \
	exit $$status

signoff-topmetal2:
	python3 scripts/topmetal2_spacing.py --def $(FINAL_TOP_DEF)

# ANTENNAS ACROSS THE PARTITION BOUNDARY
# The router's check reads the partition's abstract, which has no antenna
# areas. The kit's deck, in a stricter form, reads the merged GDS of each
# level instead. The top's run takes over half an hour.
ANTENNA_THREADS ?= 4
ANTENNA_LEFS = $(STDCELL_LEF) $(foreach m,$(sort $(TOP_MACROS) $(FEEDLINE_MACROS)),$(call sram_lef,$(m)))
signoff-antenna:
	status=0; \
	python3 scripts/antenna_check.py --gds $(FINAL_FEEDLINE_GDS) --top eq_feedline --def $(FINAL_FEEDLINE_DEF) \
	  $(foreach f,$(ANTENNA_LEFS),--lef $(f)) --threads $(ANTENNA_THREADS) --work $(SIGNOFF_OWN)/antenna/eq_feedline || status=1; \
	python3 scripts/antenna_check.py --gds $(FINAL_TOP_GDS) --top eq_top --def $(FINAL_TOP_DEF) \
	  --partition-gds $(FINAL_FEEDLINE_GDS) --partition-def $(FINAL_FEEDLINE_DEF) \
	  $(foreach f,$(ANTENNA_LEFS),--lef $(f)) --threads $(ANTENNA_THREADS) --work $(SIGNOFF_OWN)/antenna/eq_top || status=1; \
	exit $$status

# BAD INPUTS
# Each check must fail on its own bad input, and for the expected reason. The
# reset and MBIST cases are faults written into copies of the final netlists.
SIGNOFF_CASES = tests/cases/signoff
SIGNOFF_CASE_WORK = $(SIGNOFF_OWN)/cases
expect_failure = status=0; $(1) > $(SIGNOFF_CASE_WORK)/$(2).txt 2>&1 || status=$$?; cat $(SIGNOFF_CASE_WORK)/$(2).txt; \
  [ $$status -ne 0 ] && grep -q '$(3)' $(SIGNOFF_CASE_WORK)/$(2).txt

check-signoff-cases:
	@mkdir -p $(SIGNOFF_CASE_WORK)
	@$(call expect_failure,LAYOUT_BATCH="$(LAYOUT_BATCH)" python3 scripts/flat_timing.py \
	  --top-netlist $(SIGNOFF_CASES)/timing/eq_top.v --partition-netlist $(SIGNOFF_CASES)/timing/eq_feedline.v \
	  --top-spef $(SIGNOFF_CASES)/timing/eq_top.spef --partition-spef $(SIGNOFF_CASES)/timing/eq_feedline.spef \
	  --instance u_feedline0 --instance u_feedline1 --sdc-dir $(SIGNOFF_CASES)/timing --mode func --corner slow \
	  --work $(SIGNOFF_CASE_WORK)/timing,timing,^FAIL: func/slow: setup WNS -)
	@$(call expect_failure,python3 scripts/scan_shift.py --top eq_feedline \
	  --netlist $(SIGNOFF_CASES)/scan/eq_feedline.v --chains $(SIGNOFF_CASES)/scan/chains.txt \
	  --count 6 --balance 0.03 --work $(SIGNOFF_CASE_WORK)/scan,scan,^FAIL: measured lengths 2 to 4)
	@$(call expect_failure,python3 scripts/check_floorplan.py --level eq_feedline \
	  --def $(SIGNOFF_CASES)/lockup/eq_feedline.def --config $(SIGNOFF_CASES)/lockup/config.mk \
	  --chains $(SIGNOFF_CASES)/lockup/chains.txt --trace-clocks,lockup,^lockup latches *FAIL .* flop1$(comma) flop2)
	@$(call expect_failure,python3 tests/cases/netlist_faults.py drop-reset --netlist $(FINAL_TOP_NETLIST) \
	  --port rsp_tlast --out $(SIGNOFF_CASE_WORK)/no_reset/eq_top.v && \
	  python3 scripts/xprop.py --netlist $(SIGNOFF_CASE_WORK)/no_reset/eq_top.v --partition $(FINAL_FEEDLINE_NETLIST) \
	  --work $(SIGNOFF_CASE_WORK)/no_reset/run,xprop,^FAIL: rsp_tlast unknown)
	@$(call expect_failure,python3 tests/cases/netlist_faults.py tie-output --netlist $(FINAL_FEEDLINE_NETLIST) \
	  --port 'bist_fail_addr[10]' --out $(SIGNOFF_CASE_WORK)/address_tied/eq_feedline.v && \
	  python3 scripts/mbist.py --level eq_top --netlist $(FINAL_TOP_NETLIST) \
	  --partition $(SIGNOFF_CASE_WORK)/address_tied/eq_feedline.v --work $(SIGNOFF_CASE_WORK)/address_tied/run,mbist,^FAIL: SRAM 5: fail 1$(comma) port 1$(comma) first failing address a1)
	@$(call expect_failure,python3 scripts/layout_checks.py --def eq_top=$(SIGNOFF_CASES)/layout/eq_top.def \
	  --keepout-def $(SIGNOFF_CASES)/layout/eq_top.def --figures $(SIGNOFF_CASES)/layout/clocks.json \
	  --sdc-dir constraints/eq_top,layout,^FAIL: eq_top: hold buffers)
	@grep -q '^FAIL: keep-out free of Metal1 to Metal4 wiring (2 found' $(SIGNOFF_CASE_WORK)/layout.txt
	@grep -q '^FAIL: func/slow clk_core: skew 0.500' $(SIGNOFF_CASE_WORK)/layout.txt
	@$(call expect_failure,python3 scripts/current_density.py --lef $(TECH_LEF) \
	  --def $(SIGNOFF_CASES)/current/eq_feedline.def --current $(SIGNOFF_CASES)/current/VDD.current.csv,current,^FAIL: VDD Metal1: 113.6%)
	@$(call expect_failure,python3 scripts/current_density.py --lef $(TECH_LEF) --def $(SIGNOFF_CASES)/current/macro/eq_top.def \
	  --macro-lef $(SIGNOFF_CASES)/current/macro/macro.lef --load 1.25 \
	  --current $(SIGNOFF_CASES)/current/macro/VDD.current.csv,current_macro,^FAIL: VDD Metal4: 150.0%)
	@$(call expect_failure,python3 scripts/current_density.py --lef $(TECH_LEF) --def $(SIGNOFF_CASES)/current/cell/eq_top.def \
	  --cell-lef $(STDCELL_LEF) --current $(SIGNOFF_CASES)/current/cell/VSS.current.csv,current_cell,^FAIL: VSS Metal1: 192.3%)
	@$(call expect_failure,python3 scripts/topmetal2_spacing.py --def $(SIGNOFF_CASES)/topmetal2.def,topmetal2,^FAIL: 6 TopMetal2 lines$(comma) 4 of them wider than 5 um$(comma) 1 gaps)
	@$(call expect_failure,python3 scripts/topmetal2_spacing.py --def $(SIGNOFF_CASES)/topmetal2_narrow.def,topmetal2_narrow,^FAIL: 4 TopMetal2 lines$(comma) 1 of them wider than 5 um$(comma) 1 gaps)
	@$(call expect_failure,cp $(SIGNOFF_CASES)/current/macro/macro.lef $(SIGNOFF_CASE_WORK)/keepout.lef && \
	  python3 scripts/abstract_keepout.py --def $(SIGNOFF_CASES)/current/macro/eq_top.def \
	  --lef $(SIGNOFF_CASE_WORK)/keepout.lef,keepout,^FAIL: .* has no layer blockage)
	@$(call expect_failure,python3 $(SIGNOFF_CASES)/antenna/make_antenna_case.py --out $(SIGNOFF_CASE_WORK)/antenna \
	  --abstract-top antenna_top && \
	  python3 scripts/antenna_check.py --gds $(SIGNOFF_CASE_WORK)/antenna/antenna_case.gds --top antenna_case \
	  --def $(SIGNOFF_CASE_WORK)/antenna/antenna_case.def --lef $(STDCELL_LEF) \
	  --work $(SIGNOFF_CASE_WORK)/antenna/run,antenna,^FAIL: Metal2 ratio 497.0 over 220 on net in )
	@$(call expect_failure,python3 scripts/antenna_check.py --gds $(SIGNOFF_CASE_WORK)/antenna/antenna_top.gds --top antenna_top \
	  --def $(SIGNOFF_CASE_WORK)/antenna/antenna_top.def --partition-gds $(SIGNOFF_CASE_WORK)/antenna/antenna_case.gds \
	  --partition-def $(SIGNOFF_CASE_WORK)/antenna/antenna_case.def --lef $(STDCELL_LEF) \
	  --work $(SIGNOFF_CASE_WORK)/antenna/merged,antenna_merged,^FAIL: Metal2 ratio 497.0 over 220 on net u_part0/in )
	@python3 $(SIGNOFF_CASES)/antenna/make_antenna_case.py --diode --top antenna_diode --out $(SIGNOFF_CASE_WORK)/antenna && \
	  python3 scripts/antenna_check.py --gds $(SIGNOFF_CASE_WORK)/antenna/antenna_diode.gds --top antenna_diode \
	  --def $(SIGNOFF_CASE_WORK)/antenna/antenna_diode.def --lef $(STDCELL_LEF) \
	  --work $(SIGNOFF_CASE_WORK)/antenna/diode > $(SIGNOFF_CASE_WORK)/antenna_diode.txt 2>&1 || \
	  { cat $(SIGNOFF_CASE_WORK)/antenna_diode.txt; exit 1; }
	@echo "every sign-off check failed on its bad input"
