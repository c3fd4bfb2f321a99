# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set technology_lef $platform/lef/asap7_tech_1x_201209.lef
set threshold_flavors {LVT RVT SLVT}
set cell_lefs {}
set cell_gds {}
set filler_cells {}
set slow_libraries {}
set fast_libraries {}
set typical_libraries {}
foreach flavor $threshold_flavors {
    set tag [string map {VT {}} $flavor]
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
    lappend filler_cells FILLER_ASAP7_75t_${tag} FILLERxp5_ASAP7_75t_${tag}
    lappend slow_libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2\[12\]*.lib*]]
    lappend fast_libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_FF_nldm_2\[12\]*.lib*]]
    lappend typical_libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_TT_nldm_2\[12\]*.lib*]]
}
set extraction_rules $platform/rcx_patterns.rules
set layer_map_tech $platform/KLayout/asap7.lyt

# CELLS
# Only SDFH scan flops and the RTL's own clock gates are sequential cells that the layout may size.
# The thinnest cells are left out to keep pin access easy, as in synthesis. SLVT serves the clock
# tree alone, whose stage frees its buffer and gate.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG* *_ASAP7_75t_SL}

# DESIGN
set design cpr_tile
set build_folder build/cpr_tile
set netlist $build_folder/synth/cpr_tile.v
set func_sdc constraints/cpr_tile_func.sdc
set scan_enable scan_en
set scan_chains {
    {clk scan_in[0] scan_out[0]}
    {clk scan_in[1] scan_out[1]}
}

# FLOORPLAN
# The outline was frozen at RTL freeze, when the synthesized scan netlist (3178.7 um2) filled the
# specification's 58% of this core in the plan's 80:74 shape. Margins are whole rows and sites, so
# tracks stay in step with the rows.
set core_sites 1426
set core_rows 264
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_track_step 2
set clock_pin_gap 2.0
set rail_width 0.018
set strap_width 0.504
set strap_spacing 0.48
set strap_pitch 5.4
set strap_offset 2.7
set signal_layers M2-M5

# PLACEMENT
set placement_density 0.70

# CLOCK TREE
# The tile's share of the insertion budget is 190 ps at the slow corner with the late derate. The
# trunk runs on M4 and M5, so clock wires are estimated as M5 and not at the platform's average.
# Five stages of LVT reach about 205 ps, so the tree and the gates are SLVT, which is about 15%
# faster at the slow corner and adds under 1% of the cells.
set clock_layers M4-M5
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_gate_cell ICGx4_ASAP7_75t_SL
set insertion_budget 190
set clock_skew_limit 30
set clock_slew_limit 85

# TIMING REPAIR
# Hold inside the tile reads 4 to 6 ps worse in flat timing than alone, so hold keeps 6 ps in hand.
set setup_margin 5
set hold_margin 6

# ROUTING
set routing_adjustment 0.25
set top_routing_layer M5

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
