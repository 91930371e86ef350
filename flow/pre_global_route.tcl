# routing layers for detailed routing
# Metal2 and Metal3 are kept emptier than the layers above, which shortens detailed routing. The placer does not
# see these values, so it spreads cells by the floorplan's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
