source flow/tile/config.tcl
source flow/tile/scan.tcl

# DESIGN
read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach library $slow_libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# CORE SIZE
# Flops are counted at the area of their scan twins, which replace them below.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}
foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set core_area [expr {$core_sites * [$site_master getWidth] * $core_rows * [$site_master getHeight] / double($microns) / $microns}]
puts [format "floorplan: cell area %.1f um2 with scan flops, %.1f%% of a core of %d rows of %d sites" \
    $cell_area [expr {100.0 * $cell_area / $core_area}] $core_rows $core_sites]

# OUTLINE AND ROWS
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $microns}]
set die_height [expr {double([$die yMax]) / $microns}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# PINS
# Every signal pin is on the north (spine) edge. Lanes run west to east, each with its symbol,
# delayed-symbol and output bits together. The clock is at the middle, with the first phase set,
# the reset, the scan inputs and the error sum to its west and the second phase set, the valid
# flags and the scan outputs to its east.
proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set lanes [expr {[llength [get_ports sym_data*]] / 14}]
set west_pins {}
set east_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_pins [concat [bus_bits sym_data [expr {14 * $lane}] 14] [bus_bits dly_data [expr {14 * $lane}] 14] [bus_bits out_data [expr {14 * $lane}] 14]]
    if {$lane < $lanes / 2} {
        lappend west_pins {*}$lane_pins
    } else {
        lappend east_pins {*}$lane_pins
    }
}
set west_centre [concat [bus_bits scan_in 0 2] scan_en rst_n sym_valid [bus_bits err_sum 0 13] err_valid ph1_valid [bus_bits ph1_base 0 16] [bus_bits ph1_freq 0 16]]
set east_centre [concat [bus_bits ph2_freq 0 16] [bus_bits ph2_base 0 16] ph2_valid dly_valid out_valid [bus_bits scan_out 0 2]]
set west_pins [concat $west_pins $west_centre]
set east_pins [concat $east_centre $east_pins]

set listed [concat $west_pins $east_pins clk]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $listed && [get_full_name $port] ni {VDD VSS}} {
        error "floorplan: port [get_full_name $port] has no place on the north edge"
    }
}

set track_pitch [expr {0.048 * $pin_track_step}]
set middle [expr {$die_width / 2}]
set edge_start [expr {$core_margin + $track_pitch}]
set edge_end [expr {$die_width - $core_margin - $track_pitch}]
set west_step [expr {($middle - $clock_pin_gap - $edge_start) / ([llength $west_pins] - 1)}]
set east_step [expr {($edge_end - $middle - $clock_pin_gap) / ([llength $east_pins] - 1)}]
if {min($west_step, $east_step) < $track_pitch} {
    error "floorplan: the north edge is too short for its pins"
}
place_pin -pin_name clk -layer $pin_layer -location [list $middle $die_height] -force_to_die_boundary
set position $edge_start
foreach port $west_pins {
    place_pin -pin_name $port -layer $pin_layer -location [list $position $die_height] -force_to_die_boundary
    set position [expr {$position + $west_step}]
}
set position [expr {$middle + $clock_pin_gap}]
foreach port $east_pins {
    place_pin -pin_name $port -layer $pin_layer -location [list $position $die_height] -force_to_die_boundary
    set position [expr {$position + $east_step}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# SCAN FLOPS
swap_scan_flops $scan_enable

# POWER GRID
# Rails on M1 and M2 under every row and M5 straps, which are also the supply pins. The top's
# mesh lands on the straps from above.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $signal_layers

write_db $build_folder/floorplan/$design.odb
write_def $build_folder/floorplan/$design.def
