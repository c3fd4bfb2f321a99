source flow/tile/config.tcl
source flow/tile/reports.tcl

# DESIGN
define_corners slow fast
foreach library $slow_libraries {
    read_liberty -corner slow $library
}
foreach library $fast_libraries {
    read_liberty -corner fast $library
}
read_db $build_folder/place/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl

# CLOCK GATES
# The RTL's gates are ICGx1, which needs a buffer behind it for the 9 to 64 registers of a
# pipeline group. That buffer is a level of the tree that the free registers must match, so the
# gates are sized up, and those of up to 18 registers then drive them directly. This comes before
# the cells are barred.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] $clock_gate_cell
    }
}

# SETTINGS
set_dont_use $dont_use_cells
unset_dont_use [list $clock_buffer $clock_gate_cell]
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN ENABLE
# Left free for its buffer tree.
# Its setup is cut in these sessions, which time the functional constraints alone. Sign-off holds
# it at 0 in the functional mode and times it in the shift mode against 10 ns. Timed at 941 ps, its
# path through the AND gate to scan_out takes the budgets of both ports, and setup repair then takes
# back the hold buffers that the minimum delay of scan_en asks for on that path.
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

# CLOCK TREE
# The tree starts at the clk pin in the middle of the north edge. Clock gates are sinks of the
# tree, and the registers behind them are balanced against the free ones.
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition -clock_path $clock_slew_limit [all_clocks]
set cts_arguments [list -root_buf $clock_buffer -buf_list $clock_buffer -apply_ndr none]
stage_hook cts
clock_tree_synthesis {*}$cts_arguments

# PORT BUDGETS
# Port delays count from the mean arrival at the registers, which exists only once the tree is
# built, so the constraints are read again. The scan enable is freed again, with its setup cut as
# above.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_folder/cts/$design.odb
write_def $build_folder/cts/$design.def

# REPORTS
report_stage $build_folder/cts {slow fast}
report_clock_tree $build_folder/cts
report_cts -out_file $build_folder/cts/tree.rpt
