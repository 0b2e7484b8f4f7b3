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

.PHONY: all lint gates_open $(UNITS)

all: lint $(UNITS) gates_open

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
