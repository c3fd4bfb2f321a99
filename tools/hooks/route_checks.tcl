# WIRING AND RULES
# Opens and dead ends by metal alone, then the router's rule check on the filled layout, whose
# report stays empty when no marker is found.
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_folder/drc_final.rpt
if {$wiring_faults != 0 || [file size $report_folder/drc_final.rpt] != 0} {
    error "route: $wiring_faults wiring faults, markers in $report_folder/drc_final.rpt"
}
