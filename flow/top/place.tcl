source flow/top/config.tcl
source flow/top/scan.tcl

# DESIGN
foreach library $slow_libraries {
    read_liberty $library
}
read_liberty $regfile_library
read_liberty $tile_library
read_db $build_folder/floorplan/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# SCAN ENABLE
# The enable is left free here, so that it gets a port buffer and a buffer tree.
# Its setup is cut in these sessions, which time the functional constraints alone. They give it the
# bus budget of 380 ps at 941 ps, which a net from the southwest corner to every tile's pin need not
# meet, because sign-off holds it at 0 in the functional mode and times it in the shift mode against
# 10 ns, with 2 ns of input delay. Its hold stays timed here, from the same minimum delay of 0 as in
# the shift mode, so that repair sees it.
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

# SCAN CHAINS
global_placement -density $placement_density
stitch_top_chains $scan_chains

# PORT BUFFERS
# Every port gets a buffer ahead of the timing-driven placement. The placer keeps other cells out of
# a region, so each port buffer joins the group of the region nearest its pin. The placer also draws
# port buffers toward their registers, up to 40 um along a strip, and rebuffers some ports, so after
# placement each port's buffer is put back at its pin, and detailed placement settles it on the
# nearest free site.
proc nearest_group {point} {
    set block [ord::get_db_block]
    set nearest ""
    set least ""
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set dx [expr {max([$box xMin] - [lindex $point 0], 0, [lindex $point 0] - [$box xMax])}]
            set dy [expr {max([$box yMin] - [lindex $point 1], 0, [lindex $point 1] - [$box yMax])}]
            if {$least eq "" || $dx + $dy < $least} {
                set least [expr {$dx + $dy}]
                set nearest [$block findGroup [$region getName]]
            }
        }
    }
    return $nearest
}

proc settle_port_buffers {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set pin [$port getBBox]
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {[$buffer getGroup] eq "NULL"} {
            [nearest_group [list [$pin xCenter] [$pin yCenter]]] addInst $buffer
        }
        set box [$buffer getBBox]
        set x [expr {min(max([$pin xCenter], [$die xMin]), [$die xMax] - [$box getDX])}]
        set y [expr {min(max([$pin yCenter], [$die yMin]), [$die yMax] - [$box getDY])}]
        $buffer setLocation $x $y
    }
}

buffer_ports
settle_port_buffers

# EQUALIZER INPUT BUFFERS
# The eq_ ports' minimum delay of 0 counts from the register mean, early-derated, while their input
# registers are clocked late-derated with no common path to share, so each input needs about 30 ps
# of delay at the fast corner ahead of its register (plan, Clocks and resets, Planned skew). The
# port buffer that every input has gives it: a delay cell instead of the smallest buffer. Repair
# keeps it.
set delayed_ports 0
foreach port [[ord::get_db_block] getBTerms] {
    if {![string match eq_* [$port getName]] || [$port getIoType] ne "INPUT"} {
        continue
    }
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
        error "place: [$port getName] has [llength $loads] loads, not its port buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    $buffer swapMaster [[ord::get_db] findMaster $eq_input_buffer]
    set_dont_touch [$buffer getName]
    incr delayed_ports
}
puts "place: $delayed_ports eq_ port buffers are $eq_input_buffer"

# GLOBAL PLACEMENT
# Timing-driven, but the placer's own repair passes keep nothing: kept, they planned buffers on every
# net for timing and left 13,305 of them in release 1.2's top (25% of its own power), where repair
# after placement and after the tree needed about 7,700 for the limits and setup (plan, Sizes and
# margins, Repair buffers).
global_placement -timing_driven -keep_resize_below_overflow $placement_keeps_repair -density $placement_density
settle_port_buffers

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_folder/place/$design.odb
write_def $build_folder/place/$design.def

# REPORTS
set report_folder $build_folder/place
report_worst_slack -max -digits 1 > $report_folder/summary.rpt
report_tns -digits 1 >> $report_folder/summary.rpt
report_worst_slack -min -digits 1 >> $report_folder/summary.rpt
report_design_area >> $report_folder/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_folder/summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $report_folder/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_folder/hold.rpt

# LOOP STAGES
# One worst path into each register stage of the loop, from the tiles' error outputs (cycle 6) to
# the tiles' second phase inputs (cycle 12).
set loop_stages {
    capture       u_reduce.*
    loop_filter   u_loop_filter.*
    nco           u_nco.*
    feedforward   u_ffe.*
    broadcast     u_feed_phase.*
}
set report [open $report_folder/loop.rpt w]
foreach {stage pattern} $loop_stages {
    set endpoints [get_pins -quiet $pattern/D]
    if {![llength $endpoints]} {
        error "place: no registers match $pattern"
    }
    set path [lindex [find_timing_paths -path_delay max -to $endpoints] 0]
    puts $report [format "%-12s %8.1f ps  %s -> %s" $stage [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach tile_pin {ph1_base ph2_base} {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins u_tile*/$tile_pin*]] 0]
    puts $report [format "%-12s %8.1f ps  %s -> %s" $tile_pin [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# CONGESTION
# A first global route of the placed design shows whether the spine carries its traffic. The routes
# are not kept.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $report_folder/congestion.rpt
report_wire_length -global_route -summary > $report_folder/wire_length.rpt
