# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORTS
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]
set_input_delay {*}$shift_clock -max 2000 [all_inputs -no_clocks]

# The same tree clocks the top's registers and macros in both modes, so the inputs keep their
# functional minimum delays.
set_input_delay {*}$shift_clock -min 20 [get_ports {sym_* ph1_* ph2_* dly_valid}]
set_input_delay {*}$shift_clock -min 135 [get_ports dly_data*]
set_input_delay {*}$shift_clock -min 25 [get_ports rst_n]
set_input_delay {*}$shift_clock -min 60 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 2000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# SCAN ENABLE
# scan_en is timed as an input in this mode, so that its tree to the SE pins of the scan flops and
# clock gates is checked. Its budgets come from its arrivals at the tile pins on the top's layout,
# after the top's 2 ns of input delay and a tree whose setup the top's flow leaves untimed
# (Corbridge-CPR plan, Sizes and margins).
set_input_delay {*}$shift_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$shift_clock -min -40 [get_ports scan_en]
