# CLOCK
set period 40.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan capture holds test_mode high and scan_en low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLK_CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# North band. The top registers these buses right above the partition and
# every input is registered again inside the band, so the edge takes half
# the period on each side. The top's synchronized reset is timed the same way.
set north_inputs [get_ports -filter "direction == input" {rst_core_n env_* cfg_* cal_* bist_* sram_hold}]
set north_outputs [get_ports -filter "direction == output" {env_* cfg_* bist_*}]
set_input_delay {*}$core -max [expr {0.5 * $period}] $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max [expr {0.5 * $period}] $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# Scan. A lockup latch in the top drives scan_in from the falling edge, and
# scan_out runs across the strip to the top's scan pins (2.1 ns of wire).
set_input_delay {*}$core -max [expr {0.5 * $period + 0.7}] [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.4 * $period + 2.1}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Test controls, straight from the top's pins
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.4 * $period + 2.1}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# DAC, south edge. The top's budget plus 0.4 ns for its port buffer.
set_output_delay {*}$core -max [expr {0.4 * $period + 0.4}] [get_ports dac_data*]
set_output_delay {*}$core -min 0.0 [get_ports dac_data*]
