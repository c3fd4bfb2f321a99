source flow/top/config.tcl

read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $regfile_lef
read_lef $tile_lef
read_def $build_folder/place/$design.def
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_folder/place/$design.png
