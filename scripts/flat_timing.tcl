set check_name flat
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

# TOTALS
with_output_to_variable totals {report_tns -digits 1}
regexp {tns max\s+(\S+)} $totals -> setup_tns

# VERDICT
set figures [format "WNS %.1f ps, TNS %s ps, hold WNS %.1f ps" [dict get $slacks setup] $setup_tns [dict get $slacks hold]]
if {$unannotated > 0} {
    check_fail "$unannotated loaded nets lack parasitics; $figures"
}
if {[dict get $slacks setup] < 0 || [dict get $slacks hold] < 0} {
    check_fail $figures
}
puts "PASS $check_name: $figures"
