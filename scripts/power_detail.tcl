# ----------------------------------------------------------------------------
# power_detail.tcl  Power of one traced window, cell by cell, with the nets
# ----------------------------------------------------------------------------

# The window's power is taken as for the idle ratio (the group report, its
# annotation and the region gates), and then written out per cell, with the
# pins of every net, for scripts/power_report.py to sort by group, clock
# region and threshold.
source [file join [file dirname [info script]] idle_power.tcl]

set scene [lindex [sta::scenes] 0]

# ============================================================================
# Cells
# ============================================================================

# Name, master, the Liberty flags, then internal, switching, leakage and
# total power in W, as report_power sums them
set out [open $::env(POWER_REPORT).cells w]
foreach cell [get_cells *] {
  set flags {}
  foreach property {is_sequential is_clock_gate is_buffer is_inverter is_memory} {
    lappend flags [get_property $cell $property]
  }
  puts $out [join [list [get_full_name $cell] [get_property $cell ref_name] {*}$flags \
                     {*}[sta::instance_power $cell $scene]] "\t"]
}
close $out

# ============================================================================
# Nets
# ============================================================================

# Each pin of each net with its direction, whether it is a register's clock
# pin, and its toggle density (per second), duty and activity origin. Ports
# are given as pins named after the port, with direction port_*.
set out [open $::env(POWER_REPORT).nets w]
foreach net [get_nets *] {
  set name [get_full_name $net]
  foreach pin [get_pins -of_objects $net] {
    puts $out [join [list $name [get_full_name $pin] [get_property $pin direction] \
                       [get_property $pin is_register_clock] {*}[get_property $pin activity]] "\t"]
  }
}
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] == 1 && $net ne "NULL"} {
    puts $out [join [list [get_full_name $net] [get_full_name $port] port_[get_property $port direction] 0 \
                       {*}[get_property $port activity]] "\t"]
  }
}
close $out

# ============================================================================
# Clocks
# ============================================================================

set out [open $::env(POWER_REPORT).clocks w]
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    puts $out "[get_property $clock name]\t[get_full_name $source]"
  }
}
close $out
