# ==============================================================================
# route_setup.tcl : routing resources before global route
# ==============================================================================

# Pin access crowds M2 and M3, so those keep more in reserve than the upper
# layers, where the detailed router has room to spare.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M6 0.1
set_routing_layers -signal M2-M6 -clock M4-M6
