# ============================================================================
# fastroute.tcl : global routing layers and capacity adjustments
# ============================================================================

# Layer range
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity adjustments
# In the partition Metal2 carries most pin access and Metal3 the
# row-parallel wiring, so both are derated well below the upper layers to
# keep detailed routing short. The top level's rows are sparse and its
# narrow central channels set its capacity, so it is derated less.
if { $::env(DESIGN_NAME) == "gdm_core" } {
  set_global_routing_layer_adjustment Metal2 0.6
  set_global_routing_layer_adjustment Metal3 0.45
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
} else {
  set_global_routing_layer_adjustment Metal2-Metal3 0.3
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
}
