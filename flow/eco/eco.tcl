source flow/top/config.tcl
source flow/tile/reports.tcl
source flow/tile/scan.tcl

# DESIGN
# The top's final database, timed as its routing stage timed it.
set eco_folder $::env(ECO_BUILD)
set report_folder $eco_folder/final
define_corners slow fast
foreach library [concat $slow_libraries [list $regfile_library $tile_library]] {
    read_liberty -corner slow $library
}
foreach library [concat $fast_libraries [list $regfile_library $tile_fast_library]] {
    read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition -clock_path $clock_slew_limit [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# START
# Every cell of the start keeps its place; only the patch's cells are placed.
set start_cells {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
proc lock_start {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}
remove_fillers

# UPPER LAYERS
# The clock trunk and the tiles' scan inputs keep to the layers that the routing stage gave them.
set upper_layers M6-M7
set upper_nets [get_nets clk_*_out]
foreach pin [get_pins u_tile*/scan_in*] {
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        lappend upper_nets $net
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
        if {$driver eq "" || ![string match BUF* [get_property [get_lib_cells -of_objects $driver] name]]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
}
stage_hook global_route
global_route -start_incremental

# PATCH
# Lines of the patch: changed and added registers, the leaves of their cones and the cones' cells,
# all named as in the changed top's synthesized netlist.
set patch_lines {}
set file [open $eco_folder/patch/cpr.patch]
foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend patch_lines $line
    }
}
close $file

# Registers go by their name without synthesis's suffix. The database keeps the brackets of a
# name escaped, as the netlist wrote them.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "\$" $name] > 0 && [string match "SDFH*" [[$inst getMaster] getName]]} {
        dict set registers [lindex [split $name "\$"] 0] $inst
    }
}

proc patch_fail {text} {
    puts "FAIL eco: $text"
    exit 1
}

set new_cells {}
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# ADDED REGISTERS
# Each is the scan twin of the synthesized flop, under the synthesized name.
foreach line $patch_lines {
    if {[lindex $line 0] ne "added"} {
        continue
    }
    lassign $line - base name master - d_net - qn_net - clock
    set twin [scan_twin $master]
    if {$twin eq ""} {
        patch_fail "no scan twin of $master for $base"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] [layout_name $name]]
    dict set registers $base $inst
    dict set new_cells [$inst getName] $inst
    dict set added_clock $base $clock
}

# LEAVES
# A register leaf is its flop's output net. An input port is taken behind its input buffer, so
# the port's own load does not grow.
set leaf_nets {}
foreach line $patch_lines {
    if {[lindex $line 0] ne "leaf"} {
        continue
    }
    lassign $line - net_name kind first second third
    switch $kind {
        register {
            if {![dict exists $registers $first]} {
                patch_fail "no register $first in the layout"
            }
            set net [scan_output_net [dict get $registers $first]]
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL"} {
                patch_fail "no port $first in the layout"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
        pin {
            set inst [$block findInst [layout_name $first]]
            if {$inst eq "NULL" || [$inst findITerm $second] eq "NULL"} {
                patch_fail "no pin $first/$second in the layout"
            }
            set net [[$inst findITerm $second] getNet]
        }
        default {
            patch_fail "leaf $net_name of unknown kind $kind"
        }
    }
    if {$net eq "NULL"} {
        patch_fail "leaf $net_name has no net in the layout"
    }
    dict set leaf_nets $net_name $net
}

# The patch's other nets are new, under a prefix that no net of the layout has.
proc patch_net {name} {
    if {[dict exists $::leaf_nets $name]} {
        return [dict get $::leaf_nets $name]
    }
    set new_name "eco_net[string map {_ {}} $name]"
    set net [$::block findNet $new_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $new_name]
    }
    return $net
}

