set check_name "timing groups"
source [file join [file dirname [info script]] timing_session.tcl]

# GROUPS
# Each group is a set of paths by where they start and end. Macro paths start or end at a pin of a
# delay-line macro, and crossings run from one clock to the other.
set registers [all_registers -edge_triggered]
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64"]
set groups [list \
    "register to register" [list -from $registers -to $registers] \
    "inputs" [list -from [all_inputs -no_clocks]] \
    "outputs" [list -to [all_outputs]]]
if {$macros ne ""} {
    lappend groups "from macros" [list -from $macros] "to macros" [list -to $macros]
}
set clocks [get_clocks *]
foreach from $clocks {
    foreach to $clocks {
        if {$from ne $to} {
            lappend groups "crossing [get_name $from] to [get_name $to]" \
                [list -from [get_clocks [get_name $from]] -to [get_clocks [get_name $to]]]
        }
    }
}

# WORST PATH OF EACH GROUP
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
puts [format "%-28s %-6s %10s  %s" group check "slack ps" "start -> end"]
set found 0
foreach {name arguments} $groups {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -sort_by_slack]
        if {$ends eq ""} {
            puts [format "%-28s %-6s %10s  %s" $name $check - "no constrained path"]
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if {$slack eq "INF" || $slack eq "inf"} {
            puts [format "%-28s %-6s %10s  %s" $name $check - "no constrained path"]
            continue
        }
        incr found
        puts [format "%-28s %-6s %10.1f  %s -> %s" $name $check $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# VERDICT
# The report only reads; a session that finds no path at all has read nothing.
if {$found == 0} {
    check_fail "$mode at the $corner corner: no constrained path in any group"
}
puts "PASS $check_name: $mode at the $corner corner, $found group figures"
