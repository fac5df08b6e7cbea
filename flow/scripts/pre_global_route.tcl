# Pin access crowds M2, and the first detailed route of trial 3 left most of its
# markers there. Global route holds back more of M2 and M3 so that the detailed
# router finds room beside the pins.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# the slew margin of the repair that follows global route, for this stage alone
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
