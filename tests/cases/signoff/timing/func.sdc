# CLOCKS
# Twelve inverters of the partition cannot settle in this period.
create_clock -name clk_core -period 0.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# PORTS
set_input_delay 0.0 -clock clk_core [get_ports {data_in* rst_core_n}]
set_output_delay 0.0 -clock clk_core [get_ports data_out*]
