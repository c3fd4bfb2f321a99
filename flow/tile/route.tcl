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
read_db $build_folder/cts/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# SETTINGS
set_dont_use $dont_use_cells
unset_dont_use [list $clock_buffer $clock_gate_cell]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# SCAN ENABLE
# Left free for its buffer tree.
# Its setup is cut in these sessions, which time the functional constraints alone. Sign-off holds
# it at 0 in the functional mode and times it in the shift mode against 10 ns. Timed at 941 ps, its
# path through the AND gate to scan_out takes the budgets of both ports, and setup repair then takes
# back the hold buffers that the minimum delay of scan_en asks for on that path.
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

# GLOBAL ROUTE
# The route stops here with an error if any gcell overflows.
set report_folder $build_folder/route
global_route -congestion_report_file $report_folder/congestion.rpt -verbose
write_def $report_folder/global.def

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $report_folder/global {slow fast}

# ROUTING GATE
# Detailed routing starts only with setup within 1% of the period and hold met at both corners.
set least_setup [expr {-0.01 * [get_property [get_clocks clk] period]}]
foreach corner {slow fast} {
    set setup [corner_slack $corner max]
    set hold [corner_slack $corner min]
    if {$setup < $least_setup || $hold < 0} {
        error "route: $corner corner at global route has setup $setup ps and hold $hold ps"
    }
}

# DETAILED ROUTE
detailed_route -output_drc $report_folder/drc.rpt -top_routing_layer $top_routing_layer -verbose 1
stage_hook route

# ANTENNAS
check_antennas -report_file $report_folder/antenna.rpt

# FILLERS
# Fillers carry only the M1 rails, so they go in after routing. A gap takes fillers of its
# neighbours' threshold flavor, and taps stay where the floorplan put them.
filler_placement $filler_cells
global_connect
check_placement -verbose
stage_hook route_checks

write_db $report_folder/$design.odb
write_def $report_folder/$design.def

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
report_stage $report_folder {slow fast}
report_clock_tree $report_folder
