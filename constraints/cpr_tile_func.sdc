# CORE CLOCK
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FUNCTIONAL MODE
# Scan shift is off in this mode. The case also holds the test enable of every clock gate low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Outputs drive the top's wire as far as its first repeater, about 50 um of M6 and a buffer pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SPINE-EDGE PORTS
# Every port is flop-to-pin on both sides. The top's part of each path is a register, at most two tile
# widths (160 um) of repeated M6 wire and up to 100 ps of clock skew between the levels, about 270 ps at
# the slow corner, so it gets 380 ps on inputs and 420 ps on outputs and the tile keeps the rest.
#
# The minimum delays are the earliest arrivals that the top's layout gives each input group at the
# fast corner, less the margins derived in the plan (Sizes and margins, tile port budgets). The top keeps its
# side through the tile's timing views, whose hold checks its own sign-off and the flat check time.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 380 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 20 [get_ports {sym_* ph1_* ph2_* dly_valid}]
set_input_delay {*}$core_clock -min 135 [get_ports dly_data*]
set_input_delay {*}$core_clock -min 25 [get_ports rst_n]
set_input_delay {*}$core_clock -min 60 [get_ports scan_in*]

# scan_en is held at 0 in this mode, so its delays serve the layout flow, which frees it to build and
# repair its tree. Its minimum is the shift mode's, derived like the others from the top's layout.
set_input_delay {*}$core_clock -min -40 [get_ports scan_en]
set_output_delay {*}$core_clock -max 420 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
