source flow/tile/config.tcl
source flow/tile/scan.tcl

# DESIGN
foreach library $slow_libraries {
    read_liberty $library
}
read_db $build_folder/floorplan/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# SCAN ENABLE
# The enable is left free here, so that it gets a buffer tree and the shift paths are timed.
# Its setup is cut in these sessions, which time the functional constraints alone. Sign-off holds
# it at 0 in the functional mode and times it in the shift mode against 10 ns. Timed at 941 ps, its
# path through the AND gate to scan_out takes the budgets of both ports, and setup repair then takes
# back the hold buffers that the minimum delay of scan_en asks for on that path.
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

# SCAN CHAINS
global_placement -density $placement_density
stitch_scan_chains $scan_chains

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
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

# FANOUT
# Sinks of each register are counted through the buffers and inverters that repair added, and
# scan inputs are left out. The phase broadcast and the lane enables must stay at 16 or fewer.
proc register_sinks {net} {
    set sinks 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} {
            continue
        }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            incr sinks [register_sinks [[$cell findITerm Y] getNet]]
        } else {
            incr sinks
        }
    }
    return $sinks
}

set fanout {}
foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm QN]
    if {[$inst findITerm SI] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend fanout [list [register_sinks [$output getNet]] [$inst getName]]
    }
}
set report [open $report_folder/fanout.rpt w]
foreach entry [lsort -integer -decreasing -index 0 $fanout] {
    lassign $entry sinks name
    if {$sinks <= 16} {
        break
    }
    puts $report "$sinks $name"
}
close $report
