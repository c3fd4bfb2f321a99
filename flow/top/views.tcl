source flow/top/config.tcl

# CORNER
# One corner per session, since a session with several gives every view the slow clock-to-output.
# The settings list no typical libraries, so they are named after the slow ones. The delay-line
# macro has a typical view only, which serves every corner.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
if {$corner eq "typical"} {
    set typical_libraries [lmap library $slow_libraries {string map [list _SS_ _${kit_corner}_] $library}]
}
foreach library [concat [set ${corner}_libraries] [list $regfile_library $tile_views/cpr_tile_$corner.lib]] {
    read_liberty $library
}

# DESIGN
# The constraints are a copy without set_driving_cell, which would count the port driver into
# every arc of the view.
set views_folder $build_folder/views
read_db $build_folder/final/$design.odb
set ::clock_tree_built 1
read_sdc $views_folder/${design}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_folder/final/$design.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $views_folder/${design}_$corner.lib
