# FLOP TWINS
# SDFHx1 to SDFHx3 behave as DFFHQNx1 to DFFHQNx3 while SE is low, with the same D, CLK and QN,
# so the swap keeps every functional connection. The scan flop adds SE and SI.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_${flavor}
    }
    return ""
}

# SWAP
# The twins differ in pin count, which swapMaster refuses, so each flop is rebuilt under its own
# name on the scan master with the same nets.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# CLOCK DOMAINS
# The root port of a clock pin, traced back through clock gates, buffers and inverters.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$inst findITerm A]
        }
        if {$clock_input eq "NULL"} {
            return ""
        }
        set iterm $clock_input
    }
}

# OUTPUT NET
proc scan_output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# CHAIN ORDER
# Flops are cut into one vertical strip per chain and taken in rows of band_height, alternating
# direction from row to row, so each link spans a few microns.
proc scan_order {insts strips band_height} {
    set located {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend located [list $inst [$box xCenter] [$box yCenter]]
    }
    set located [lsort -integer -index 1 $located]
    set per_strip [expr {([llength $located] + $strips - 1) / $strips}]
    set band [expr {int($band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set orders {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $located [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set rows {}
        foreach member $members {
            dict lappend rows [expr {-([lindex $member 2] / $band)}] $member
        }
        set order {}
        set eastward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set sorted [lsort -integer -index 1 [dict get $rows $row]]
            if {!$eastward} {
                set sorted [lreverse $sorted]
            }
            foreach member $sorted {
                lappend order [lindex $member 0]
            }
            set eastward [expr {!$eastward}]
        }
        lappend orders $order
    }
    return $orders
}

# SYNCHRONIZERS
# A synchronizer's first stage must feed its second stage and nothing else, so it is moved to sit
# right before the flop that its output reaches through buffers and inverters.
proc second_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        set forward "NULL"
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set loaded [$load getInst]
            if {[$loaded findITerm SI] ne "NULL"} {
                if {[[$load getMTerm] getName] eq "D"} {
                    return $loaded
                }
            } elseif {[$loaded findITerm Y] ne "NULL"} {
                set forward [[$loaded findITerm Y] getNet]
            }
        }
        set net $forward
    }
    error "scan: no second stage found after [$inst getName]"
}

proc keep_synchronizers {order first_stage_pattern} {
    foreach inst $order {
        if {![string match $first_stage_pattern [$inst getName]]} {
            continue
        }
        set next [second_stage $inst]
        set order [lsearch -all -inline -not -exact $order $inst]
        set place [lsearch -exact $order $next]
        if {$place < 0} {
            error "scan: [$next getName] is not in the chain of [$inst getName]"
        }
        set order [linsert $order $place $inst]
    }
    return $order
}

# OUTPUT GATE
# The last flop of a chain holds data without a reset, so its scan output is ANDed with the scan
# enable. The port then reads low in functional mode, as the RTL ties it, and is never unknown
# after reset.
proc gate_scan_output {chain_net scan_out} {
    set block [ord::get_db_block]
    set gate_name "[string map {[ _ ] {}} $scan_out]_gate"
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] $gate_name]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect [[$block findBTerm $::scan_enable] getNet]
    set output_net [odb::dbNet_create $block "${gate_name}_out"]
    [$gate findITerm Y] connect $output_net
    global_connect
    return $output_net
}

# STITCHING
# Each chain entry is {clock_port scan_in_port scan_out_port}. Chains on one clock share its flops.
# The RTL ties every scan output low, so its tie cell goes once no port uses it.
proc stitch_scan_chains {chains {first_stage_pattern *first_stage*} {band_height 5.4}} {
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
        set orders [scan_order [dict get $domains $clock] [llength $clock_chains] $band_height]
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
            puts "scan: chain $scan_in to $scan_out on $clock, [llength $order] flops"
        }
    }
}
