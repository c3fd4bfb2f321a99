source flow/tile/scan.tcl

# CHAIN ORDER
# The top's chains span the die, and their ports sit at the west end of the south edge. Each chain
# takes one band of its clock's flops, split by height, and runs east through the outer half of the
# band and back west through the inner half, so both its ends lie at the west strip. Within a leg
# the flops are taken in columns of column_width microns that alternate direction.
proc serpentine {located column_width eastward} {
    set step [expr {int($column_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set columns {}
    foreach member $located {
        dict lappend columns [expr {[lindex $member 1] / $step}] $member
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$eastward} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set members [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend order [lindex $member 0]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

proc loop_orders {insts chains column_width} {
    set centre [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
    set located {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend located [list $inst [$box xCenter] [$box yCenter] [expr {abs([$box yCenter] - $centre)}]]
    }
    set located [lsort -integer -decreasing -index 2 $located]
    set per_chain [expr {([llength $located] + $chains - 1) / $chains}]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $located [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set band [lsort -integer -decreasing -index 3 $band]
        set half [expr {[llength $band] / 2}]
        set outbound [serpentine [lrange $band 0 [expr {$half - 1}]] $column_width 1]
        set inbound [serpentine [lrange $band $half end] $column_width 0]
        lappend orders [concat $outbound $inbound]
    }
    return $orders
}

# STITCHING
# Each chain entry is {clock_port scan_in_port scan_out_port}, and chains on one clock share its
# flops. Each chain leaves through an AND with the scan enable, as in the tile. The RTL ties every
# scan output low, so its tie cell goes once no port uses it.
proc stitch_top_chains {chains {column_width 5.4} {first_stage_pattern *first_stage*}} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            dict lappend domains [clock_root [$inst findITerm CLK]] $inst
        }
    }
    set chains_by_clock {}
    foreach chain $chains {
        dict lappend chains_by_clock [lindex $chain 0] $chain
    }
    dict for {clock clock_chains} $chains_by_clock {
        if {![dict exists $domains $clock]} {
            error "scan: no scan flops on clock $clock"
        }
        set orders [loop_orders [dict get $domains $clock] [llength $clock_chains] $column_width]
        foreach chain $clock_chains order $orders {
            lassign $chain clock scan_in scan_out
            set order [keep_synchronizers $order $first_stage_pattern]
            set previous [[$block findBTerm $scan_in] getNet]
            foreach inst $order {
                set scan_input [$inst findITerm SI]
                $scan_input disconnect
                $scan_input connect $previous
                set previous [scan_output_net $inst]
            }
            set port [$block findBTerm $scan_out]
            set tied [$port getNet]
            $port disconnect
            $port connect [gate_scan_output $previous $scan_out]
            set loads [lmap term [$tied getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}]
            if {![llength $loads] && ![llength [$tied getBTerms]]} {
                foreach term [$tied getITerms] {
                    set tie [$term getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $tied
            }
            set first [lindex $order 0]
            set last [lindex $order end]
            puts [format "scan: chain %s to %s on %s, %d flops, from %s to %s" $scan_in $scan_out $clock \
                [llength $order] [[$first getBBox] xMin],[[$first getBBox] yMin] [[$last getBBox] xMin],[[$last getBBox] yMin]]
        }
    }
}

# ORDER BY CLOCK LEAF
# After the clock tree, each of the top's chains is stitched again through the same flops, one
# clock leaf at a time (a leaf is the net on the flops' clock pins, behind a clock gate's tree or
# not), so that a shift passes between leaves only at leaf ends. From each leaf the chain goes on to
# the nearest leaf that is clocked no more than hop_allowance ps later, early arrivals at the fast
# corner, so that the shift path's clock-to-output delay covers the step (plan, Test). Where no
# such leaf is left, it goes on to the earliest leaf left, and that step is counted as a late hop.
# Buffers that served only the old scan inputs go with them, and repair buffers the new wires.
proc inserted_buffer {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^(rebuffer|hold|load_slew|max_length|input|output)\d+$} $name] && [regexp {^(BUF|INV|HB)} $master]}]
}

# The scan flop or port that drives a scan input, through inserted buffers.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            return [list port $net]
        }
        set driver [net_driver_iterm $net]
        if {$driver eq ""} {
            error "scan: [iterm_name $iterm] has an undriven scan input"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return [list flop $inst]
        }
        if {![inserted_buffer $inst] || [regexp {^input\d+$} [$inst getName]]} {
            return [list port $net]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc chain_flops {scan_out} {
    set block [ord::get_db_block]
    set gate [[net_driver_iterm [[$block findBTerm $scan_out] getNet]] getInst]
    while {[inserted_buffer $gate]} {
        set gate [[net_driver_iterm [[$gate findITerm A] getNet]] getInst]
    }
    if {![string match *_gate [$gate getName]]} {
        error "scan: $scan_out is not driven through its output gate"
    }
    lassign [scan_source [$gate findITerm A]] kind inst
    set flops {}
    while {$kind eq "flop"} {
        set flops [linsert $flops 0 $inst]
        lassign [scan_source [$inst findITerm SI]] kind inst
    }
    # The last step ended at the scan input's own net, behind its port buffer.
    return [list $flops $inst $gate]
}

proc leaf_order {flops start_point hop_allowance} {
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set arrival {}
    dict for {leaf members} $leaves {
        dict set arrival $leaf [mean_of [lmap inst $members {pin_arrival "[$inst getName]/CLK" early}]]
    }
    set order {}
    set late_hops 0
    set point $start_point
    set current ""
    while {[dict size $leaves]} {
        # The next leaf: the nearest that the step allows, else the earliest left.
        set best ""
        set least ""
        dict for {leaf members} $leaves {
            if {$current ne "" && [dict get $arrival $leaf] > $current + $hop_allowance} {
                continue
            }
            foreach inst $members {
                set box [$inst getBBox]
                set distance [expr {abs([$box xCenter] - [lindex $point 0]) + abs([$box yCenter] - [lindex $point 1])}]
                if {$least eq "" || $distance < $least} {
                    set least $distance
                    set best $leaf
                }
            }
        }
        if {$best eq ""} {
            incr late_hops
            foreach leaf [dict keys $leaves] {
                if {$best eq "" || [dict get $arrival $leaf] < [dict get $arrival $best]} {
                    set best $leaf
                }
            }
        }
        # Within the leaf, nearest flop first.
        set members [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $members]} {
            set next ""
            set least ""
            foreach inst $members {
                set box [$inst getBBox]
                set distance [expr {abs([$box xCenter] - [lindex $point 0]) + abs([$box yCenter] - [lindex $point 1])}]
                if {$least eq "" || $distance < $least} {
                    set least $distance
                    set next $inst
                }
            }
            lappend order $next
            set members [lsearch -all -inline -not -exact $members $next]
            set box [$next getBBox]
            set point [list [$box xCenter] [$box yCenter]]
        }
        set current [dict get $arrival $best]
    }
    return [list $order $late_hops [llength [dict keys $arrival]]]
}

proc remove_dangling_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![inserted_buffer $inst] || [regexp {^(input|output)\d+$} [$inst getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc restitch_by_leaf {chains hop_allowance {first_stage_pattern *first_stage*}} {
    set block [ord::get_db_block]
    foreach chain $chains {
        lassign $chain clock scan_in scan_out
        lassign [chain_flops $scan_out] flops input_net gate
        set pin [[$block findBTerm $scan_in] getBBox]
        lassign [leaf_order $flops [list [$pin xCenter] [$pin yCenter]] $hop_allowance] order late_hops leaves
        set order [keep_synchronizers $order $first_stage_pattern]
        if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
            error "scan: chain $scan_in lost or repeated flops in its new order"
        }
        set previous $input_net
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [scan_output_net $inst]
        }
        set chain_input [$gate findITerm A]
        $chain_input disconnect
        $chain_input connect $previous
        puts "scan: chain $scan_in to $scan_out on $clock stitched again by leaf, [llength $order] flops in $leaves leaves, $late_hops late hops"
    }
    puts "scan: [remove_dangling_buffers] buffers of the old scan wires removed"
}
