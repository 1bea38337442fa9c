# ==============================================================================
# top_route_setup.tcl : routing resources of the top
# ==============================================================================

# Over the tiles only M7 is free, so the channels and the spine carry the
# rest on M2 to M6, with pin access reserved on M2 and M3.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.1
set_routing_layers -signal M2-M7 -clock M4-M7
