source flow/tile/config.tcl

read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $build_folder/$stage/$design.def
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_folder/$stage/$design.png
