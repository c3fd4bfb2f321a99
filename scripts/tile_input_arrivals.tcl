set check_name "tile input arrivals"
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1

# TILE REFERENCE
# The tile's port budgets count from the mean clock arrival at its own registers, which a session
# of the tile alone gives. The top's session then reads the tile as its timing view of the corner.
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
# The top's own constraints of the mode are read, so that its derates are sign-off's, the macro's
# early read among them.
set top_netlist [input_files ARRIVAL_TOP_NETLIST]
set top_spef [input_files ARRIVAL_TOP_SPEF]
set top_sdc [input_files ARRIVAL_TOP_SDC]
read_verilog $top_netlist
link_design cpr
read_spef $top_spef
read_sdc $top_sdc
set_propagated_clock [all_clocks]

proc extreme {pin side} {
    set times {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            lappend times $value
        }
    }
    if {$times eq ""} {
        return ""
    }
    return [tcl::mathfunc::[dict get {min min max max} $side] {*}$times]
}

# ARRIVALS
# Each input is grouped by its name up to the bit index, and each group gives its earliest and
# latest arrival against the mean register clock of its own tile, early against the tile's early
# clock and late against its late one. The clock counts from its rising edge alone.
set groups {}
set group_pins {}
foreach tile [get_cells -filter "ref_name == cpr_tile" *] {
    set name [get_full_name $tile]
    set clock_pin [get_pins $name/clk]
    set clock_early [get_property $clock_pin arrival_min_rise]
    set clock_late [get_property $clock_pin arrival_max_rise]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} {
            continue
        }
        set early [extreme $pin min]
        set late [extreme $pin max]
        if {$early eq "" || $late eq ""} {
            puts "untimed: [get_full_name $pin]"
            continue
        }
        regsub {\[\d+\]$} $port {} group
        set earliest [expr {$early - $clock_early - $tile_mean}]
        set latest [expr {$late - $clock_late - $tile_mean}]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $earliest [get_full_name $pin] $latest [get_full_name $pin]]
        }
        lassign [dict get $groups $group] least least_pin most most_pin
        if {$earliest < $least || ![dict exists $group_pins $group]} {
            set least $earliest
            set least_pin [get_full_name $pin]
            dict set group_pins $group $pin
        }
        if {$latest > $most} {
            set most $latest
            set most_pin [get_full_name $pin]
        }
        dict set groups $group [list $least $least_pin $most $most_pin]
    }
}
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] least least_pin most most_pin
    puts [format "group %-10s earliest %7.1f ps (%s), latest %7.1f ps (%s) after the tile's mean register clock" \
        $group $least $least_pin $most $most_pin]
}

# MACRO READ
# The macro's read on the earliest dly_data path is shown against its underated delay, so that the
# record shows which derate the arrivals took.
if {[dict exists $groups dly_data]} {
    set pin [dict get $group_pins dly_data]
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $point_pin]
        if {$cell ne "" && [get_property $cell ref_name] eq "fakeregfile_64x64" && [get_property $point_pin direction] eq "output"} {
            set read_pin $point_pin
            set read_clock [get_pins -of_objects $cell -filter "lib_pin_name == rclk"]
            break
        }
    }
    if {![info exists read_pin]} {
        puts "macro read: the earliest dly_data path starts at no delay-line macro"
    } else {
        set read [expr {[extreme $read_pin min] - [get_property $read_clock arrival_min_rise]}]
        set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeregfile_64x64]
        set typical [expr {[extreme $read_pin min] - [get_property $read_clock arrival_min_rise]}]
        puts [format "macro read %.1f ps on the earliest dly_data path, %.3f of the view's %.1f ps (%s)" \
            $read [expr {$read / $typical}] $typical [get_full_name $read_pin]]
    }
}
