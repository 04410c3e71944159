# GLOBAL ROUTE CAPACITY
# Metal2 and Metal3 get the largest reductions, to keep detailed routing off
# the crowded lower layers. The placer keeps the platform's flat figure.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
