set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set check_name [expr {$mode eq "func" ? "flat" : "flat $mode"}]
set handoff_port_delays 1
source [file join [file dirname [info script]] timing_session.tcl]

# WORST PATHS
set slacks {}
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$ends eq ""} {
        check_fail "no $check path found"
    }
    dict set slacks $check [get_property [lindex $ends 0] slack]
    puts "\nWORST $check PATH"
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    puts "\nWORST $check ENDPOINTS"
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}

# SCAN ENABLE
# In the shift mode scan_en is an input like the others, so its tree to the SE pins of both levels
# must be timed for setup and hold.
set scan_figures ""
if {$mode eq "shift"} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -sort_by_slack]
        set slack [expr {$ends eq "" ? "INF" : [get_property [lindex $ends 0] slack]}]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            check_fail "scan_en reaches no timed $check endpoint"
        }
        append scan_figures [format ", scan_en %s %.1f ps" $check $slack]
        puts "\nWORST scan_en $check ENDPOINTS"
        report_checks -from [get_ports scan_en] -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    }
}

# TOTALS
with_output_to_variable totals {report_tns -digits 1}
regexp {tns max\s+(\S+)} $totals -> setup_tns

# VERDICT
set figures [format "WNS %.1f ps, TNS %s ps, hold WNS %.1f ps%s" [dict get $slacks setup] $setup_tns [dict get $slacks hold] $scan_figures]
if {$unannotated > 0} {
    check_fail "$unannotated loaded nets lack parasitics; $figures"
}
if {[dict get $slacks setup] < 0 || [dict get $slacks hold] < 0} {
    check_fail $figures
}
puts "PASS $check_name: $figures"
