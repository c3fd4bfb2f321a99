# CORE CLOCK
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER-PORT CLOCK
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# FUNCTIONAL MODE
# Scan shift is off in this mode. The case also holds the test enable of every clock gate low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
# The delay-line macro has a typical view only, so it takes twice the derate of the cells late. Early,
# its read is timed at the kit's fast-to-typical ratio of the registers (0.72) with the 5% early derate,
# 0.684 of typical, because no fast view of the macro exists and a read at 0.90 would hide 47 ps of
# hold at the tiles' dly_data pins. The figure holds at the slow corner too, where it is pessimistic,
# because the layout flow times both corners in one session. The read is the macro's only delay arc and
# lies on no clock path, so setup does not change.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.684 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# CROSSINGS BETWEEN CLK AND REG_CLK
# The clocks are asynchronous. Only the held settings and status sets and their two-flop synchronized
# handshakes cross, so each direction is bounded by one period of clk, and hold is not checked.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers. Each is bounded by one
# period of its own clock, and hold is not checked.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# EQUALIZER AND DEMAPPER BUSES
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 380 [get_ports eq_*]
set_input_delay {*}$core_clock -min 0 [get_ports eq_*]
set_output_delay {*}$core_clock -max 420 [get_ports dm_*]
set_output_delay {*}$core_clock -min 0 [get_ports dm_*]

# SCAN PORTS
# Chains 0 to 17 run through clk registers and chain 18 through reg_clk registers, so each chain's
# ports take the clock of its registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 380 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 380 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 420 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# SCAN PATHS IN FUNCTIONAL MODE
# scan_en is held low here, so a scan input reaches only SI pins that the scan flops ignore, and a
# scan output leaves through an AND with scan_en and stays low. The equivalence check of each
# level, with scan_en at 0, proves that the scan inputs change no functional output. The paths
# keep a bound of one shift period instead of the core clock's. Hold stays checked, with the same
# port delays as in the shift mode, so that the layout flow, which times this mode, repairs the
# hold of the shift paths from the scan inputs and to the scan outputs.
set_max_delay -ignore_clock_latency 10000 -from $core_scan_in
set_max_delay -ignore_clock_latency 10000 -to $core_scan_out

# REGISTER PORT AND CHAIN 18
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 380 [get_ports {scan_in[18]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$register_clock -max 420 [get_ports {scan_out[18]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[18]}]
