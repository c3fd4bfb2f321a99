source flow/tile/config.tcl

read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_folder/place/$design.def
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_folder/place/$design.png
