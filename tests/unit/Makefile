REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/rtl_units
THREADS ?= 2
VERILATOR ?= verilator

RTL := $(REPOSITORY)/rtl/feedline/eq_sine_table.sv \
       $(REPOSITORY)/rtl/feedline/eq_sincos.sv \
       $(REPOSITORY)/rtl/feedline/eq_mixer.sv \
       $(REPOSITORY)/rtl/feedline/eq_complex_gain.sv \
       $(REPOSITORY)/rtl/feedline/eq_iir_section.sv \
       $(REPOSITORY)/rtl/common/eq_clock_gate.sv \
       $(REPOSITORY)/tb/cells/sg13g2_slgcp_1.sv

UNITS := eq_sincos eq_mixer eq_complex_gain eq_iir_section

.PHONY: all lint gates_open dirty_start stream_pacing $(UNITS)

all: lint $(UNITS) gates_open dirty_start stream_pacing

lint:
	for unit in $(UNITS); do \
	  $(VERILATOR) --lint-only -Wall --top-module $$unit $(RTL) || exit 1; \
	done

$(UNITS):
	mkdir -p $(BUILD)/$@
	$(VERILATOR) --binary --timing -j $(THREADS) \
	  --top-module $@_tb -Mdir $(BUILD)/$@ -o $@_tb \
	  common/eq_unit_reference.sv $(RTL) $@/$@_tb.sv
	$(BUILD)/$@/$@_tb $(PLUSARGS)

gates_open: eq_iir_section
	$(BUILD)/eq_iir_section/eq_iir_section_tb +gates_open

# Loop registers that hold a value at time zero, under a reset that is low
# from time zero and so never falls: the reset has to clear them.
dirty_start: eq_iir_section
	$(BUILD)/eq_iir_section/eq_iir_section_tb +dirty_start

# Frame pacing and underrun frames of the top's stream input, against a cycle
# model of the interface's rules.
stream_pacing:
	mkdir -p $(BUILD)/$@
	cd $(REPOSITORY) && $(VERILATOR) --binary --timing -j $(THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module tb_stream_pacing -Mdir $(BUILD)/$@ \
	  -f tests/unit/top/stream_pacing.f
	$(BUILD)/$@/Vtb_stream_pacing $(PLUSARGS)
