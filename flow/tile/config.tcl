# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set technology_lef $platform/lef/asap7_tech_1x_201209.lef
set threshold_flavors {LVT RVT}
set cell_lefs {}
set slow_libraries {}
foreach flavor $threshold_flavors {
    set tag [string map {VT {}} $flavor]
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend slow_libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]]
}

# CELLS
# Only SDFH scan flops and the RTL's own clock gates are sequential cells that the layout may size.
# The thinnest cells are left out to keep pin access easy, as in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG*}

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
# The core is sized from the netlist with scan flops in at the specification's 58%, in the
# plan's 80:74 outline. Margins are whole rows and sites, so tracks stay in step with the rows.
set core_utilization 0.58
set outline_ratio [expr {80.0 / 74.0}]
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_track_step 2
set clock_pin_gap 2.0
set rail_width 0.018
set strap_width 0.216
set strap_spacing 0.48
set strap_pitch 5.4
set strap_offset 2.7
set signal_layers M2-M5

# PLACEMENT
set placement_density 0.70
