set check_name fanout
source [file join [file dirname [info script]] libraries.tcl]

set max_sinks 16

# DESIGN
if {[info exists ::env(CHECK_DEF)]} {
    read_def [input_files CHECK_DEF]
} else {
    foreach netlist [input_files CHECK_NETLISTS] {
        read_verilog $netlist
    }
    link_design $::env(CHECK_DESIGN)
}
set design [[ord::get_db_block] getName]
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] $cell
}

proc registers_among {cells} {
    set found {}
    foreach cell $cells {
        if {[dict exists $::registers [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# PHASE BROADCAST
# In the tile, the registers behind the phase ports. At the top, the registers that drive the
# tiles' phase pins.
set phase_ports [get_ports -quiet -filter "direction == input" {ph1_* ph2_*}]
set broadcast {}
if {$phase_ports ne ""} {
    set broadcast [registers_among [get_fanout -from $phase_ports -endpoints_only -only_cells]]
}
set tile_phase_pins {}
foreach tile [get_cells -quiet -filter "ref_name == cpr_tile" *] {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        if {[regexp {/ph[12]_[a-z]+(\[[0-9]+\])?$} [get_full_name $pin]]} {
            lappend tile_phase_pins $pin
        }
    }
}
if {$tile_phase_pins ne ""} {
    lappend broadcast {*}[registers_among [get_fanin -to $tile_phase_pins -startpoints_only -only_cells]]
}

# LANE ENABLES
# Registers that reach a clock gate's inputs, and every valid flag of the pipelines. The gates' clock
# and test inputs trace back to ports alone, so all their inputs can be taken.
set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
set enables {}
if {$gates ne ""} {
    set enables [registers_among [get_fanin -to [get_pins -of_objects $gates -filter "direction == input"] -startpoints_only -only_cells]]
}
dict for {name cell} $registers {
    if {[string match *valid* $name]} {
        lappend enables $cell
    }
}

# SINKS
# Sinks are counted through buffers and inverters, because repair may split a net without cloning
# its driver.
proc count_sinks {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return 0
    }
    set sinks [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                incr sinks [count_sinks $output]
            }
        } else {
            incr sinks
        }
    }
    return $sinks
}

set rows {}
foreach {group cells} [list broadcast $broadcast enable $enables] {
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $rows $name]} {
            continue
        }
        set loads 0
        set sinks 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            incr loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]]
            incr sinks [count_sinks $output]
        }
        dict set rows $name [list $sinks $loads $group]
    }
}

# REPORT
puts [format "%6s %6s  %-10s %s" sinks loads group register]
set ranked [lsort -integer -decreasing -index 1 [lmap {name row} $rows {list $name {*}$row}]]
foreach row $ranked {
    lassign $row name sinks loads group
    puts [format "%6d %6d  %-10s %s" $sinks $loads $group $name]
}

# VERDICT
if {$broadcast eq ""} {
    check_fail "$design: no phase broadcast register found"
}
if {$enables eq ""} {
    check_fail "$design: no lane enable register found"
}
lassign [lindex $ranked 0] worst_name worst_sinks
set over 0
foreach row $ranked {
    if {[lindex $row 1] > $max_sinks} {
        incr over
    }
}
set figures "$design: worst $worst_sinks sinks ($worst_name) over [llength $ranked] registers, at most $max_sinks"
if {$worst_sinks > $max_sinks} {
    check_fail "$over registers drive more than $max_sinks sinks; $figures"
}
puts "PASS $check_name: $figures"
