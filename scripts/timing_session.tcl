source [file join [file dirname [info script]] libraries.tcl]
append check_name " $corner"

# INPUTS
# Every input is looked at before the long reads start.
if {![info exists ::env(CHECK_DESIGN)]} {
    check_fail "CHECK_DESIGN names no design"
}
set design $::env(CHECK_DESIGN)
set netlists [input_files CHECK_NETLISTS]
set sdc [input_files CHECK_SDC]
set spef [input_files CHECK_SPEF]
set tile_module cpr_tile
set tile_instances {}
foreach netlist $netlists {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -line "^\\s*$tile_module\\s+(\\S+)\\s*\\(" $text] {
        lappend tile_instances [string trimleft $name \\]
    }
}
if {$tile_instances ne ""} {
    set tile_spef [input_files CHECK_TILE_SPEF]
}

# HAND-OFF PORT DELAYS
# A hand-off SDC gives the top's port delays as plain numbers for one corner. Its header names
# the design and the corner, which must be this session's.
if {[info exists handoff_port_delays]} {
    set port_sdc [input_files CHECK_PORT_SDC]
} else {
    set port_sdc [optional_files CHECK_PORT_SDC]
}
set port_delays {}
set handoff_ports {}
if {$port_sdc ne ""} {
    set channel [open $port_sdc]
    set lines [split [read $channel] \n]
    close $channel
    if {![regexp {^# (\S+), \S+ mode, (\S+) corner} [lindex $lines 0] -> written_design written_corner]} {
        check_fail "$port_sdc does not begin with the design and corner of a hand-off SDC"
    }
    if {$written_design ne $design || $written_corner ne $corner} {
        check_fail "$port_sdc is written for $written_design at the $written_corner corner, not $design at $corner"
    }
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
            check_fail "a port delay in $port_sdc names no single port: $line"
        }
        lappend port_delays $line
        lappend handoff_ports $port
    }
    if {$port_delays eq ""} {
        check_fail "$port_sdc sets no port delay"
    }
    set handoff_ports [lsort -unique $handoff_ports]
}

# NETLISTS AND PARASITICS
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier $design

proc read_parasitics {} {
    read_spef $::spef
    foreach instance $::tile_instances {
        read_spef -path $instance $::tile_spef
    }
}
read_parasitics

# CONSTRAINTS
# The SDC places port delays at the mean clock arrival of the built tree, as sign-off does. Loads
# that it sets after the parasitics are timed wrongly until the SPEF is read again, so it is.
set ::clock_tree_built 1
if {$port_sdc eq ""} {
    read_sdc $sdc
} else {
    # Sign-off takes the mean over the top's own registers, but this session holds the tiles'
    # registers too, which moves the mean. The SDC's own port delays therefore only record their
    # ports, and the delays of the hand-off SDC, which the chip integrates with, take their place.
    set constrained_ports {}
    foreach command {set_input_delay set_output_delay} {
        rename $command sdc_$command
        proc $command {args} {
            foreach port [lindex $args end] {
                lappend ::constrained_ports [get_full_name $port]
            }
        }
    }
    read_sdc $sdc
    foreach command {set_input_delay set_output_delay} {
        rename $command {}
        rename sdc_$command $command
    }
    foreach line $port_delays {
        if {[catch $line message]} {
            check_fail "cannot apply $line: $message"
        }
    }

    # Both files must name the same ports, so that no port loses its delay or gains one.
    set constrained_ports [lsort -unique $constrained_ports]
    set only_sdc [lmap port $constrained_ports {expr {$port in $handoff_ports ? [continue] : $port}}]
    set only_handoff [lmap port $handoff_ports {expr {$port in $constrained_ports ? [continue] : $port}}]
    if {$only_sdc ne "" || $only_handoff ne ""} {
        check_fail "[llength $only_sdc] ports have a delay in $sdc only ([lrange $only_sdc 0 4]), [llength $only_handoff] in $port_sdc only ([lrange $only_handoff 0 4])"
    }
}
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# A driver without parasitics counts only where its net has loads, because synthesis leaves some
# adder outputs open.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [set pin [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads ne ""} {
            incr unannotated
        }
    }
}
puts "session: $design at the $corner corner, [llength $tile_instances] tile instances, $unannotated loaded nets without parasitics"
if {$port_sdc ne ""} {
    puts "session: [llength $port_delays] port delays on [llength $handoff_ports] ports from $port_sdc"
}
