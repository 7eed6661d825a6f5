# per-layer capacity for global routing
# Set here and not at the floorplan, so that placement does not inflate cells for them. Metal2
# carries most pin escapes and is kept light, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
