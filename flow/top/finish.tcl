source flow/top/config.tcl

# DESIGN
foreach library [concat $slow_libraries [list $regfile_library $tile_library]] {
    read_liberty $library
}
read_db $build_folder/route/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# FINAL LAYOUT
# The database and the DEF are written before extraction, which would drop the router's patches.
set final_folder $build_folder/final
write_db $final_folder/$design.odb
write_def $final_folder/$design.def
write_verilog -remove_cells $filler_cells $final_folder/$design.v
write_sdc $final_folder/$design.sdc

# PARASITICS
# ASAP7 has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_folder/$design.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $build_folder/views/$design.lef
