# =============================================================================
# global_route.tcl : layer capacity for global route
# =============================================================================

# Over the SRAMs only M5 to M7 are free, and the wires from the lower way
# pins to the tag macros' side overflowed M6 there with the platform's flat
# 25% reduction, while M6 and M7 were 31% and 16% used over the whole die.
# Their reduction is therefore lowered to 10%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
