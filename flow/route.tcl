# ----------------------------------------------------------------------------
# route.tcl  Global routing, repair, antennas, detailed routing
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/7_cts.odb
source flow/corners.tcl
source flow/route_usage.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_mode shift $::env(SHIFT_SDC_FILE)
read_mode func  $::env(SDC_FILE)
set_dont_use [get_lib_cells {*/SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]

source flow/route_layers.tcl

# ============================================================================
# Global routing
# ============================================================================

# The router writes no report when nothing overflows, so old ones go first.
file delete $::env(RESULTS_DIR)/8_congestion.rpt $::env(RESULTS_DIR)/8_congestion_repair.rpt

global_route \
  -congestion_report_file $::env(RESULTS_DIR)/8_congestion.rpt \
  -congestion_iterations  $::env(ROUTE_CONGESTION_ITERATIONS) \
  -verbose

# The route after repair must end without overflow. Markers of this route
# would be written again into that route's report, so they are dropped once
# told.
if {[file exists $::env(RESULTS_DIR)/8_congestion.rpt]} {
  puts "First global route overflows: $::env(RESULTS_DIR)/8_congestion.rpt"
}
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}

estimate_parasitics -global_routing
puts "After global routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_design_with_scan_controls
repair_timing -hold  -hold_margin  $::env(ROUTE_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/8_congestion_repair.rpt

# Detailed routing starts only from a global route without overflow.
if {[file exists $::env(RESULTS_DIR)/8_congestion_repair.rpt]} {
  error "global route overflows after repair: $::env(RESULTS_DIR)/8_congestion_repair.rpt"
}

# Usage of the route that detailed routing follows, for the usage map
write_route_usage $::env(RESULTS_DIR)/8_route_usage.csv

estimate_parasitics -global_routing
puts "After repair on global routes"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

write_db $::env(RESULTS_DIR)/8_groute.odb

# ============================================================================
# Detailed routing
# ============================================================================

# A level may keep the first M5 tracks beside each FIFO RAM's pin edge free
# of wires (FIFO_PIN_M5_KEEPOUT, um). Release 4.0's register files have a
# pin every third M4 track, and access vias stacked on the one track by the
# edge left knots that detailed routing could not open.
if {[info exists ::env(FIFO_PIN_M5_KEEPOUT)] && $::env(FIFO_PIN_M5_KEEPOUT) ne ""} {
  set dbu  [$block getDefUnits]
  set m5   [[ord::get_db_tech] findLayer M5]
  set keep [expr {round($::env(FIFO_PIN_M5_KEEPOUT) * $dbu)}]
  set kept 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_fifo_ram* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $keep}] [$box yMin] [$box xMin] [$box yMax]
    } else {
      odb::dbObstruction_create $block $m5 [$box xMax] [$box yMin] [expr {[$box xMax] + $keep}] [$box yMax]
    }
    incr kept
  }
  puts "M5 kept free beside the pin edges of $kept FIFO RAMs"
}

set route_args [list \
  -output_drc            $::env(RESULTS_DIR)/9_route_drc.rpt \
  -bottom_routing_layer  $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer     $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter       $::env(ROUTE_END_ITERATION)]

# A level may keep vias out of the pins above a layer (ROUTE_VIA_IN_PIN,
# lowest and highest layer that takes them), so that macro pins on M4 are
# reached on their own layer from beside the macro.
if {[info exists ::env(ROUTE_VIA_IN_PIN)] && $::env(ROUTE_VIA_IN_PIN) ne ""} {
  lassign $::env(ROUTE_VIA_IN_PIN) via_in_pin_bottom via_in_pin_top
  lappend route_args -via_in_pin_bottom_layer $via_in_pin_bottom -via_in_pin_top_layer $via_in_pin_top
}
detailed_route {*}$route_args

# The wide clock rule can leave a marker or two after the last round. A
# second call starts from the first one's wires and closes them.
detailed_route {*}$route_args

check_antennas
check_placement -verbose

write_db  $::env(RESULTS_DIR)/9_route.odb
write_def $::env(RESULTS_DIR)/9_route.def
