source flow/top/config.tcl
source flow/top/reports.tcl

# DESIGN
# The macro has a typical view only, which both corners read.
define_corners slow fast
foreach library [concat $slow_libraries [list $regfile_library $tile_library]] {
    read_liberty -corner slow $library
}
foreach library [concat $fast_libraries [list $regfile_library $tile_fast_library]] {
    read_liberty -corner fast $library
}
read_db $build_folder/place/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl

# SETTINGS
set_dont_use $dont_use_cells
unset_dont_use [list $trunk_buffer $clock_buffer]
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN ENABLE
# Left free for its buffer tree.
# Its setup is cut in these sessions, which time the functional constraints alone. They give it the
# bus budget of 380 ps at 941 ps, which a net from the southwest corner to every tile's pin need not
# meet, because sign-off holds it at 0 in the functional mode and times it in the shift mode against
# 10 ns, with 2 ns of input delay. Its hold stays timed here, from the same minimum delay of 0 as in
# the shift mode, so that repair sees it.
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

# GEOMETRY
set db [ord::get_db]
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile(\d+)} [$inst getName] -> index]} {
        dict set tiles $index $inst
    }
}
set spine_bottom [expr {[[[dict get $tiles $tile_columns] getBBox] yMax] / $microns}]
set spine_top [expr {[[[dict get $tiles 0] getBBox] yMin] / $microns}]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set tap_x {}
for {set column 0} {$column < $tile_columns} {incr column} {
    lappend tap_x [expr {[[[[dict get $tiles $column] findITerm clk] getBBox] xCenter] / $microns}]
}
set strip_x [expr {[[[dict get $tiles 0] getBBox] xMin] / 2 / $microns}]

# FENCES
# The strips' regions kept the spine's logic out of them during placement. Kept any longer, they
# would keep out the tree's buffers and the repairs' buffers too, so they are dissolved here.
# Legalization moves the placed cells only locally.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked apart from the registers
# that feed them, so their clock pins are taken off until the register tree stands.
set regfile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $regfile_master} {
        foreach pin $regfile_clock_pins {
            set iterm [$inst findITerm $pin]
            lappend regfile_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $regfile_pins] macro clock pins taken off clk"

# TRUNK CELLS
# Trunk buffers are placed by hand, with no wire between two of them longer than trunk_step, and
# the later steps leave them as they are.
proc trunk_buffer {name point input} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round([lindex $point 0] * $microns)}] [expr {round([lindex $point 1] * $microns)}]
    $buffer setPlacementStatus PLACED
    lappend ::trunk_cells $name
    return $output
}

proc trunk_leg {name from to input} {
    lassign $from x0 y0
    lassign $to x1 y1
    set stages [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_step)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set point [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        set input [trunk_buffer [expr {$stage < $stages ? "${name}_$stage" : $name}] $point $input]
    }
    return $input
}

# CLOCK TRUNK
# The root buffer stands beside the clk pin at the southwest corner. The trunk runs north through
# the west strip to the spine, east along the spine to its centre, and back out through one branch
# for each half to a tap at each column, so every tap lies behind the same number of buffers and
# the same length of wire. Each tap sits on the spine between the clk pins of its two tiles.
set trunk_cells {}
set clock_net [$block findNet clk]
set pin_box [[$block findBTerm clk] getBBox]
set pin_point [list [expr {[$pin_box xCenter] / $microns}] [expr {[$pin_box yCenter] / $microns}]]
set root [trunk_buffer clk_root $pin_point $clock_net]
set corner [list $strip_x $spine_y]
set centre [list [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}] $spine_y]
set trunk [trunk_leg clk_corner $pin_point $corner $root]
set trunk [trunk_leg clk_centre $corner $centre $trunk]
set taps {}
for {set column 0} {$column < $tile_columns} {incr column 2} {
    set branch [list [expr {([lindex $tap_x $column] + [lindex $tap_x [expr {$column + 1}]]) / 2}] $spine_y]
    set branch_net [trunk_leg clk_branch$column $centre $branch $trunk]
    foreach side {0 1} {
        set tap_column [expr {$column + $side}]
        lappend taps [trunk_leg clk_tap$tap_column $branch [list [lindex $tap_x $tap_column] $spine_y] $branch_net]
    }
}
puts "cts: trunk of [llength $trunk_cells] buffers to [llength $taps] taps"

