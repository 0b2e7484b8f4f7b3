# Unit bench of the feedline partition, run in Verilator with the kit's SRAM models.
# make all runs lint and the bench for one, two and three IIR sections, the default count with
# every tone clock gate held open, and a run on a corrupted model word that must fail.

REPOSITORY := $(abspath ../../..)
BUILD := $(REPOSITORY)/build/rtl_feedline
THREADS ?= 2
VERILATOR ?= verilator
PYTHON ?= python3
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := $(REPOSITORY)/rtl/common/eq_pkg.sv \
       $(REPOSITORY)/rtl/common/eq_clock_gate.sv \
       $(REPOSITORY)/rtl/feedline/eq_sine_table.sv \
       $(REPOSITORY)/rtl/feedline/eq_sincos.sv \
       $(REPOSITORY)/rtl/feedline/eq_mixer.sv \
       $(REPOSITORY)/rtl/feedline/eq_complex_gain.sv \
       $(REPOSITORY)/rtl/feedline/eq_iir_section.sv \
       $(REPOSITORY)/rtl/test/eq_sram_collar.sv \
       $(REPOSITORY)/rtl/test/eq_sram_coef.sv \
       $(REPOSITORY)/rtl/test/eq_sram_delay.sv \
       $(REPOSITORY)/rtl/feedline/eq_coefficient_store.sv \
       $(REPOSITORY)/rtl/feedline/eq_feedline_config.sv \
       $(REPOSITORY)/rtl/feedline/eq_enable_ring.sv \
       $(REPOSITORY)/rtl/feedline/eq_delay_line.sv \
       $(REPOSITORY)/rtl/feedline/eq_tone.sv \
       $(REPOSITORY)/rtl/feedline/eq_feedline.sv

MODELS := $(REPOSITORY)/tb/cells/sg13g2_slgcp_1.sv \
          $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
          $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
          $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SECTIONS := 1 2 3

.PHONY: all lint bench gates_open bad_input $(addprefix bench_,$(SECTIONS)) $(addprefix lint_,$(SECTIONS))

all: lint bench gates_open bad_input

lint: $(addprefix lint_,$(SECTIONS))

$(addprefix lint_,$(SECTIONS)): lint_%:
	$(VERILATOR) --lint-only -Wall lint.vlt -DFUNCTIONAL -GIIR_SECTIONS=$* --top-module eq_feedline \
	  $(RTL) $(MODELS)

bench: $(addprefix bench_,$(SECTIONS))

$(BUILD)/vectors_%/expected.hex: gen_feedline_vectors.py
	$(PYTHON) gen_feedline_vectors.py --sections $* --out $(BUILD)/vectors_$*

$(BUILD)/bench_%/eq_feedline_tb: eq_feedline_tb.sv $(RTL)
	mkdir -p $(BUILD)/bench_$*
	$(VERILATOR) --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -GIIR_SECTIONS=$* --top-module eq_feedline_tb -Mdir $(BUILD)/bench_$* -o eq_feedline_tb \
	  $(RTL) $(MODELS) eq_feedline_tb.sv

$(addprefix bench_,$(SECTIONS)): bench_%: $(BUILD)/bench_%/eq_feedline_tb $(BUILD)/vectors_%/expected.hex
	$(BUILD)/bench_$*/eq_feedline_tb +vectors=$(BUILD)/vectors_$* | tee $(BUILD)/bench_$*.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/bench_$*.log

gates_open: $(BUILD)/bench_2/eq_feedline_tb $(BUILD)/vectors_2/expected.hex
	$(BUILD)/bench_2/eq_feedline_tb +vectors=$(BUILD)/vectors_2 +gates_open | tee $(BUILD)/gates_open.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/gates_open.log

# One model word is changed; the bench must report it and fail.
bad_input: $(BUILD)/bench_2/eq_feedline_tb $(BUILD)/vectors_2/expected.hex
	rm -rf $(BUILD)/vectors_bad
	cp -r $(BUILD)/vectors_2 $(BUILD)/vectors_bad
	$(PYTHON) -c "import sys; p = sys.argv[1]; lines = open(p).read().split(chr(10)); lines[300] = format(int(lines[300], 16) ^ 1, '08x'); open(p, 'w').write(chr(10).join(lines))" $(BUILD)/vectors_bad/expected.hex
	if $(BUILD)/bench_2/eq_feedline_tb +vectors=$(BUILD)/vectors_bad > $(BUILD)/bad_input.log 2>&1; then \
	  echo "bench passed a corrupted model word"; exit 1; fi
	grep -q 'FAIL model word' $(BUILD)/bad_input.log
	echo "bad input rejected"
