# INPUTS
# A check whose inputs are missing fails, so it can never pass on what it did not read.
proc check_fail {message} {
    puts "FAIL $::check_name: $message"
    exit 1
}

set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set folder $::env(CHECK_FOLDER)
set check_name "views $design $mode $corner"
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set extra_libraries {}
if {[info exists ::env(CHECK_LIBERTY)]} {
    set extra_libraries $::env(CHECK_LIBERTY)
}
set timing_view $folder/${design}_$corner.lib
set abstract $folder/$design.lef
set netlist $folder/$design.v
set parasitics $folder/$design.spef
set constraints $folder/${design}_${mode}_$corner.sdc
foreach path [concat $extra_libraries [list $timing_view $abstract $netlist $parasitics $constraints]] {
    if {![file readable $path]} {
        check_fail "cannot read $path"
    }
}

# MESSAGES
# A warning or an error while a view is read fails the check. The lines go to the log as well.
proc read_clean {what command} {
    close [file tempfile log .log]
    log_begin $log
    set failed [catch {uplevel #0 $command} message]
    log_end
    set channel [open $log]
    set text [read $channel]
    close $channel
    file delete $log
    puts -nonewline $text
    if {$failed} {
        check_fail "$what: $message"
    }
    set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $messages]} {
        check_fail "$what: [llength $messages] messages, first: [lindex $messages 0]"
    }
}

# CELL LIBRARIES
# Every threshold flavour is read, as the layout may use any of them. Two releases of one fast
# library define the same cells, which is reported and harmless.
suppress_msg 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavor {LVT RVT SLVT} {
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${kit_corner}_nldm_2*.lib*]]
    if {$libraries eq ""} {
        check_fail "no $flavor library at $kit_corner"
    }
    foreach library $libraries {
        read_liberty $library
    }
}
foreach library $extra_libraries {
    read_liberty $library
}

# TIMING VIEW
read_clean "timing view" [list read_liberty $timing_view]
set view_cells [get_lib_cells -quiet ${design}_$corner/$design]
if {[llength $view_cells] != 1} {
    check_fail "$timing_view holds no cell $design in library ${design}_$corner"
}
set view_pins {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    dict set view_pins [get_full_name $pin] [get_property $pin direction]
}
foreach name [dict keys $view_pins] {
    if {[llength [dict filter $view_pins key "$name\\\[*"]]} {
        dict unset view_pins $name
    }
}

# NETLIST
read_verilog $netlist
link_design $design
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}

# ABSTRACT
# Supply pins have no port in the netlist.
set abstract_pins {}
set channel [open $abstract]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
        set direction ""
    } elseif {[info exists pin] && [regexp {^\s*DIRECTION (\S+) ;} $line -> direction]} {
        set direction [string tolower $direction]
    } elseif {[info exists pin] && [regexp {^\s*USE (POWER|GROUND) ;} $line]} {
        unset pin
    } elseif {[info exists pin] && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        if {$direction eq ""} {
            check_fail "abstract pin $pin has no direction"
        }
        dict set abstract_pins $pin $direction
        unset pin
    }
}
close $channel

# PIN MATCH
# The abstract and the timing view must name every port of the netlist with its direction, and no
# other pin.
proc compare_pins {what pins} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $::ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned $name
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $::ports $name]} {
            lappend extra $name
        }
    }
    foreach {message names} [list "ports missing in the $what" $missing "pins of the $what not in the netlist" $extra \
        "pins of the $what with another direction" $turned] {
        if {[llength $names]} {
            check_fail "[llength $names] $message, first [lindex $names 0]"
        }
    }
}
compare_pins abstract $abstract_pins
compare_pins "timing view" $view_pins

# CONSTRAINTS
# The SDC must read on its own, on the netlist with its parasitics, with no other file, and leave
# no input without a delay and no output without a requirement, apart from the ports that only a
# set_max_delay bounds, such as the resets.
read_spef $parasitics
set ::clock_tree_built 1
read_clean "standalone SDC" [list read_sdc $constraints]
if {![llength [all_clocks]]} {
    check_fail "$constraints defines no clock"
}
set channel [open $constraints]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|set|proc|namespace)\s.*$} $text line]} {
    check_fail "$constraints is not standalone: $line"
}
set bounded {}
foreach command [split [regsub -all {\\\n\s*} $text { }] \n] {
    if {![string match set_max_delay* $command]} {
        continue
    }
    foreach side {-from -to} {
        set at [string first " $side " $command]
        if {$at < 0} {
            continue
        }
        set objects [string range $command $at end]
        set next [string first " -" $objects 1]
        if {$next > 0} {
            set objects [string range $objects 0 $next]
        }
        lappend bounded {*}[lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $objects] {set name}]
    }
}
with_output_to_variable unchecked {check_setup -verbose -no_input_delay -no_output_delay}
set unconstrained {}
foreach line [split $unchecked \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $bounded} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    check_fail "[llength $unconstrained] ports without a delay, first [lindex $unconstrained 0]"
}

# SLACK
# Logged and not judged, since the parasitics are the router's own and no sign-off run times the
# typical corner.
puts "slack: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
puts "PASS $check_name: [dict size $ports] ports in the netlist, abstract and timing view, [llength [all_clocks]] clocks, SDC read clean"
