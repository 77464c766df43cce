# ----------------------------------------------------------------------------
# groute_trial.tcl  Global route of a placed layout, for judging only
# ----------------------------------------------------------------------------

read_db $::env(TRIAL_ODB)
source flow/route_usage.tcl

# After the clock trees the route is the routing stage's first one, which
# routes by slack in both modes.
if {[info exists ::env(TRIAL_TIMED)] && $::env(TRIAL_TIMED)} {
  source flow/corners.tcl
  set ::clock_tree_built 1
  read_mode shift $::env(SHIFT_SDC_FILE)
  read_mode func  $::env(SDC_FILE)
  set_dont_use [get_lib_cells {*/SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]
} else {
  source flow/setup.tcl
}

# Layers and adjustment as in the routing stage. Before the clock trees,
# each clock net is routed as one net on the trunk layers.
source flow/route_layers.tcl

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
