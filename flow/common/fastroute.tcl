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
  set_global_routing_layer_adjustment Metal2-Metal3 0.1
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.0
}

# Clock layers at the top level
# The top level's tree runs from the die center to both ends of the spine.
# On Metal4 and Metal5, at a quarter of the resistance of Metal2, its long
# branches stay near the latency that the tree was balanced for.
if { $::env(DESIGN_NAME) == "ebro_gdm" } {
  set_routing_layers -clock Metal4-Metal5
}
