source flow/top/config.tcl

# DESIGN
read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $regfile_lef
read_lef $tile_lef
read_def $build_folder/route/global.def
source $platform/openRoad/make_tracks.tcl

# GLOBAL ROUTE
# The router keeps its own global route out of the DEF, so OpenROAD routes the same placement again
# with the same layers and adjustment to draw the map. Its figures are not the ones the flow judges.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion

save_image -width 1200 -display_option {{Nets/*} false} -display_option {{Instances/Physical/*} false} \
    -display_option {{Heat Maps/Routing Congestion} true} $build_folder/route/congestion.png