# CONE CELLS
foreach line $patch_lines {
    if {[lindex $line 0] ne "cell"} {
        continue
    }
    set name "eco_cell[string map {_ {}} [lindex $line 1]]"
    set master [[ord::get_db] findMaster [lindex $line 2]]
    if {$master eq "NULL"} {
        patch_fail "no master [lindex $line 2]"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set new_cells $name $inst
    foreach connection [lrange $line 3 end] {
        lassign [split $connection "="] pin net_name
        set net [patch_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# REGISTER INPUTS
# A changed register leaves its old input net, whose cone is swept below.
set old_nets {}
foreach line $patch_lines {
    switch [lindex $line 0] {
        changed {
            lassign $line - base - d_net
            set inst [dict get $registers $base]
            set d_pin [$inst findITerm D]
            lappend old_nets [$d_pin getNet]
            touch [$d_pin getNet]
            $d_pin disconnect
            $d_pin connect [patch_net $d_net]
        }
        added {
            lassign $line - base name - - d_net - qn_net
            set inst [dict get $registers $base]
            [$inst findITerm D] connect [patch_net $d_net]
            if {[dict exists $leaf_nets $qn_net]} {
                [$inst findITerm QN] connect [dict get $leaf_nets $qn_net]
            } else {
                [$inst findITerm QN] connect [patch_net $qn_net]
            }
            touch [[$inst findITerm QN] getNet]
        }
    }
}

# DEAD LOGIC
# Gates that now drive nothing are removed, back to the registers, ports and macros.
proc removable {inst} {
    set master [[$inst getMaster] getName]
    expr {![regexp {^(SDFH|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $master] && ![[$inst getMaster] isBlock]}
}
proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [has_load $net]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    foreach inst $drivers {
        if {![removable $inst]} {
            continue
        }
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm isInputSignal] && $input_net ne "NULL"} {
                lappend queue [$input_net getName]
                touch $input_net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, with the new cells among them
# taken at their last estimate, and is then legalized with every other cell locked.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}
set estimate {}
set core [$block getCoreArea]
dict for {name inst} $new_cells {
    dict set estimate $name [list [$core xCenter] [$core yCenter]]
}
for {set round 0} {$round < 20} {incr round} {
    dict for {name inst} $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $new_cells $other_name]} {
                    lassign [dict get $estimate $other_name] x y
                } else {
                    lassign [inst_center $other_inst] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        if {[llength $xs]} {
            dict set estimate $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
dict for {name inst} $new_cells {
    lassign [dict get $estimate $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# SCAN
# Each new flop joins the chain of its clock just ahead of the nearest flop of that clock, and
# takes that flop's clock leaf, scan enable and scan input. The clock is the synthesized one: a
# port, or a clock gate's output, reached through the tree's buffers and inverters alone, so that
# a flop behind a clock gate never lends its leaf to an ungated one.
proc clock_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return "port:[$bterm getName]"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            return "pin:[string map {\\ {}} [$inst getName]]:[[$driver getMTerm] getName]"
        }
        set iterm [$inst findITerm A]
    }
}
foreach line $patch_lines {
    if {[lindex $line 0] ne "added"} {
        continue
    }
    set base [lindex $line 1]
    set inst [dict get $registers $base]
    set clock [dict get $added_clock $base]
    lassign [inst_center $inst] x y
    set nearest ""
    set best 1e30
    dict for {other_base other} $registers {
        if {[dict exists $new_cells [$other getName]]} {
            continue
        }
        set si_net [[$other findITerm SI] getNet]
        if {$si_net eq "NULL" || [clock_source [$other findITerm CLK]] ne $clock} {
            continue
        }
        lassign [inst_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        patch_fail "no scan flop on $clock for $base"
    }
    foreach pin {CLK SE SI} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    [$nearest findITerm SI] disconnect
    [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]

    # The flop sits beside that flop, on the same clock leaf, and the legalizer finds it a site.
    set location [$nearest getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    puts "eco: $base joins the $clock chain ahead of [$nearest getName], [format %.1f [expr {$best / double($units)}]] um away"
}

lock_start
detailed_placement
unlock_start
global_connect

# GLOBAL ROUTE OF THE CHANGE
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $report_folder/patched {slow fast}

# REPAIR
# Repair works on the change alone: the start's cells and the nets that the patch did not touch are
# held, and the start's cells stay locked. Its wire estimates differ from the start's extracted
# wires, and left free it resized 1,900 cells of the start.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
lock_start
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
unlock_start
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $report_folder/global {slow fast}

# DETAILED ROUTE
detailed_route -output_drc $report_folder/drc.rpt -top_routing_layer $top_routing_layer -verbose 1
stage_hook eco_route
check_antennas -report_file $report_folder/antenna.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose
stage_hook route_checks

# RECORD OF THE CHANGE
set file [open $report_folder/removed.txt w]
foreach name [lsort $removed] {
    puts $file $name
}
close $file
set added_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added_cells
    } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        incr resized_cells
    }
}
puts "eco: [dict size $new_cells] patch cells, $added_cells cells added in all, [llength $removed] removed, $resized_cells resized"

# FINAL LAYOUT
write_db $report_folder/$design.odb
write_def $report_folder/$design.def
write_verilog -remove_cells $filler_cells $report_folder/$design.v
write_sdc $report_folder/$design.sdc
extract_parasitics -ext_model_file $extraction_rules
write_spef $report_folder/$design.spef
report_stage $report_folder {slow fast}
write_abstract_lef -bloat_occupied_layers $eco_folder/views/$design.lef
