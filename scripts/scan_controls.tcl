# ----------------------------------------------------------------------------
# scan_controls.tcl  Arrival of the scan_en and scan_mode trees
# ----------------------------------------------------------------------------

# One corner per session, as sign-off times it, in shift mode.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_SPEF)

# scan_mode is held by case analysis in every mode, so here it is freed and
# given a zero input delay, which makes its arrivals the tree's own delay.
unset_case_analysis [get_ports scan_mode]
set_input_delay 0 -clock scan_clk [get_ports scan_mode]

# ============================================================================
# Tree loads
# ============================================================================

# Walks from the port through buffers and inverters to the pins they feed.
proc tree_loads {port} {
  set block [ord::get_db_block]
  set loads {}
  set stack [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {$stack ne {}} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend stack [$output getNet]
          }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

set failed 0
puts ""
puts "Scan control trees, shift mode at $::env(SCAN_CORNER) (ps, late, derated)"
puts [format "  %-10s %6s %9s %9s %9s  %s" port loads port_arr worst tree "latest load"]
foreach port {scan_en scan_mode} {
  set loads [tree_loads $port]
  set worst -1e9
  set worst_pin ""
  foreach pin $loads {
    foreach edge {arrival_max_rise arrival_max_fall} {
      set arrival [get_property [get_pins $pin] $edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
      }
      if {$arrival > $worst} {
        set worst $arrival
        set worst_pin $pin
      }
    }
  }
  # The arrival at the port buffer's input stands for the port's own. It is
  # read after the loads', once the timer has updated.
  set first [lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0]
  set port_pin [get_pins "[[$first getInst] getName]/[[$first getMTerm] getName]"]
  set port_arrival -1e9
  foreach edge {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $port_pin $edge]
    if {[string is double -strict $arrival] && $arrival > $port_arrival} {
      set port_arrival $arrival
    }
  }
  if {$loads eq {} || $worst_pin eq "" || $port_arrival < -1e6} {
    puts "no timed load or no port arrival on the $port tree"
    set failed 1
    continue
  }
  puts [format "  %-10s %6d %9.1f %9.1f %9.1f  %s" $port [llength $loads] $port_arrival $worst \
    [expr {$worst - $port_arrival}] $worst_pin]
}

# Worst paths from scan_en, which the tester drives on scan_clk
puts ""
report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count 3
report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 3
puts "scan_en worst setup slack [format %.1f [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0] slack]] ps"
puts "scan_en worst hold slack [format %.1f [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0] slack]] ps"

if {$failed} {
  puts "SCAN CONTROLS FAIL"
  exit 1
}
puts "SCAN CONTROLS PASS"
