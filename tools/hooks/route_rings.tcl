# RINGS
# The router's wiring check names each net whose wires close a ring. Those nets lose their wires and
# are routed again, as the nets of markers are, so that the final check finds none.
log_begin $report_folder/wiring.log
check_wiring -verbose
log_end
set file [open $report_folder/wiring.log]
set ringed [lsort -unique [lmap {match name} [regexp -all -line -inline {^Loop (\S+) } [read $file]] {set name}]]
close $file
foreach name $ringed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $ringed]} {
    puts "route: [llength $ringed] nets routed again for rings"
    detailed_route -output_drc $report_folder/drc.rpt -top_routing_layer $top_routing_layer -verbose 1
}

# The router can close the same rings again on the second pass (ten clock leaf nets on one
# placement), so any that stand are opened where they close.
if {[llength $ringed]} {
    set remaining [finish_route]
    puts "route: $remaining markers or rings left after finish_route"
}
