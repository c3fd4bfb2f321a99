create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 2000 [get_ports {scan_en scan_in}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_clock -max 2000 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]
