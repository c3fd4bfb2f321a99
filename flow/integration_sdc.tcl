set level $::env(VIEW_LEVEL)
source flow/$level/config.tcl
set build_folder $::env(VIEW_BUILD)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)

# LIBRARIES
# The top's settings list no typical libraries, so they are named after the slow ones. The
# delay-line macro has a typical view only, which serves every corner.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
if {[info exists ${corner}_libraries]} {
    set libraries [set ${corner}_libraries]
} else {
    set libraries [lmap library $slow_libraries {string map [list _SS_ _${kit_corner}_] $library}]
}
if {$design eq "cpr"} {
    lappend libraries $regfile_library $tile_views/cpr_tile_$corner.lib
}
foreach library $libraries {
    read_liberty $library
}

# DESIGN
# The constraints pick their reference registers from the arrivals that they see, so sign-off's
# parasitics of this corner come first. Loads that the constraints set are timed wrongly until the
# parasitics are read again.
set spef $::env(VIEW_SPEF)
read_db $build_folder/final/$design.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# MEAN CLOCK ARRIVAL
# Each port budget counts from the mean arrival of its clock at this level's rising-edge registers,
# midway between the early and the late arrival. Macros are no sinks of the tree and are left out.
set arrivals {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        error "integration SDC: no register has an arrival of $name"
    }
    dict set arrivals $name [list [format %.1f [expr {$total / $count}]] $count]
}

# PLAIN PORT DELAYS
# The timer writes the constraints flat. A port delay against a reference register becomes a delay
# against the clock pin, with that register's arrival added to an input delay and taken from an
# output delay. The timer reads the late arrival for a max delay and the early one for a min delay,
# so each side keeps its own value and the margin that the sign-off constraints give it.
set flat $output.flat
write_sdc $flat
set channel [open $flat]
set lines [split [read $channel] \n]
close $channel
file delete $flat

set reference_pattern { -reference_pin \[get_pins \{([^\}]+)\}\]}
set references {}
set constraints {}
foreach line $lines {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp $reference_pattern $line -> pin]} {
        lappend constraints $line
        continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) } $line -> direction delay]} {
        error "integration SDC: a reference pin outside a port delay: $line"
    }
    regsub $reference_pattern $line {} line
    regexp {^(\S+) \S+ (.*)$} $line -> command rest
    set sides [regexp -all -inline {(?: -)(min|max)(?= )} $line]
    if {![llength $sides]} {
        set sides {- min - max}
        set rest "-min $rest"
    }
    foreach {flag side} $sides {
        set arrival [get_property [get_pins $pin] arrival_${side}_rise]
        dict set references $pin $side [format %.1f $arrival]
        set plain [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        lappend constraints [format "%s %.1f %s" $command $plain [string map [list "-min " "-$side "] $rest]]
    }
}

# OUTPUT
set channel [open $output w]
puts $channel "# $design, $mode mode, $corner corner ($kit_corner), times in ps"
puts $channel "# Mean clock arrival at this block's registers. The chip's clock tree must reach the registers"
puts $channel "# that drive and take these ports at the same time:"
dict for {name arrival} $arrivals {
    lassign $arrival mean count
    puts $channel "#   $name mean arrival $mean ps over $count registers"
}
puts $channel "# Port delays count from the clock edge at the clock pin and include the arrival at the"
puts $channel "# reference register of the sign-off constraints, late for max and early for min:"
dict for {pin sides} $references {
    puts $channel "#   $pin early [dict get $sides min] ps, late [dict get $sides max] ps"
}
puts $channel [join $constraints \n]
close $channel
puts "integration SDC: $output, [llength $constraints] lines, mean arrivals $arrivals"
