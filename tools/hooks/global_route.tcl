# NOISE CURES
# Repairs on global routes would buffer every net that runs over or into a hardened block against
# its switching neighbours, which no limit of sign-off asks for. At the top that took 63,000 buffers
# and filled the core, so those cures are left out.
set_signoff_parts -noise_cures 0

# UPPER LAYERS
# The clock trunk and the long scan inputs keep to the layers that the routing stage names.
set_net_routing -layers $upper_layers $upper_nets

# HOLD REPAIR AT GLOBAL ROUTE
# The router's hold repair also pads ends that already meet the margin: at the top's global route
# it took 2,854 buffers for 194 ends that missed it. Only the ends that miss are padded, up to it.
lappend hold_repair_options -hold_missed_only
