# Global routing resources of the slice

# Metal2 is crowded by the cells' pins, so the router is steered off it; with no signal Metal5, Metal3 stays open.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
