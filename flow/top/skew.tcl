# PLANNED SKEW
# Procedures that move a clock sink (a clock gate's clock pin, a register's clock pin or a macro's
# clock buffer) to another net of the built tree, chosen by its arrival, so that the sink is clocked
# ahead of the registers around it by a planned amount (plan, Clocks and resets). They read arrivals
# from the timer, so the clocks must be propagated and the parasitics estimated first.

# Early (fast corner) and late (slow corner) arrival in ps of a pin's rising clock edge.
proc pin_arrival {pin side} {
    return [get_property [get_pins $pin] [expr {$side eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock gates above a net, nearest first, and the port at its root. A sink may only move to a
# net with the same, or its registers would be gated by another enable or clocked by another clock.
proc clock_ancestry {net} {
    set gates {}
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        foreach bterm [$net getBTerms] {
            return [list $gates [$bterm getName]]
        }
        set driver [net_driver_iterm $net]
        if {$driver eq ""} {
            return [list $gates ""]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                return [list $gates ""]
            }
            set net [$input getNet]
        }
    }
    return [list $gates ""]
}

# Nets of the register tree that a sink may be moved to: those driven by the tree builder's buffers
# and the taps. The trunk above the taps and the macros' own buffers are left out.
proc tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver_iterm $net]
        if {$driver eq ""} {
            continue
        }
        set name [[$driver getInst] getName]
        if {[string match clkbuf_* $name] || [string match clk_tap* $name]} {
            set box [[$driver getInst] getBBox]
            lappend nets [list $net [iterm_name $driver] [$box xCenter] [$box yCenter] [clock_ancestry $net]]
        }
    }
    return $nets
}

# Moves one sink to the net whose early arrival, plus the sink's own delay below it, comes nearest
# to target (ps, early arrival at the fast corner), among nets whose driver lies within reach of
# the sink (um) and which arrive ahead of the sink itself, so that no net below the sink is taken.
# Returns the expected error.
proc hang_sink {iterm target reach candidates} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set present [$iterm getNet]
    set present_arrival [pin_arrival [iterm_name $iterm] early]
    set ancestry [clock_ancestry $present]
    set best ""
    set error ""
    foreach candidate $candidates {
        lassign $candidate net driver x y candidate_ancestry
        if {$candidate_ancestry ne $ancestry} {
            continue
        }
        set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($microns)}]
        if {$distance > $reach} {
            continue
        }
        set arrival [pin_arrival $driver early]
        if {$arrival >= $present_arrival - 1} {
            continue
        }
        set miss [expr {abs($arrival - $target)}]
        if {$error eq "" || $miss < $error} {
            set error $miss
            set best $net
        }
    }
    if {$best eq "" || $best eq $present} {
        return ""
    }
    $iterm disconnect
    $iterm connect $best
    return $error
}

# The register clock pins that a sink clocks: itself if it is one, else those behind a clock gate or
# buffer, found through the gate's and the buffers' outputs.
proc sink_registers {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master] || [$inst isBlock]} {
        return [list $iterm]
    }
    set registers {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend registers {*}[sink_registers $load]
            }
        }
    }
    return $registers
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Every sink's clock root and gates, by sink, to compare before and after the moves.
proc sink_ancestries {} {
    set ancestries {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] || [string match DFF* $master] || [$inst isBlock] || [string match ICG* $master]} {
                dict set ancestries [iterm_name $iterm] [clock_ancestry $net]
            }
        }
    }
    return $ancestries
}
