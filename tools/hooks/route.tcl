# REPAIR ON EXTRACTED WIRES
# The router's own repair extracts, repairs, reroutes and keeps a round only if it gains.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -top_routing_layer $top_routing_layer]
