set check_name clock
source [file join [file dirname [info script]] timing_session.tcl]

set max_insertion 595.0                 ;# ps, late arrival at a register clock pin
set max_skew 100.0                      ;# ps, spread of those arrivals

# REGISTER ARRIVALS
# Clock gates are latches, so they are left out. The delay line's macros are registers of the
# specification's budget and count, both clock pins. Each arrival is the late one of the rising
# edge, so it carries the SDC's late derate.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {$arrivals eq ""} {
    check_fail "no register is clocked by clk"
}
set arrivals [lsort -real -index 0 $arrivals]

# BY LEVEL
# Registers inside a tile carry its instance name ahead of the first divider.
set groups {}
foreach entry $arrivals {
    lassign $entry arrival name
    set group $design
    if {[regexp {^([^/]+)/} $name -> instance] && $instance in $tile_instances} {
        set group $instance
    }
    dict lappend groups $group $arrival
}
puts [format "%-10s %10s %10s %10s" level registers "min (ps)" "max (ps)"]
dict for {group values} $groups {
    puts [format "%-10s %10d %10.1f %10.1f" $group [llength $values] [lindex $values 0] [lindex $values end]]
}

lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts "earliest: [format %.1f $earliest] ps at $earliest_pin"
puts "latest:   [format %.1f $latest] ps at $latest_pin"

# VERDICT
set figures [format "insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f) over %d registers" \
    $latest $max_insertion $skew $max_skew [llength $arrivals]]
if {$unclocked ne ""} {
    check_fail "[llength $unclocked] register clock pins have no arrival, such as [lindex $unclocked 0]; $figures"
}
if {$unannotated > 0} {
    check_fail "$unannotated loaded nets lack parasitics; $figures"
}
if {$latest > $max_insertion || $skew > $max_skew} {
    check_fail $figures
}
puts "PASS $check_name: $figures"
