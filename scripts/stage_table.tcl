set check_name stages
source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(CHECK_TABLE)]} {
    check_fail "CHECK_TABLE names no output file"
}

# LOOP STAGES
# Cycles are those of the block whose symbols the stage holds. The first phase set (cycles -3 to 0)
# carries the loop's correction to a block 14 cycles after the one whose error made it. Names
# without a divider are the top's own, and @lane stands for any lane of any tile.
set stages [string map [list @lane {(^|/)g_lane\[[0-9]+\]\.u_lane\.}] {
    -3 "base phases B1"                         {^u_feed_phase\.(g_column\[[0-9]+\]\.first_(base|freq)_held|ph1_valid)}
    -2 "tile phase inputs, first set"           {(^|/)first_(base|freq|valid)\[}
    -1 "lane phase, first set"                  {@lane(u_lane_phase\.first_phase|first_phase_valid)}
    0  "tile input, first sine and cosine"      {(^|/)symbol_(data|valid)\[|@laneu_first_sincos\.}
    1  "rotator products"                       {@lane(u_first_rotator\.(?!out_)|product_valid)}
    2  "rotator sums"                           {@lane(u_first_rotator\.out_|rotated_valid)}
    3  "slicer and detector products"           {@lane(u_phase_detector\.(?!error)|detector_valid)}
    4  "lane error"                             {@lane(u_phase_detector\.error|error_valid)}
    5  "tile error sum S"                       {(^|/)u_tile_sum\.}
    6  "tile error output"                      {(^|/)err_(sum|valid)}
    7  "capture of the eight S"                 {^u_reduce\.(g_capture|capture_valid)}
    8  "E"                                      {^u_reduce\.error_(sum|valid)}
    9  "P, D and O"                             {^u_loop_filter\.(proportional|integral_step|offset|loop_valid)}
    10 "acc, I, F, acc2 and F2"                 {^u_nco\.(phase|frequency)|^u_loop_filter\.integrator|^u_ffe\.(second_|block_valid)}
    11 "base phases B2"                         {^u_feed_phase\.(g_column\[[0-9]+\]\.second_(base|freq)_held|ph2_valid)}
    12 "tile phase inputs, second set"          {(^|/)second_(base|freq|valid)\[|^u_delay_line\.(read_pointer|address_valid)}
    13 "lane phase, second set; macro read"     {@lane(u_lane_phase\.second_phase|second_phase_valid)|^u_delay_line\.(g_macro|read_valid)}
    14 "second sine and cosine, delayed symbol" {@laneu_second_sincos\.|(^|/)delayed_(data|valid)\[}
    15 "second rotator products"                {@lane(u_second_rotator\.(?!out_)|second_product_valid)}
    16 "second rotator sums"                    {@lane(u_second_rotator\.out_|result_valid)}
    17 "tile output"                            {(^|/)out_(data\[|valid)}
}]

# ENDPOINTS
# Register data pins and the macros' inputs other than their clock, by instance. Scan inputs are left
# out, because a shift path belongs to no stage.
set endpoints {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SE SI}} {
        dict lappend endpoints [get_full_name [get_cells -of_objects $pin]] $pin
    }
}
foreach macro [get_cells -quiet -filter "is_macro == 1" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input && is_register_clock == 0"] {
        dict lappend endpoints [get_full_name $macro] $pin
    }
}

# WORST PATH INTO EACH STAGE
proc worst_path {pins delay} {
    set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$ends eq ""} {
        return {}
    }
    set path [lindex $ends 0]
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

set rows {}
foreach {cycle stage pattern} $stages {
    set pins {}
    set registers 0
    dict for {instance instance_pins} $endpoints {
        if {[regexp $pattern $instance]} {
            lappend pins {*}$instance_pins
            incr registers
        }
    }
    set setup {}
    set hold {}
    if {$pins ne ""} {
        set setup [worst_path $pins max]
        set hold [worst_path $pins min]
    }
    if {$setup eq "" || $hold eq ""} {
        lappend rows [list $cycle $stage $registers - - none none]
    } else {
        lassign $setup start end slack
        lappend rows [list $cycle $stage $registers $start $end [format %.1f $slack] [format %.1f [lindex $hold 2]]]
    }
}

# TABLE
set table [open $::env(CHECK_TABLE) w]
puts $table [join {cycle stage registers startpoint endpoint setup hold} \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table

puts [format "%5s  %-40s %9s %9s  %s" cycle stage setup hold "worst setup path"]
set failed {}
foreach row $rows {
    lassign $row cycle stage registers start end setup hold
    puts [format "%5s  %-40s %9s %9s  %s -> %s" $cycle $stage $setup $hold $start $end]
    if {$setup eq "none" || $setup < 0 || $hold < 0} {
        lappend failed $cycle
    }
}

# VERDICT
set figures "[llength $rows] stages, written to $::env(CHECK_TABLE)"
if {$unannotated > 0} {
    check_fail "$unannotated loaded nets lack parasitics; $figures"
}
if {$failed ne ""} {
    check_fail "stages at cycles [join $failed {, }] have no path or a negative slack; $figures"
}
puts "PASS $check_name: $figures"
