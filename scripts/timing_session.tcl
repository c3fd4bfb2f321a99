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
read_sdc $sdc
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
