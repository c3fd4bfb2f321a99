# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set technology_lef $platform/lef/asap7_tech_1x_201209.lef
set threshold_flavors {LVT RVT SLVT}
set cell_lefs {}
set cell_gds {}
set filler_cells {}
set slow_libraries {}
set fast_libraries {}
foreach flavor $threshold_flavors {
    set tag [string map {VT {}} $flavor]
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
    lappend filler_cells FILLER_ASAP7_75t_${tag} FILLERxp5_ASAP7_75t_${tag}
    lappend slow_libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]]
    lappend fast_libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_FF_nldm_2*.lib*]]
}
set regfile_lef $platform/lef/fakeregfile_64x64.lef
set regfile_library $platform/lib/NLDM/fakeregfile_64x64.lib
set extraction_rules $platform/rcx_patterns.rules
set layer_map_tech $platform/KLayout/asap7.lyt
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# DESIGN
# The netlist, the tile's views and the build folder can be pointed elsewhere through the environment.
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set design cpr
set build_folder [setting TOP_BUILD build/cpr]
set netlist [setting TOP_NETLIST $build_folder/synth/cpr.v]
set tile_views [setting TILE_VIEWS build/cpr_tile/views]
set tile_lef $tile_views/cpr_tile.lef
set tile_library $tile_views/cpr_tile_slow.lib
set tile_fast_library $tile_views/cpr_tile_fast.lib
set tile_gds [setting TILE_GDS build/cpr_tile/final/cpr_tile.gds]
set func_sdc constraints/cpr_func.sdc
set tile_master cpr_tile
set regfile_master fakeregfile_64x64
set tile_columns 4
set scan_enable scan_en
# After the clock tree each chain passes between leaves only to one clocked at most this many ps
# later at the fast corner (plan, Test).
set scan_hop_allowance 10
set scan_chains {
    {clk scan_in[16] scan_out[16]}
    {clk scan_in[17] scan_out[17]}
    {reg_clk scan_in[18] scan_out[18]}
}

# FLOORPLAN
set die_aspect 2.0                 ;# width over height
set strip_width 12.0               ;# west and east strips
set channel_max 12.0
set channel_min 4.0
set block_halo 2.0                 ;# rows kept clear around tiles and macros
set spine_band 4.0                 ;# rows above and below the macros, for the spine's own wires
set block_step_x 0.432             ;# site width and M5 pitch both divide it
set regfile_step_y 2.16            ;# row height and M4 pitch both divide it
set tap_distance 25
set register_block u_regs.*
set register_block_height 24.0     ;# south end of the west strip

# PINS
set bus_pin_layer M4
set south_pin_layer M3
set bus_edge_margin 2.0            ;# kept free at the die corners and beside the spine centre
set clock_pin_x 0.5

# POWER GRID
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7                ;# the spine holds a third of the top's power, beside the macros
set strap_offset 0.3
set spine_strap_width 0.288
set spine_strap_spacing 0.096
set spine_strap_count 2
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 21.6
set mesh_offset 5.4
set mesh_land_margin 1.9
set stack_cut_rows 2
set mesh_row_split 2               ;# M8 rows between the tile landing rows
set regfile_strap_pitch 2.16
set regfile_strap_offset 0.6

# ROUTING LAYERS
set signal_layers M2-M7
set top_routing_layer M7
set routing_adjustment 0.25
set supply_top_layer M9

# PLACEMENT
# SLVT is barred until the clock tree, whose stage frees its two buffers. The later repairs may use
# them too.
set placement_density 0.55
set placement_keeps_repair 0       ;# overflow under which the placer's repair passes are kept; 0 keeps none
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_SL}

# CLOCK TREE
# The trunk and the tree are SLVT, as in the tile, so that the tile pins are reached within the
# top's 330 ps. The timer adds the port driver's 25 ps and the 5% late derate to that, so it may
# show the latest tile pin at up to 1.05 x (25 + 330) ps.
set clock_layers M4-M7
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 120                 ;# longest trunk wire between two buffers
set clock_buffer BUFx12_ASAP7_75t_SL
set tile_pin_budget 330
set port_driver_delay 25
set late_derate 1.05
set insertion_limit 595
set skew_limit 100
set clock_skew_limit 30

# The tree aims its leaves at 4/5 of this limit at the slow corner. Sign-off holds clock pins to
# 60 ps at the typical corner, and on the top's longer leaves, whose edges the wire sets, that
# corner reads only 6% below the slow one.
set clock_slew_limit 70
set regfile_clock_pins {rclk wclk}
set regfile_write_clock_pin wclk

# PLANNED SKEW
# Early arrivals at the fast corner, in ps ahead of the register mean (input registers) or of the
# earliest register that writes a macro (macros), derived in the plan (Clocks and resets, Planned
# skew). A sink moves only to a net whose driver lies within skew_reach um, with the same clock
# root and the same gates above it.
set input_lead 5
set feeder_lead 0
set macro_lead 20
set skew_reach 40
set skew_tolerance 3
set skew_passes 6

# PORT BUFFERS
# The eq_ inputs' port buffers are delay cells, which give the hold delay of the input registers
# (plan, Clocks and resets, Planned skew).
set eq_input_buffer HB4xp67_ASAP7_75t_R

# TIMING REPAIR
set setup_margin 5
set hold_margin 5
set hold_repair_options {}         ;# the router's hook adds its own; OpenROAD's repair takes none

# TOOL HOOKS
# The make include may name a folder of files, one per stage, that give the router what it takes
# beyond OpenROAD's own commands. A stage runs the same without them.
proc stage_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}
