# ----------------------------------------------------------------------------
# route_layers.tcl  Routing layers and capacity adjustments
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

# Layers with a reserve of their own, as LAYER:SHARE
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach entry $::env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $entry :] layer share
    set_global_routing_layer_adjustment $layer $share
  }
}