# SINKS BY COLUMN
# Each tap drives the clk pins of its column's two tiles and the top's registers and clock gates
# nearest to it. The strips' registers take the end columns' taps, so they share the spine tree.
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clk_root"} {
        continue
    }
    if {[regexp {^u_tile(\d+)$} [$inst getName] -> index]} {
        set column [expr {$index % $tile_columns}]
    } else {
        set x [expr {[[$inst getBBox] xCenter] / $microns}]
        set column 0
        for {set candidate 1} {$candidate < $tile_columns} {incr candidate} {
            if {abs($x - [lindex $tap_x $candidate]) < abs($x - [lindex $tap_x $column])} {
                set column $candidate
            }
        }
    }
    $iterm disconnect
    $iterm connect [lindex $taps $column]
    incr moved
}
puts "cts: $moved clk sinks moved to the taps"

# REGISTER-PORT CLOCK
# reg_clk serves the register block beside its pin, and gets a root buffer there too.
set register_clock_net [$block findNet reg_clk]
set register_pin_box [[$block findBTerm reg_clk] getBBox]
set register_root [trunk_buffer reg_clk_root [list [expr {[$register_pin_box xCenter] / $microns}] \
    [expr {[$register_pin_box yCenter] / $microns}]] $register_clock_net]
foreach iterm [$register_clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "reg_clk_root"} {
        $iterm disconnect
        $iterm connect $register_root
    }
}

# TRUNK PLACEMENT
# The trunk buffers take legal sites near their points, then stay fixed.
detailed_placement
foreach name $trunk_cells {
    set buffer [$block findInst $name]
    $buffer setPlacementStatus FIRM
    set_dont_touch $name
    set output [[$buffer findITerm Y] getNet]
    if {$output ni $taps && $output ne $register_root} {
        set_dont_touch [$output getName]
    }
    puts [format "cts: %-16s at %7.2f %7.2f" $name [expr {[[$buffer getBBox] xMin] / $microns}] [expr {[[$buffer getBBox] yMin] / $microns}]]
}

# CLOCK TREE
# The trees behind the clock gates are built first. The taps' trees are then built with each gate
# as a sink whose own tree is counted, so gated and free registers are balanced, and the tile pins
# count with the insertion delay of the tile's view, so the top's registers are balanced to the
# tile's. Built in one call, the gates' trees would hang below a balanced tap tree and reach their
# registers over 100 ps late. The second call sizes the first call's buffers again.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tap_nets [lmap net [concat $taps [list $register_root]] {$net getName}]
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition -clock_path $clock_slew_limit [all_clocks]
set cts_arguments [list -root_buf $clock_buffer -buf_list $clock_buffer -apply_ndr none]
stage_hook cts
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_arguments
clock_tree_synthesis -clk_nets $tap_nets {*}$cts_arguments

# MACROS ON THE REGISTER TREE
# Each macro is clocked from the leaf level of the register tree nearest its clock pins, outside
# any clock gate, since the delay line is written and read every cycle. Its two clock pins load
# a leaf with 50 fF, which would make that leaf 80 ps late, so each clock pin of the macro gets a
# buffer of its own beside the leaf's buffer, driven by the same net.
proc register_leaves {roots} {
    set leaves {}
    set nets $roots
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && $net ni $leaves} {
                lappend leaves $net
            }
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set leaves [register_leaves $taps]
foreach inst [lsort -unique [lmap iterm $regfile_pins {$iterm getInst}]] {
    set pin_box [[$inst findITerm [lindex $regfile_clock_pins 0]] getBBox]
    set nearest ""
    set least ""
    foreach leaf $leaves {
        set driver [[net_driver $leaf] getBBox]
        set distance [expr {abs([$driver xCenter] - [$pin_box xCenter]) + abs([$driver yCenter] - [$pin_box yCenter])}]
        if {$least eq "" || $distance < $least} {
            set least $distance
            set nearest $leaf
        }
    }
    regexp {\[(\d+)\\?\]} [$inst getName] -> number
    set parent [[[net_driver $nearest] findITerm A] getNet]
    # The write clock gets a buffer of its own, so that it can be clocked ahead of the write data
    # (Planned skew) while the read clock stays with the leaf.
    foreach pin $regfile_clock_pins {
        set name [expr {$pin eq $regfile_write_clock_pin ? "regfile_write_clock_$number" : "regfile_clock_$number"}]
        set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        [$inst findITerm $pin] connect $net
        $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
        $buffer setPlacementStatus PLACED
    }
    puts [format "cts: macro %s beside %s, %.1f um away" $number [$nearest getName] [expr {$least / $microns}]]
}
detailed_placement

