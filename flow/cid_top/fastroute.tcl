# Global routing resources of the top

# Metal2 is crowded by the cells' pins and Metal3 by the SRAM pin escapes, so the router is steered up. With
# a 0.65 share taken off Metal2 and 0.5 off Metal3, 88 tracks stayed over at the spine and the channel mouths,
# and with 0.55 and 0.4 about 40 stayed, one track over on each edge, all of which detailed routing then
# filled. With the spine's edges held to a lower cell density, 0.45 and 0.3 left 5 to 7, one track over on
# each, and 0.4 and 0.25 left one (run 18). Detailed routing filled every one of them without a marker.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
