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
