# Global route hook

# Keep signals and clocks on M2 to M7
# M8 and M9 carry the power mesh only.
set_routing_layers -signal M2-M7 -clock M2-M7

# Leave room on the lower layers
# M2 and M3 carry the pin access of the dense band, so they are derated more than the upper layers.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