# PORT BUDGETS
# Port delays count from the mean arrival at the registers, which exists only once the tree is
# built, so the constraints are read again. The scan enable is freed again, with its setup cut as
# above.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]

estimate_parasitics -placement

# PLANNED SKEW
# The tree builder balances every sink to the mean. Three groups are clocked ahead of it on purpose
# (plan, Clocks and resets, Planned skew), each by moving its clock gates or clock buffers to an
# earlier net of the built tree. Targets are early arrivals at the fast corner, where hold binds.
source flow/top/skew.tcl
set ancestries_before [sink_ancestries]
set candidates [tree_nets]
set register_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend register_pins [get_full_name $pin]
    }
}
set register_mean [mean_of [lmap pin $register_pins {pin_arrival $pin early}]]
puts [format "skew: register mean %.1f ps early at the fast corner" $register_mean]

# Input registers: those that the eq_ ports reach. Each is moved through the clock gate that clocks
# it, if the gate clocks input registers alone, else by its own clock pin.
proc clock_source_iterm {register_iterm} {
    set net [$register_iterm getNet]
    while 1 {
        set driver [net_driver_iterm $net]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {![string match clkbuf_* [$inst getName]]} {
            return $register_iterm
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc plan_sinks {register_names} {
    set block [ord::get_db_block]
    set sinks {}
    foreach name $register_names {
        set iterm [[$block findInst $name] findITerm CLK]
        set source [clock_source_iterm $iterm]
        dict set sinks [iterm_name $source] $source
    }
    # A gate that also clocks registers outside the group stays where it is, and its group's
    # registers are moved one by one.
    set chosen {}
    dict for {name source} $sinks {
        set registers [sink_registers $source]
        set outside 0
        foreach register $registers {
            if {[string map {\\ {}} [[$register getInst] getName]] ni $register_names} {
                incr outside
            }
        }
        if {$outside} {
            foreach register $registers {
                if {[string map {\\ {}} [[$register getInst] getName]] in $register_names} {
                    dict set chosen [iterm_name $register] $register
                }
            }
        } else {
            dict set chosen $name $source
        }
    }
    return $chosen
}

# Moves each sink so that the mean early arrival of its registers reaches its target (a dict of
# sink name to {iterm target}). The wire to the new net and the new slews move the arrival too, so
# each sink is measured again and moved by what it missed, for up to skew_passes passes.
proc plan_group {label sinks reach} {
    for {set pass 1} {$pass <= $::skew_passes} {incr pass} {
        set misses {}
        set moved 0
        dict for {name entry} $sinks {
            lassign $entry sink target
            set registers [lmap register [sink_registers $sink] {iterm_name $register}]
            set miss [expr {[mean_of [lmap register $registers {pin_arrival $register early}]] - $target}]
            lappend misses [expr {abs($miss)}]
            if {abs($miss) <= $::skew_tolerance} {
                continue
            }
            set net_arrival [pin_arrival [iterm_name [net_driver_iterm [$sink getNet]]] early]
            if {[hang_sink $sink [expr {$net_arrival - $miss}] $reach $::candidates] ne ""} {
                incr moved
            }
        }
        estimate_parasitics -placement
        puts [format "skew: %s, pass %d: %d of %d sinks moved, worst miss before the pass %.1f ps" \
            $label $pass $moved [dict size $sinks] [tcl::mathfunc::max {*}$misses]]
        if {!$moved} {
            break
        }
    }
    set misses {}
    dict for {name entry} $sinks {
        lassign $entry sink target
        set registers [lmap register [sink_registers $sink] {iterm_name $register}]
        set miss [expr {[mean_of [lmap register $registers {pin_arrival $register early}]] - $target}]
        lappend misses $miss
        puts [format "skew:   %s: %d registers, aim %.1f ps, miss %+.1f ps" $name [llength $registers] $target $miss]
    }
    puts [format "skew: %s reached the aim within %+.1f to %+.1f ps" $label [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
}

proc with_target {sinks target} {
    set entries {}
    dict for {name sink} $sinks {
        dict set entries $name [list $sink $target]
    }
    return $entries
}

# Registers that a set of start points reaches in one step, found by their data pins.
proc registers_reached {from} {
    set registers {}
    foreach pin [get_fanout -from $from -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && [get_property $pin lib_pin_name] eq "D"} {
            lappend registers [get_full_name $cell]
        }
    }
    return [lsort -unique $registers]
}

set input_registers [registers_reached [get_ports eq_*]]
plan_group "input registers" [with_target [plan_sinks $input_registers] [expr {$register_mean - $input_lead}]] $skew_reach

# The feeder stage after the input registers is clocked half as far ahead, so that the short paths
# from the input registers into it keep their hold.
set feeder_registers {}
set input_outputs [lmap name $input_registers {get_pins "[[[ord::get_db_block] findInst $name] getName]/QN"}]
foreach register [registers_reached $input_outputs] {
    if {$register ni $input_registers} {
        lappend feeder_registers $register
    }
}
if {$feeder_lead > 0} {
    plan_group "first feeders" [with_target [plan_sinks $feeder_registers] [expr {$register_mean - $feeder_lead}]] $skew_reach
}

# Macros: each macro's write clock buffer is moved so that the write is clocked ahead of the
# earliest register that writes it. The read clock stays on its leaf, so the read data keeps the
# timing that the tile's input budgets were derived from.
set block [ord::get_db_block]
set macro_sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile_master} {
        continue
    }
    set writers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $regfile_clock_pins && [$iterm getNet] ne "NULL"} {
            foreach start [get_fanin -to [get_pins [iterm_name $iterm]] -startpoints_only] {
                if {[get_property $start is_register_clock]} {
                    lappend writers [pin_arrival [get_full_name $start] early]
                }
            }
        }
    }
    set buffer [net_driver_iterm [[$inst findITerm $regfile_write_clock_pin] getNet]]
    dict set macro_sinks [iterm_name [[$buffer getInst] findITerm A]] \
        [list [[$buffer getInst] findITerm A] [expr {[tcl::mathfunc::min {*}$writers] - $macro_lead}]]
}
plan_group "macros" $macro_sinks $skew_reach

