set check_name geometry
source [file join [file dirname [info script]] libraries.tcl]

set utilization_range {56.0 58.0}       ;# percent, the 58% target at most
set max_channel 12.0                    ;# um, between neighbouring tiles of a row
set outline_tolerance 0.001             ;# um
set die_aspect_range {1.98 2.02}        ;# width over height of the top's die

read_def [input_files CHECK_DEF]
set block [ord::get_db_block]
set design [$block getName]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# OUTLINE
# The outline is fixed at RTL freeze: CHECK_OUTLINE gives the frozen width and height in um, and the
# die must match them. A top's die must also be 2:1. Both verdicts come at the end, with the others.
if {![info exists ::env(CHECK_OUTLINE)] || [llength $::env(CHECK_OUTLINE)] != 2} {
    check_fail "CHECK_OUTLINE gives no frozen width and height"
}
lassign $::env(CHECK_OUTLINE) frozen_width frozen_height
set die [$block getDieArea]
set die_width [expr {[$die dx] / $microns}]
set die_height [expr {[$die dy] / $microns}]
set outline_faults {}
if {abs($die_width - $frozen_width) > $outline_tolerance || abs($die_height - $frozen_height) > $outline_tolerance} {
    lappend outline_faults [format "outline %.3f x %.3f um, frozen at %.3f x %.3f um" \
        $die_width $die_height $frozen_width $frozen_height]
}
set outline_figures [format "outline %.3f x %.3f um as frozen" $die_width $die_height]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cpr_tile"} {
        lappend tiles $inst
    }
}

# UTILIZATION
# Taps count with the cells, fill and decap cells do not.
if {$tiles eq ""} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $microns / $microns}]
    if {$core_area <= 0 || $cell_area <= 0} {
        check_fail "$design has no core or no cells"
    }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    lassign $utilization_range low high
    set figures [format "%s utilization %.1f%% (%.1f um2 of cells in %.1f um2 of core), within %.0f to %.0f%%" \
        $design $utilization $cell_area $core_area $low $high]
    if {$utilization < $low || $utilization > $high} {
        lappend outline_faults $figures
    }
    if {$outline_faults ne ""} {
        check_fail [join $outline_faults "; "]
    }
    puts "PASS $check_name: $figures, $outline_figures"
    exit 0
}

# CHANNELS
# Tiles of one row share their lower edge. Each channel is the gap between neighbours from west to
# east, and an overlap shows as a negative width.
set rows {}
foreach tile $tiles {
    set box [$tile getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$tile getName]]
}
puts [format "%-24s %10s" channel "width (um)"]
set widest {}
set failed 0
foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set width [expr {([lindex $east 0] - [lindex $west 1]) / $microns}]
        puts [format "%-24s %10.2f" "[lindex $west 2] - [lindex $east 2]" $width]
        if {$widest eq "" || $width > $widest} {
            set widest $width
        }
        if {$width > $max_channel || $width < 0} {
            incr failed
        }
    }
}
if {$widest eq ""} {
    check_fail "$design: no two tiles share a row"
}
set figures [format "%s: %d tiles in %d rows, widest channel %.2f um, at most %.0f um" \
    $design [llength $tiles] [dict size $rows] $widest $max_channel]
if {$failed > 0} {
    lappend outline_faults "$failed channels are wider than $max_channel um or overlap; $figures"
}
set aspect [expr {$die_width / $die_height}]
lassign $die_aspect_range low high
if {$aspect < $low || $aspect > $high} {
    lappend outline_faults [format "die aspect %.3f, within %.2f to %.2f" $aspect $low $high]
}
if {$outline_faults ne ""} {
    check_fail [join $outline_faults "; "]
}
puts [format "PASS %s: %s, %s, aspect %.3f" $check_name $figures $outline_figures $aspect]
