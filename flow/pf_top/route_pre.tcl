# ROUTING CAPACITY
# The cells' pins crowd M2 and M3, so more of their tracks are held back
# than of the long-haul layers above. The reserved M7 tracks are routing
# obstructions from the floorplan on, so both routers keep off them without
# a rule here.
foreach {layers share} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}
set_routing_layers -signal M2-M7 -clock M4-M7

# The repair after the global route reads the router's own settings.
if { [env_var_exists_and_non_empty TOP_LAYOUT_TOOL_TCL] } {
  source $::env(TOP_LAYOUT_TOOL_TCL)
}

# The estimates after the global route foretell the routed layout's
# extraction, so that the repair there sees the tree's real skew.
if { [env_var_exists_and_non_empty TOP_GRT_ESTIMATE_TCL] } {
  source $::env(TOP_GRT_ESTIMATE_TCL)
}
