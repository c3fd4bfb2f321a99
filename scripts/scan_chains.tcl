# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# NETLIST
set netlists $::env(SCAN_NETLISTS)
set design $::env(SCAN_TOP)
set table $::env(SCAN_TABLE)
foreach netlist $netlists {
    if {![file exists $netlist]} {
        puts "FAIL scan chains: no netlist $netlist"
        exit 1
    }
    read_verilog $netlist
}
link_design $design
set block [ord::get_db_block]

# LINKS
# The elements that a net reaches through buffers and inverters alone: the SI pins of scan flops
# and the scan_out ports. Each comes with the parity of the inversions on the way.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The stitching ends each chain on an AND with the scan enable, named after its port, which
# passes the chain while scan_en is high.
proc is_output_gate {inst} {
    expr {[string match AND2* [[$inst getMaster] getName]] && [string match *scan_out*_gate [$inst getName]]}
}

proc scan_links {net {inverted 0}} {
    set links {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend links [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend links [list flop $inst $inverted]
        } elseif {[is_repeater $inst] || [is_output_gate $inst]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set flip [string match *INV* [[$inst getMaster] getName]]
                lappend links {*}[scan_links [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $links
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
if {![dict size $scan_flops]} {
    puts "FAIL scan chains: $design has no scan flops"
    exit 1
}

# CHAINS
# Each chain is followed from its scan_in bit. It must reach exactly one element at every step,
# meet no flop twice and end on the scan_out bit of the same index.
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set lengths {}
set inversions {}
set faults {}
foreach port $chain_ports {
    regexp {\[([0-9]+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set length 0
    set inverted 0
    while {1} {
        if {$net eq "NULL"} {
            lappend faults "chain $chain is open after $length flops"
            break
        }
        set links [scan_links $net]
        if {[llength $links] != 1} {
            lappend faults "chain $chain reaches [llength $links] elements from net [$net getName] after $length flops"
            break
        }
        lassign [lindex $links 0] kind element flip
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
            if {$element ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends on $element"
            }
            break
        }
        set name [$element getName]
        if {[dict get $scan_flops $name]} {
            lappend faults "chain $chain meets $name, which another chain already holds"
            break
        }
        dict set scan_flops $name 1
        incr length
        set inverted [expr {!$inverted}]
        set net [[$element findITerm QN] getNet]
    }
    lappend lengths $length
    lappend inversions $inverted
}

# COVERAGE
set unchained [lmap {name chained} $scan_flops {expr {$chained ? [continue] : $name}}]
if {[llength $unchained]} {
    lappend faults "[llength $unchained] scan flops are on no chain, such as [lindex $unchained 0]"
}
if {![llength $chain_ports]} {
    lappend faults "$design has no scan_in port"
}

# CHAIN TABLE
set total [tcl::mathop::+ {*}$lengths]
puts "scan chains: $design, [llength $chain_ports] chains, $total of [dict size $scan_flops] scan flops, lengths $lengths"
if {[llength $faults]} {
    foreach fault $faults {
        puts "scan chains: $fault"
    }
    puts "FAIL scan chains: [llength $faults] faults in $design"
    exit 1
}
set file [open $table w]
puts $file "// Written by scripts/scan_chains.tcl from [join $netlists {, }]"
puts $file "localparam int CHAINS = [llength $chain_ports];"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $file
