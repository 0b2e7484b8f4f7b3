# CLOCKS
set period 7.142
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_rx -period $period [get_ports clk_rx]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# The tester holds test_mode and scan_en low in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLK_CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Upstream and response streams, west edge
set stream_inputs [get_ports {up_tdata* up_tuser* up_tvalid up_tlast rsp_tready}]
set stream_outputs [get_ports {up_tready rsp_tdata* rsp_tvalid rsp_tlast}]
set_input_delay {*}$core -max 2.9 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 2.9 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# DAC, south edge
set_output_delay {*}$core -max 3.2 [get_ports dac*]
set_output_delay {*}$core -min 0.0 [get_ports dac*]

# Scan and test controls, north edge
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.4 * $period}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# CLK_RX PORTS
set receive [at_mean_arrival clk_rx]

# ADC, east edge
set_input_delay {*}$receive -max 3.6 [get_ports adc_*]
set_input_delay {*}$receive -min 0.0 [get_ports adc_*]

# TCK PORTS
set tap [at_mean_arrival tck]

# TAP, north edge
set_input_delay {*}$tap -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 20.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# ASYNCHRONOUS INPUTS AND CROSSINGS
set crossing_limit 7.142

# The resets assert asynchronously and are released through a synchronizer in
# their own domain. Bound them to one 140 MHz period and drop their hold check.
# Each reset gets a zero input delay on its own clock, so that the timer starts
# its paths at the pin and the bound below applies to them.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_rx [get_ports rst_rx_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n trst_n}]

# The receive FIFO's Gray write pointer reaches clk_core through two-flop
# synchronizers, and the FIFO words are read only after the pointer that
# covers them has been synchronized. One 140 MHz period bounds the skew between
# the pointer bits and keeps each word older than the pointer that releases it.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# The Gray read pointer and the core-side clear go back to clk_rx
# through two-flop synchronizers, bounded as above.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# MBIST start crosses from the TAP to clk_core through a synchronizer, and the
# SRAM mask is held steady while start rises. One 140 MHz period bounds both.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# MBIST done and results cross to tck through two-flop synchronizers, and the
# TAP shows the results only with the synchronized done. The controller sets
# them a cycle or more ahead of done, which one 140 MHz period keeps in order.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
