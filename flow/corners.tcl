# ----------------------------------------------------------------------------
# corners.tcl  Libraries, wire values and timing scenes of the late stages
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# Both corners' libraries are read, and each scene picks its own. The macros
# have a typical view only, which both corners take.
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}

# Wire estimates
# The kit leaves M8 and M9 without resistance, which stops grid analysis.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# One mode from its constraints, timed at the slow and the fast corner. The
# first mode set replaces the default one and its constraints. The scenes
# come first, because the port budgets are read off their clock arrivals.
proc read_mode {mode sdc} {
  set_mode $mode
  if {![info exists ::scenes_of] || ![dict exists $::scenes_of $mode]} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    dict set ::scenes_of $mode [list ${mode}_slow ${mode}_fast]
  }
  set_scene ${mode}_slow
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Case analysis holds scan_mode in both modes and scan_en in func, which
# hides their buffer trees from repair and lets timing repair shrink them.
# The hold is lifted for one repair of slew and load.
proc repair_design_with_scan_controls {} {
  set held {shift {scan_mode} func {scan_en scan_mode}}
  dict for {mode ports} $held {
    set_mode $mode
    unset_case_analysis [get_ports $ports]
  }
  repair_design
  foreach {mode value} {shift 1 func 0} {
    set_mode $mode
    set_case_analysis $value [get_ports [dict get $held $mode]]
  }
}
