set check_name "tile input arrivals"
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1

# TILE REFERENCE
# The tile's port budgets count from the mean clock arrival at its own registers, which a session
# of the tile alone gives. The top's session then reads the tile as its fast timing view.
if {![info exists ::env(ARRIVAL_TILE_MEAN)]} {
    read_verilog [input_files ARRIVAL_TILE_NETLIST]
    link_design cpr_tile
    read_spef [input_files ARRIVAL_TILE_SPEF]
    read_sdc [input_files ARRIVAL_TILE_SDC]
    set_propagated_clock [all_clocks]
    puts [format "tile mean %.2f" [mean_clock_arrival clk]]
    exit 0
}
set tile_mean $::env(ARRIVAL_TILE_MEAN)

# TOP SESSION
set top_netlist [input_files ARRIVAL_TOP_NETLIST]
set top_spef [input_files ARRIVAL_TOP_SPEF]
set top_sdc [input_files ARRIVAL_TOP_SDC]
read_verilog $top_netlist
link_design cpr
read_spef $top_spef
read_sdc $top_sdc
set_propagated_clock [all_clocks]

proc earliest {pin} {
    set times {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_min_$edge]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            lappend times $value
        }
    }
    if {$times eq ""} {
        return ""
    }
    return [tcl::mathfunc::min {*}$times]
}

# ARRIVALS
# Each input is grouped by its name up to the bit index, and each group gives its earliest arrival
# against the mean register clock of its own tile.
set groups {}
foreach tile [get_cells -filter "ref_name == cpr_tile" *] {
    set name [get_full_name $tile]
    set clock_pin [get_pins $name/clk]
    set clock_early [earliest $clock_pin]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} {
            continue
        }
        set arrival [earliest $pin]
        if {$arrival eq ""} {
            puts "untimed: [get_full_name $pin]"
            continue
        }
        regsub {\[\d+\]$} $port {} group
        set budget [expr {$arrival - $clock_early - $tile_mean}]
        if {![dict exists $groups $group] || $budget < [lindex [dict get $groups $group] 0]} {
            dict set groups $group [list $budget [get_full_name $pin] $arrival $clock_early]
        }
    }
}
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] budget pin arrival clock_early
    puts [format "group %-10s earliest %7.1f ps after the tile's mean register clock (%s at %.1f ps, tile clk at %.1f ps)" \
        $group $budget $pin $arrival $clock_early]
}
