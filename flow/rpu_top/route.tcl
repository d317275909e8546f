# rpu_top routing layers

# The slices block M1 to M6, so the spine carries every horizontal top wire
# on M4 and M6, and only M7 crosses the slices.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
