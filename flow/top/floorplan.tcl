source flow/top/config.tcl
source flow/top/scan.tcl

# DESIGN
read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $regfile_lef
read_lef $tile_lef
foreach library $slow_libraries {
    read_liberty $library
}
read_liberty $regfile_library
read_liberty $tile_library
read_verilog $netlist
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl

# ROW HEIGHT
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site_master getHeight]) / $microns}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# BLOCK SIZES
# The tile's outline comes from its abstract, so a new tile size moves everything below.
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $microns}]
set tile_height [expr {double([$tile getHeight]) / $microns}]
set regfile [$db findMaster $regfile_master]
set regfile_width [expr {double([$regfile getWidth]) / $microns}]
set regfile_height [expr {double([$regfile getHeight]) / $microns}]
puts [format "floorplan: tile %.3f x %.3f um, macro %.3f x %.3f um" $tile_width $tile_height $regfile_width $regfile_height]

# OUTLINE
# The spine holds one macro upright, with a halo to the macro and another to each tile row. The die
# is twice as wide as it is high. The columns take what the strips leave, up to the widest channel,
# and any rest widens the strips. Tiles and macros stand on whole steps, which keep them on the site
# grid and their pins on the routing tracks.
set spine_height [expr {ceil(($regfile_height + 4 * $block_halo + 2 * $spine_band) / $row_height) * $row_height}]
set die_height [expr {2 * $tile_height + $spine_height}]
set die_width [snap [expr {$die_aspect * $die_height}] $block_step_x]
set column_pitch [expr {($die_width - 2 * $strip_width - $tile_width) / ($tile_columns - 1)}]
set column_pitch [expr {floor(min($column_pitch, $tile_width + $channel_max) / $block_step_x) * $block_step_x}]
set channel [expr {$column_pitch - $tile_width}]
if {$channel < $channel_min} {
    error "floorplan: tiles of $tile_width um leave channels of $channel um"
}
set west_strip [snap [expr {($die_width - ($tile_columns - 1) * $column_pitch - $tile_width) / 2}] $block_step_x]
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine_height}]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, channels %.3f um, west strip %.3f um" \
    $die_width $die_height $spine_height $channel $west_strip]

