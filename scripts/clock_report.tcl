# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion, skew and slew per region
# ----------------------------------------------------------------------------

# One corner and one mode per session, as sign-off times them.
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a gate whose enable is held at 1,
# so in shift mode scan_en is freed here. scan_mode still selects scan_clk.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Before routing, clock wires are taken at M5, where the tree is built.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ============================================================================
# Clock network
# ============================================================================

# Walks each clock from its port: through buffers and inverters, into the
# root muxes (domain) and the clock gates (region), down to register and
# macro clock pins. Every pin on the way is kept for the slew check.
set sinks {}
set tree_pins {}
set gates {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set stack [list [list [[$block findBTerm [get_name $source]] getNet] none ungated]]
    set seen {}
    while {$stack ne {}} {
      lassign [lindex $stack end] net domain region
      set stack [lrange $stack 0 end-1]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name   [$inst getName]
        lappend tree_pins [pin_name $iterm]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {u_(core|mc)_root\.} $name -> root]} {
          lappend stack [list [output_net $inst] $root $region]
        } elseif {[string match ICG* $master]} {
          regexp {u_([a-z_]+)_gate\.} $name -> gate
          dict set gates [pin_name $iterm] [list $clock_name $domain $gate]
          lappend stack [list [output_net $inst] $domain $gate]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend stack [list [output_net $inst] $domain $region]
        } else {
          dict set sinks [pin_name $iterm] [list $clock_name $domain $region]
        }
      }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]

# ============================================================================
# Insertion and skew
# ============================================================================

# Late arrivals of the rising edge, with the constraints' derates
set failed 0
set stats {}
dict for {pin entry} $sinks {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "no clock arrival at $pin ($entry)"
    set failed 1
    continue
  }
  lassign $entry clock_name domain region
  dict lappend stats [list $clock_name $domain $region] $arrival
  dict lappend stats [list $clock_name $domain all] $arrival
}

set insertion_limit $::env(CLOCK_INSERTION_PS)
set skew_limit      $::env(CLOCK_SKEW_PS)
set judge_latency   $::env(CLOCK_JUDGE_LATENCY)

puts ""
puts "Clock arrivals, $mode mode at $corner (ps, late, derated)"
puts [format "  %-9s %-6s %-11s %6s %8s %8s %8s %8s  %s" clock domain region sinks min mean max skew verdict]
foreach key [lsort [dict keys $stats]] {
  lassign $key clock_name domain region
  set values [dict get $stats $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set verdict ""
  if {$judge_latency} {
    set verdict pass
    if {$high > $insertion_limit} {
      set verdict "FAIL insertion"
      set failed 1
    }
    if {$region eq "all" && $high - $low > $skew_limit} {
      set verdict "FAIL skew"
      set failed 1
    }
  }
  puts [format "  %-9s %-6s %-11s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock_name $domain $region \
    [llength $values] $low $mean $high [expr {$high - $low}] $verdict]
}

puts ""
puts "Clock gates and macro clock pins (ps)"
dict for {pin entry} $gates {
  puts [format "  %-55s %-9s %-11s %8.1f" $pin [lindex $entry 0] [lindex $entry 2] \
    [get_property [get_pins $pin] arrival_max_rise]]
}
dict for {pin entry} $sinks {
  if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
    puts [format "  %-55s %-9s %-11s %8.1f" $pin [lindex $entry 0] [lindex $entry 2] \
      [get_property [get_pins $pin] arrival_max_rise]]
  }
}

# ============================================================================
# Slew
# ============================================================================

set slew_limit $::env(CLOCK_SLEW_PS)
set worst_slew 0.0
set worst_pin  ""
set over {}
foreach pin $tree_pins {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew eq ""} {
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  $pin
  }
  if {$slew > $slew_limit} {
    lappend over [list $pin $slew]
  }
}

puts ""
puts [format "Clock slew, $mode mode at $corner: %d pins, worst %.1f ps at %s, limit %.1f ps" \
  [llength $tree_pins] $worst_slew $worst_pin $slew_limit]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "  over  %-55s %7.1f ps" {*}$entry]
}
if {$over ne {}} {
  puts "  [llength $over] pins over the limit"
  set failed 1
}

puts ""
if {$failed} {
  puts "CLOCK REPORT FAIL ($mode, $corner)"
  exit 1
}
puts "CLOCK REPORT PASS ($mode, $corner)"
