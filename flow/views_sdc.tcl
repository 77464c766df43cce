# ----------------------------------------------------------------------------
# views_sdc.tcl  Self-contained constraints of one mode
# ----------------------------------------------------------------------------

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# The port budgets are anchored at the register nearest the mean clock
# arrival of this corner. Every other corner times that register's own
# arrival. With several corners loaded, the writer would tie the driving
# cells to one corner's library.
foreach lib $::env(VIEWS_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The budgets are measured on the extracted clock trees, so the parasitics
# come ahead of the constraints.
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Written constraints
# ============================================================================

set written $::env(VIEWS_SDC_OUT).tmp
write_sdc $written

set input [open $written]
set text [read $input]
close $input
file delete $written

if {![regexp -line {^create_clock } $text]} {
  error "no clock in the written constraints of mode $mode"
}
if {[regexp -line {^\s*(source|read_sdc)\s} $text]} {
  error "the written constraints of mode $mode still read other files"
}
if {[regexp -line {^set_driving_cell .*-library } $text]} {
  error "the driving cells of mode $mode are tied to one library"
}

# The timer writes times and loads in the units of the kit's Liberty. The
# file states them, so that a reader with other units is warned.
set output [open $::env(VIEWS_SDC_OUT) w]
puts $output "# $mode mode of [current_design], times in ps and loads in fF"
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $text
close $output
puts "Wrote $::env(VIEWS_SDC_OUT)"