# The core stops one row short of the north and south edges, where the tiles meet the die. Rows,
# rails and via stacks on the die edge would stand half a rail past the abstract's outline.
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# TILES
# Tiles 0 to 3 form the north row and 4 to 7 the south row, west to east. The tile's pins are all
# on its north edge, so the north row is mirrored about the x axis to face the spine. The tiles
# reach the die edge, past the core, so they are placed in the database directly.
foreach inst [instances_of $tile_master] {
    regexp {u_tile(\d+)} [$inst getName] -> index
    set x [expr {$west_strip + ($index % $tile_columns) * $column_pitch}]
    set y [expr {$index < $tile_columns ? $spine_top : 0}]
    $inst setOrient [expr {$index < $tile_columns ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
    $inst setPlacementStatus FIRM
}

# DELAY-LINE MACROS
# Macro m holds row bits 64m to 64m+63, and column c owns the bits of tiles c and c+4, in that
# order. A macro's bits are read off the tile pin that its first read-data bit drives, and the macro
# stands under the centre of the bits it holds, within the columns, so a macro shared by two
# columns straddles their channel.
# Even macros face east and odd ones west: each pair shares one pin channel, and the gaps between
# pairs, which no macro pins face, take the rest of the spine's logic.
set tile_bits [llength [lsearch -all [lmap term [$tile getMTerms] {$term getName}] {dly_data*}]]
set column_bits [expr {2 * $tile_bits}]
set regfile_bits [llength [lsearch -all [lmap term [$regfile getMTerms] {$term getName}] {rdata_out*}]]
set east_edge [expr {$west_strip + ($tile_columns - 1) * $column_pitch + $tile_width}]
set regfile_y [snap [expr {$spine_bottom + ($spine_height - $regfile_height) / 2}] $regfile_step_y]
foreach inst [instances_of $regfile_master] {
    set row_bit -1
    foreach load [[[$inst findITerm {rdata_out[0]}] getNet] getITerms] {
        set loaded [$load getInst]
        if {[$loaded getMaster] eq $tile && [regexp {dly_data\[(\d+)\]} [[$load getMTerm] getName] -> tile_bit]} {
            regexp {u_tile(\d+)} [$loaded getName] -> index
            set row_bit [expr {$column_bits * ($index % $tile_columns) + $tile_bit}]
            if {$index >= $tile_columns} {
                incr row_bit $tile_bits
            }
        }
    }
    if {$row_bit < 0 || $row_bit % $regfile_bits != 0} {
        error "floorplan: read data of [$inst getName] reaches no tile at a macro boundary"
    }
    set number [expr {$row_bit / $regfile_bits}]
    set last_bit [expr {min($row_bit + $regfile_bits, $tile_columns * $column_bits)}]
    set centre [expr {$west_strip - $channel / 2 + ($row_bit + $last_bit) / 2.0 / $column_bits * $column_pitch}]
    set west_limit [expr {ceil($west_strip / $block_step_x) * $block_step_x}]
    set east_limit [expr {floor(($east_edge - $regfile_width) / $block_step_x) * $block_step_x}]
    set x [expr {min(max([snap [expr {$centre - $regfile_width / 2}] $block_step_x], $west_limit), $east_limit)}]
    set orientation [expr {$number % 2 == 0 ? "MY" : "R0"}]
    puts [format "floorplan: macro %2d at %.3f %.3f %s, %s" $number $x $regfile_y $orientation [$inst getName]]
    place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation $orientation -exact
}

# CHANNELS
# The channels between tiles carry wires only. Each gets a placement blockage and loses its rows,
# so no tap or cell is put there.
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo
for {set column 1} {$column < $tile_columns} {incr column} {
    set x0 [expr {$west_strip + $column * $column_pitch - $channel}]
    set x1 [expr {$x0 + $channel}]
    create_blockage -region [list $x0 0 $x1 $spine_bottom]
    create_blockage -region [list $x0 $spine_top $x1 $die_height]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set in_channel [expr {[$box xMin] >= round(($x0 - $block_halo) * $microns) && [$box xMax] <= round(($x1 + $block_halo) * $microns)}]
        set in_tile_row [expr {[$box yMax] <= round($spine_bottom * $microns) || [$box yMin] >= round($spine_top * $microns)}]
        if {$in_channel && $in_tile_row} {
            odb::dbRow_destroy $row
        }
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $block_halo -halo_width_y $block_halo

# SCAN FLOPS
swap_scan_flops $scan_enable

# POWER GRID
source flow/top/power_grid.tcl

# SYMBOL BUS PINS
# Symbol k is at bits 14k to 14k+13. The north row's symbols enter on the northern half of the west
# edge and the south row's on the southern half, symbol 0 at the top, and the demapper bus mirrors
# this on the east edge. The valid pins sit at the spine centre, where the NCO takes eq_valid.
set bus_bits [llength [get_ports eq_data*]]
set half_bits [expr {$bus_bits / 2}]
set bus_pitch [expr {($die_height / 2 - 2 * $bus_edge_margin) / $half_bits}]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
    set y [expr {$die_height - $bus_edge_margin - ($bit + 0.5) * $bus_pitch}]
    if {$bit >= $half_bits} {
        set y [expr {$y - 2 * $bus_edge_margin}]
    }
    place_pin -pin_name "eq_data\[$bit\]" -layer $bus_pin_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "dm_data\[$bit\]" -layer $bus_pin_layer -location [list $die_width $y] -force_to_die_boundary
}
place_pin -pin_name eq_valid -layer $bus_pin_layer -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
place_pin -pin_name dm_valid -layer $bus_pin_layer -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary

# SOUTH PINS
# The clock enters at the west corner. The resets, the register port and scan share the rest of the
# west strip's south edge, under the register block and the reset synchronizers.
place_pin -pin_name clk -layer $south_pin_layer -location [list $clock_pin_x 0] -force_to_die_boundary
set south_pins [get_ports {rst_n reg_* scan_*}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {2 * $clock_pin_x}]-$west_strip
place_pins -hor_layers $bus_pin_layer -ver_layers $south_pin_layer

# STRIPS
# The west strip's south end holds the register block, every other register on reg_clk and the
# reset synchronizers, under the register port. The rest of the west strip holds the cells at the
# symbol bus pins (registers and clock gates, through any buffer or inverter), and the east strip
# those at the demapper bus pins. Each is a region whose group the placer keeps other cells out of,
# so the port buffers join these groups once they exist. Nothing else is bound: the placer keeps
# each column's feeders and the loop near their loads.
proc port_cells {pattern} {
    set block [ord::get_db_block]
    set nets [lmap port [get_ports $pattern] {[$block findBTerm [get_full_name $port]] getNet}]
    set cells {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isBlock] || [dict exists $cells $inst]} {
                continue
            }
            dict set cells $inst 1
            set signal_pins [lsearch -all -inline -not -regexp [lmap pin [$inst getITerms] {$pin getSigType}] {POWER|GROUND}]
            if {[llength $signal_pins] == 2 && [$inst findITerm CLK] eq "NULL"} {
                foreach pin [$inst getITerms] {
                    if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne $net} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
    return [dict keys $cells]
}

proc bind_to_region {name box insts} {
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}[lmap corner $box {expr {round($corner * $microns)}}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "floorplan: [llength $insts] cells bound to $name"
}

set register_cells [port_cells {rst_n reg_rst_n}]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match $register_block [$inst getName]] ||
        ($clock_pin ne "NULL" && ![$inst isBlock] && [clock_root $clock_pin] eq "reg_clk")} {
        lappend register_cells $inst
    }
}
bind_to_region register_block [list 0 0 $west_strip $register_block_height] [lsort -unique $register_cells]
bind_to_region west_strip [list 0 $register_block_height $west_strip $die_height] [port_cells {eq_*}]
bind_to_region east_strip [list $east_edge 0 $die_width $die_height] [port_cells {dm_*}]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $signal_layers

write_db $build_folder/floorplan/$design.odb
write_def $build_folder/floorplan/$design.def
