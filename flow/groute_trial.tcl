# ----------------------------------------------------------------------------
# groute_trial.tcl  Global route of a placed layout, for judging only
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_place.odb
source flow/setup.tcl
source flow/route_usage.tcl

# Layers and adjustment as in the routing stage. The clock nets have no
# tree yet, so each is routed as one net on the trunk layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

# ============================================================================
# Global routing
# ============================================================================

# The router writes no report when nothing overflows, so an old one goes first.
set report $::env(TRIAL_DIR)/congestion.rpt
file delete $report

global_route \
  -congestion_report_file $report \
  -congestion_iterations  $::env(ROUTE_CONGESTION_ITERATIONS) \
  -verbose

write_route_usage $::env(TRIAL_DIR)/route_usage.csv

if {[file exists $report]} {
  puts "Global route overflows: $report"
} else {
  puts "Global route without overflow"
}
