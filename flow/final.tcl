# ----------------------------------------------------------------------------
# final.tcl  Fill, final views, extraction and timing
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/9_route.odb
source flow/corners.tcl

set ::clock_tree_built 1
read_mode shift $::env(SHIFT_SDC_FILE)
read_mode func  $::env(SDC_FILE)

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Final views
# ============================================================================

# The layout is written ahead of the extraction.
write_db      $::env(RESULTS_DIR)/final.odb
write_def     $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# ============================================================================
# Extraction and timing
# ============================================================================

source flow/extract.tcl
extract_layout $::env(RESULTS_DIR)/final.spef

# ============================================================================
# Leakage recovery on the routed layout
# ============================================================================

# A move keeps the footprint and the pins, so wires, fill and the
# extraction stand, and only the cells' views are written again.
if {$::env(LEAKAGE_RECOVERY)} {
  source flow/recover.tcl
  read_spef $::env(RESULTS_DIR)/final.spef
  recover_leakage [expr {$::env(RECOVERY_SETUP_FLOOR) + $::env(RECOVERY_ROUTED_MARGIN)}] \
    $::env(RECOVERY_GUARD) $::env(RECOVERY_HOLD_FLOOR) 1
  write_db      $::env(RESULTS_DIR)/final.odb
  write_def     $::env(RESULTS_DIR)/final.def
  write_verilog $::env(RESULTS_DIR)/final.v
}

puts "Final layout, extracted (both modes and corners, derated)"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_design_area
