source flow/tile/reports.tcl

# CLOCK FIGURES
# The tile pins' latest arrival is held to the top's share of the budget, with the port driver and
# the late derate that the timer adds. The top's registers are listed beside them, and the clock
# latency over both levels counts each tile's registers by its view's own insertion delay, with
# early and late derates, so its spread reads wider than that of the late arrivals alone.
proc report_top_clock {folder} {
    set tile_pins {}
    foreach pin [get_pins u_tile*/clk] {
        lappend tile_pins [get_property $pin arrival_max_rise]
    }
    set registers {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $tile_pins] || ![llength $registers]} {
        error "clock: no tile pin or register on clk"
    }
    set tile_pins [lsort -real $tile_pins]
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set pin_limit [expr {$::late_derate * ($::port_driver_delay + $::tile_pin_budget)}]
    with_output_to_variable latency {report_clock_latency -clocks clk -scenes slow -include_internal_latency -digits 1}
    if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $latency -> earliest latest]} {
        error "clock: no latency found at the slow corner"
    }

    set report $folder/clock.rpt
    set file [open $report w]
    puts $file [format "tile clk pins:  %6.1f to %6.1f ps, limit %.1f ps" [lindex $tile_pins 0] [lindex $tile_pins end] $pin_limit]
    puts $file [format "top registers:  %6.1f to %6.1f ps, mean %.1f ps, %d pins" [lindex $registers 0] [lindex $registers end] $mean [llength $registers]]
    puts $file [format "both levels:    %6.1f to %6.1f ps, spread %.1f ps, limits %d and %d ps" $earliest $latest \
        [expr {$latest - $earliest}] $::insertion_limit $::skew_limit]
    close $file
    report_clock_latency -scenes slow -include_internal_latency -digits 1 >> $report
    report_clock_latency -scenes fast -include_internal_latency -digits 1 >> $report
    report_clock_skew -setup -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    if {[lindex $tile_pins end] > $pin_limit} {
        error "clock: a tile pin is reached at [lindex $tile_pins end] ps, over $pin_limit ps"
    }
    if {$latest > $::insertion_limit} {
        error "clock: the latest register of both levels is reached at $latest ps, over $::insertion_limit ps"
    }
}
