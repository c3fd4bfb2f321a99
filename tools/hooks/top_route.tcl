# REPAIR ON EXTRACTED WIRES (TOP)
# As the tile's route hook, but the hold repair pads only the ends that miss the margin, up to it.
# Left to pad ends that already met it, the top's routed repair took 1,839 and 2,854 buffers for 25
# and 194 ends that missed.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -top_routing_layer $top_routing_layer] \
    -hold_args [list -hold_missed_only]