# The moves may change which buffers clock a sink, never its clock or the gates above it.
set changed 0
dict for {pin ancestry} [sink_ancestries] {
    if {![dict exists $ancestries_before $pin] || [dict get $ancestries_before $pin] ne $ancestry} {
        puts "skew: $pin is gated or clocked otherwise than before: $ancestry"
        incr changed
    }
}
if {$changed} {
    error "skew: $changed clock sinks changed their clock or their gates"
}

# The top's registers and macro pins, late at the slow corner, must still lie within the skew
# budget over both levels; the tile's registers lie inside the top's range.
set late {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] ne $tile_master} {
        lappend late [get_property $pin arrival_max_rise]
    }
}
set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
puts [format "skew: top registers and macros %.1f to %.1f ps late at the slow corner, spread %.1f ps" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $spread]
if {$spread > $skew_limit} {
    error "skew: the planned skew spreads the top's clock pins over $spread ps, beyond $skew_limit ps"
}

# SCAN ORDER BY LEAF
# The chains are stitched again now that each flop's clock leaf and its arrival are known (plan, Test).
source flow/top/scan.tcl
restitch_by_leaf $scan_chains $scan_hop_allowance
estimate_parasitics -placement

# The port delays count from the register nearest the mean, which may have moved: read them again.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]
set moved_pins [lmap pin [get_fanout -from [get_ports eq_*] -endpoints_only] {expr {[get_property $pin lib_pin_name] eq "D" ? [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]] : [continue]}}]
puts [format "skew: input registers now %.1f ps early on average, register mean %.1f ps" \
    [mean_of [lmap pin $moved_pins {pin_arrival $pin early}]] [mean_of [lmap pin $register_pins {pin_arrival $pin early}]]]

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build_folder/cts/$design.odb
write_def $build_folder/cts/$design.def

# REPORTS
report_stage $build_folder/cts {slow fast}
report_top_clock $build_folder/cts
report_cts -out_file $build_folder/cts/tree.rpt
