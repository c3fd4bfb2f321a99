# The checks that stop the flow after placement: every endpoint constrained, every constraint
# matched, every macro legal and every supply pin connected. Read from the placed DEF so that the
# open timer runs them. Arguments come from the environment: CHECK_CONFIG, CHECK_DEF.

source $::env(CHECK_CONFIG)
set errors 0

# DESIGN
read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef [expr {[info exists macro_lefs] ? $macro_lefs : {}}] {
    read_lef $lef
}
foreach library $slow_libraries {
    read_liberty $library
}
foreach library [expr {[info exists macro_libraries] ? $macro_libraries : {}}] {
    read_liberty $library
}
read_def $::env(CHECK_DEF)
read_sdc $func_sdc

# CONSTRAINED ENDPOINTS
# check_setup returns 1 when it finds nothing to report.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops]} {
    puts "FAIL: check_setup reports unconstrained endpoints, unclocked registers or loops"
    incr errors
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isPlaced]} {
        puts "FAIL: macro [$inst getName] is not placed"
        incr errors
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL: macro [$inst getName] lies outside the die"
        incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "FAIL: macro [$inst getName] is off the manufacturing grid"
        incr errors
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            puts "FAIL: macros $name and $other overlap"
            incr errors
        }
    }
}
puts "macros checked: [llength $macros]"

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$pin getNet] eq "NULL"} {
            if {$open_supplies < 10} {
                puts "FAIL: supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    puts "FAIL: $open_supplies supply pins are not connected"
    incr errors
}

if {$errors} {
    puts "FLOW CHECKS FAIL: $errors"
    exit 1
}
puts "FLOW CHECKS PASS"
