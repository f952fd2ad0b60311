# ============================================================================
# fastroute.tcl : global routing layers and capacity adjustments
# ============================================================================

# Layer range
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity adjustments
# Metal2 carries most pin access and Metal3 the row-parallel wiring, so
# both are derated well below the upper layers to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
