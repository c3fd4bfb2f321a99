source flow/top/config.tcl
source flow/top/reports.tcl

# DESIGN
define_corners slow fast
foreach library [concat $slow_libraries [list $regfile_library $tile_library]] {
    read_liberty -corner slow $library
}
foreach library [concat $fast_libraries [list $regfile_library $tile_fast_library]] {
    read_liberty -corner fast $library
}
read_db $build_folder/cts/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# SETTINGS
set_dont_use $dont_use_cells
unset_dont_use [list $trunk_buffer $clock_buffer]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# SCAN ENABLE
# Left free for its buffer tree.
# Its setup is cut in these sessions, which time the functional constraints alone. They give it the
# bus budget of 380 ps at 941 ps, which a net from the southwest corner to every tile's pin need not
# meet, because sign-off holds it at 0 in the functional mode and times it in the shift mode against
# 10 ns, with 2 ns of input delay. Its hold stays timed here, from the same minimum delay of 0 as in
# the shift mode, so that repair sees it.
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

# UPPER LAYERS
# Left to the router, the trunk took the spine's lower layers and detours around the macros, and
# reached the tile pins 87 ps later than on placement estimates. The tiles' scan inputs run up to
# 400 um from their ports in the southwest corner, through chains of buffers. Both keep to M6 and
# M7.
set upper_layers M6-M7
set upper_nets [get_nets clk_*_out]
foreach pin [get_pins u_tile*/scan_in*] {
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        lappend upper_nets $net
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
        if {$driver eq "" || ![string match BUF* [get_property [get_lib_cells -of_objects $driver] name]]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
}

# The clock tree's inner nets, from one tree buffer or gate to the next, keep to M6 and M7 as well.
# The tree was balanced on M5 estimates, and left to the router a 94 um branch inside one gate's tree
# took lower layers and 70 ps at the fast corner, 55 ps more than its estimate, which undid the
# planned skew around it and cost hold buffers (plan, Clocks and resets, Planned skew). The nets on
# the registers' clock pins stay free, so as not to stack vias down to every pin.
foreach net [get_nets -quiet clknet_*] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set inner 1
    foreach load $loads {
        if {[get_property $load is_register_clock] || ![string match {BUF*} [get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name]]} {
            if {![string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name]]} {
                set inner 0
                break
            }
        }
    }
    if {$inner && [llength $loads]} {
        lappend upper_nets $net
    }
}
puts "route: [llength $upper_nets] nets kept to $upper_layers"

# GLOBAL ROUTE
# The route stops here with an error if any gcell overflows.
set block [ord::get_db_block]
set report_folder $build_folder/route
stage_hook global_route
global_route -congestion_report_file $report_folder/congestion.rpt -verbose
write_def $report_folder/global.def

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The incremental route moves the wires of the nets that hold repair touched, by up to 13 ps at the
# fast corner, so hold is repaired again on the new routes while it is under the margin.
for {set pass 1} {$pass <= 3 && ([corner_slack fast min] < $hold_margin || [corner_slack slow min] < $hold_margin)} {incr pass} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_stage $report_folder/global {slow fast}

# ROUTING GATE
# Detailed routing starts only with setup within 5% of the period and hold met at both corners.
# Routed wires and the repair on them have gained 20 to 45 ps over global routes in this kit.
set least_setup [expr {-0.05 * [get_property [get_clocks clk] period]}]
foreach corner {slow fast} {
    set setup [corner_slack $corner max]
    set hold [corner_slack $corner min]
    if {$setup < $least_setup || $hold < 0} {
        error "route: $corner corner at global route has setup $setup ps and hold $hold ps"
    }
}

# DETAILED ROUTE
detailed_route -output_drc $report_folder/drc.rpt -top_routing_layer $top_routing_layer -verbose 1
stage_hook top_route

# The repair on extracted wires pads hold only up to the margin, and a setup-bound end may stay under
# it, so the stage stops if hold is missed at either corner.
foreach corner {slow fast} {
    set hold [corner_slack $corner min]
    if {![string is double -strict $hold] || $hold < 0} {
        error "route: $corner corner has hold $hold ps after the repair on extracted wires"
    }
}

# MARKERS AT TILE PINS
# A wire that ends in a tile's obstruction beside one of its pins stays a marker, because the
# router does not move what meets an obstruction. Each net that a marker names loses its wires
# and is routed again.
detailed_route -check_only -output_drc $report_folder/drc_routed.rpt
set marked {}
set file [open $report_folder/drc_routed.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend marked $name
}
close $file
foreach name [lsort -unique $marked] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $marked]} {
    puts "route: [llength [lsort -unique $marked]] nets routed again for markers"
    detailed_route -output_drc $report_folder/drc.rpt -top_routing_layer $top_routing_layer -verbose 1
}

stage_hook route_rings

# ANTENNAS
check_antennas -report_file $report_folder/antenna.rpt

# FILLERS
filler_placement $filler_cells
global_connect
check_placement -verbose
stage_hook route_checks

write_db $report_folder/$design.odb
write_def $report_folder/$design.def

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
report_stage $report_folder {slow fast}
report_top_clock $report_folder
