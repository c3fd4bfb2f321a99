# Rails on M1 and M2 and M5 straps serve the strips and the spine. Each macro gets M5 straps of its
# own across its M4 stripes, at a pitch that gives every stripe four vias wherever the macro
# stands. Two pairs of M6 straps run along the spine only, because the tile rows keep M6 for the
# symbol buses. The M8 and M9 mesh covers the die and drops onto the tiles' M5 pins and the top's
# M5 straps.
# The spine draws about 95 of the top's 226 mW (the macros 41, the logic beside and between them
# 54) on a sixth of the die, so its M5 straps stand at half the tile's pitch and the M8 rows at half
# the landing pitch; with the landing pitch alone and straps at 5.4 um the drop was 12% on VDD.
# The stacks from M5 to M8 take the options that the tool hook adds, if any.
set stack_options {}
stage_hook power_grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# Offsets count from the core's south edge, one row above the die's.
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $microns}]
set spine_strap_pitch [expr {$spine_height / $spine_strap_count}]
add_pdn_stripe -grid core -layer M6 -width $spine_strap_width -spacing $spine_strap_spacing \
    -pitch $spine_strap_pitch -offset [expr {$spine_bottom - $core_bottom + $spine_strap_pitch / 2}] -number_of_straps $spine_strap_count
# The M8 rows alternate VDD and VSS and are centred on the spine. The landing pitch is a quarter of
# the spine plus half a margin, so a VDD row lands just inside the spine edge of every tile in both
# rows and the rows fall alike in the mirrored north tiles. The rows are split that many times, so
# that each of the spine's free bands beside the macros gets rows of both nets. The tile's own drop
# is computed from these landings.
set mesh_row_pitch [expr {($spine_height / 2 + $mesh_land_margin) / 2 / $mesh_row_split}]
set mesh_centre [expr {$die_height / 2}]
set vdd_row_offset [expr {fmod($mesh_centre - $core_bottom, $mesh_row_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_row_pitch / 2 - $mesh_width}] -pitch $mesh_row_pitch -offset $vdd_row_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_cut_rows {*}$stack_options
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_cut_rows {*}$stack_options

define_pdn_grid -name regfiles -macro -cells $regfile_master -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width $strap_width -spacing $strap_spacing -pitch $regfile_strap_pitch -offset $regfile_strap_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_cut_rows {*}$stack_options
pdngen
