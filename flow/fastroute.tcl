# =============================================================================
# fastroute.tcl : global routing layers and capacity
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 takes the pin access and Metal3 the cells' horizontal escapes, so
# both keep a share of their tracks free. Metal4 and Metal5 cross the SRAMs
# between the grid straps and carry the long wires.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
