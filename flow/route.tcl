# Global routing set-up for ccf

# Keep the trunk and the upper levels of the clock tree on M5 to M7
set_routing_layers -clock M5-M7

# Reserve less of M3 to M7 than of M2
# The platform takes a quarter of every layer off for the detailed router,
# which M2 needs for pin access. With that reserve on all layers, the traffic
# through the mouth of the north tap bank's channel overflows M3 and M4 by
# about 130 tracks, which the detailed router then clears without violations.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
