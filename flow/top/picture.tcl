source flow/top/config.tcl

read_lef $technology_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $regfile_lef
read_lef $tile_lef
set stage [setting PICTURE_STAGE place]
read_def $build_folder/$stage/$design.def
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_folder/$stage/$design.png
