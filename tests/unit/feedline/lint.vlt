`verilator_config
// The kit's SRAM models are not ours to change.
lint_off -file "*/sg13g2_sram/verilog/*"
// Package constants serve other levels too.
lint_off -rule UNUSEDPARAM -file "*eq_pkg.sv"
