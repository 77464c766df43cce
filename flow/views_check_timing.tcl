# ----------------------------------------------------------------------------
# views_check_timing.tcl  Netlist, SPEF and SDC views timed together
# ----------------------------------------------------------------------------

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS_$corner) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)

# The constraints set the output loads, so the parasitics are read again
# after them.
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# ============================================================================
# Views against each other
# ============================================================================

# Every driver with a load has parasitics, and every clock is propagated
# through its tree.
set failures {}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts $text
foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $text] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend failures "$name drives a load without parasitics"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend failures "clock [get_name $clock] is ideal"
  }
}

# ============================================================================
# Report
# ============================================================================

check_setup
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
report_check_types -max_slew -max_capacitance -violators

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "views-timing FAIL $failure"
  }
  error "[llength $failures] faults in the views of $mode at $corner"
}

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "views-timing %s %s setup %.2f hold %.2f" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
