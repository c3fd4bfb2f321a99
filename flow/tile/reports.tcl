# CORNER FIGURES
# Worst slack in ps of one corner and side, read from the timer's own summary.
proc corner_slack {corner side} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 2}
    if {[regexp {clk\s+(-?[0-9.]+)} $text -> slack]} {
        return $slack
    }
    return "none"
}

# STAGE REPORTS
# summary.rpt holds the figures that the run table records, and setup_CORNER.rpt and
# hold_CORNER.rpt the worst paths.
proc report_stage {folder corners} {
    file mkdir $folder
    set summary [open $folder/summary.rpt w]
    foreach corner $corners {
        puts $summary [format "%-8s setup %8s ps   hold %8s ps" $corner [corner_slack $corner max] [corner_slack $corner min]]
    }
    close $summary
    report_tns -digits 1 >> $folder/summary.rpt
    report_tns -min -digits 1 >> $folder/summary.rpt
    report_design_area >> $folder/summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/summary.rpt
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $folder/setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $folder/hold_$corner.rpt
    }
}

# CLOCK FIGURES
# The latest register's arrival at the slow corner, late derate included, is held to the tile's
# insertion budget. The mean is what the top balances against.
proc report_clock_tree {folder} {
    with_output_to_variable latency {report_clock_latency -scenes slow -digits 1}
    if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $latency -> earliest latest]} {
        error "clock: no latency found at the slow corner"
    }
    set report $folder/clock.rpt
    set file [open $report w]
    puts $file [format "insertion at slow: mean %.1f ps, earliest %.1f ps, latest %.1f ps, budget %d ps" \
        [mean_clock_arrival clk slow] $earliest $latest $::insertion_budget]
    close $file
    report_clock_latency -scenes slow -digits 1 >> $report
    report_clock_latency -scenes fast -digits 1 >> $report
    report_clock_skew -setup -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    if {$latest > $::insertion_budget} {
        error "clock: the latest register is reached after $latest ps, over the budget of $::insertion_budget ps"
    }
}
