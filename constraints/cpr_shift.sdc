# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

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
# The clocks stay asynchronous while the chains shift, each chain within one of them. The functional
# crossings keep the bound of the functional mode, and hold is not checked.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers, bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CORE PORTS
# Chains 0 to 17 run through clk registers and chain 18 through reg_clk registers, so each chain's
# ports take the clock of its registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {eq_* scan_en}]
set core_outputs [get_ports dm_*]
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# REGISTER PORT AND CHAIN 18
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[18]}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[18]}]
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# SCAN ENABLE
# scan_en is timed as an input in this mode, with the budget of the other ports, so that its tree to
# every SE pin of the scan flops and clock gates is checked. It reaches the registers of both clocks,
# so it carries a delay against each, and each register's hold takes it against its own clock.
set scan_enable [get_ports scan_en]
set_input_delay {*}$register_clock -max 2000 -add_delay $scan_enable
set_input_delay {*}$register_clock -min 0 -add_delay $scan_enable

# A launch of scan_en on one clock would meet the other clock's registers under the crossings' bound of
# 941 ps, which does not apply to a port that the registers of both clocks take. Its setup is bounded
# by one shift period to the registers of either clock instead.
set_max_delay -ignore_clock_latency 10000 -from $scan_enable -to [get_clocks clk]

# The register block's flops take scan_en only once the layout has swapped in scan flops, so the
# synthesized netlist has no such path to bound.
if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]] > 0} {
    set_max_delay -ignore_clock_latency 10000 -from $scan_enable -to [get_clocks reg_clk]
}
