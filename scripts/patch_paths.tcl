# ----------------------------------------------------------------------------
# patch_paths.tcl  Paths through patch cells, one corner
# ----------------------------------------------------------------------------

# One corner and one mode per session, as sign-off times them.
read_lef $::env(PATHS_TECH_LEF)
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set cells [get_cells $::env(PATHS_CELLS)]
if {[llength $cells] == 0} {
  puts "no cell matches $::env(PATHS_CELLS)"
  exit 1
}

# ============================================================================
# Paths
# ============================================================================

puts "Paths through [llength $cells] patch cells, $::env(PATHS_MODE) mode at $::env(PATHS_CORNER)"
puts "parasitics $::env(PATHS_SPEF)"
set pins [get_pins -of_objects $cells -filter "direction == output"]
foreach {delay side} {max setup min hold} {
  puts "\nWorst $side path through the patch"
  report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 1
}
