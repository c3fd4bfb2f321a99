# NARROW STACKS
# The stacks from M5 to M8 keep M6 and M7 at their minimum width, so that each blocks one track of
# each layer instead of an enclosure around the whole cut array.
lappend stack_options -min_width_layers {M6 M7}
