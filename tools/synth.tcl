lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report_folder [file dirname $netlist]

# LIBRARIES
# The first file sets the units, so the cells come first and the macros last.
foreach flavor {LVT RVT} {
    read_liberty [lsort [glob $library_folder/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]]
}
if {$top eq "cpr"} {
    set tile_view build/cpr_tile/views/cpr_tile_slow.lib
    if {[file exists $tile_view]} {
        read_liberty $tile_view
    }
    read_liberty $library_folder/fakeregfile_64x64.lib
}

# CELLS
# DFFHQx4 has no scan twin, so every flop must map to DFFHQNx1 to DFFHQNx3, which the layout swaps
# for SDFHx1 to SDFHx3. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# DESIGN RULES
# Registers keep their names and stored values, so that the layout and equivalence checks can pair them
# with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
if {$top eq "cpr"} {
    read_rtl -top $top -blackbox cpr_tile {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort high -stages $report_folder/stages
write_netlist $netlist

# REPORTS
report_results
report_cell_usage -flat > $report_folder/cells.rpt
report_checks -path_count 5 > $report_folder/timing.rpt
