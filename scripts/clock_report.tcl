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

# Before routing, clock wires are taken at M5, where the tree is built.
set parasitics "placement estimate"
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics $::env(CLOCK_SPEF)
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
# macro clock pins. Every pin on the way is kept for the slew check, under
# the region of its net.
set sinks {}
set tree_pins {}
set gates {}
set gate_pins {}
set roots {}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set stack [list [list [[$block findBTerm [get_name $source]] getNet] none port]]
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
        dict set tree_pins [pin_name $iterm] [list $clock_name $domain $region]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {u_(core|mc)_root\.} $name -> root]} {
          set output [output_iterm $inst]
          if {$output ne "NULL"} {
            dict set roots [list $clock_name $root] [list [pin_name $iterm] [pin_name $output]]
          }
          lappend stack [list [output_net $inst] $root ungated]
        } elseif {[string match ICG* $master]} {
          regexp {u_([a-z_]+)_gate\.} $name -> gate
          dict set gates [pin_name $iterm] [list $clock_name $domain $gate]
          set output [output_iterm $inst]
          if {$output ne "NULL"} {
            dict set gate_pins [list $clock_name $domain $gate] [list [pin_name $iterm] [pin_name $output]]
          }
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

# ============================================================================
# Insertion and skew
# ============================================================================

proc late_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# Late arrivals of the rising edge, with the constraints' derates
set failed 0
set stats {}
dict for {pin entry} $sinks {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    puts "no clock arrival at $pin ($entry)"
    set failed 1
    continue
  }
  lassign $entry clock_name domain region
  dict lappend stats [list $clock_name $domain $region] [list $arrival $pin]
  dict lappend stats [list $clock_name $domain all] [list $arrival $pin]
}

set insertion_limit $::env(CLOCK_INSERTION_PS)
set skew_limit      $::env(CLOCK_SKEW_PS)
set judge_latency   $::env(CLOCK_JUDGE_LATENCY)

puts ""
puts "Clock arrivals, $mode mode at $corner (ps, late, derated)"
puts [format "  %-9s %-6s %-11s %6s %8s %8s %8s %8s  %s" clock domain region sinks min mean max skew verdict]
set summary {}
foreach key [lsort [dict keys $stats]] {
  lassign $key clock_name domain region
  set sorted [lsort -real -index 0 [dict get $stats $key]]
  set values [lmap entry $sorted {lindex $entry 0}]
  set low  [lindex $values 0]
  set high [lindex $values end]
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
  dict set summary $key [list [llength $values] $low $high [lindex $sorted 0 1] [lindex $sorted end 1] $verdict]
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

# The port nets ahead of a root count in the whole domain that the root
# feeds. In shift mode scan_clk feeds both roots.
set fed {}
dict for {key pins} $roots {
  dict lappend fed [lindex $key 0] [lindex $key 1]
}

set slew_limit $::env(CLOCK_SLEW_PS)
set worst_slew 0.0
set worst_pin  ""
set over {}
set group_slew {}
dict for {pin entry} $tree_pins {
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
  lassign $entry clock_name domain region
  set groups [list [list $clock_name $domain $region] [list $clock_name $domain all]]
  if {$domain eq "none" && [dict exists $fed $clock_name]} {
    foreach root [dict get $fed $clock_name] {
      lappend groups [list $clock_name $root all]
    }
  }
  foreach group $groups {
    if {![dict exists $group_slew $group] || $slew > [lindex [dict get $group_slew $group] 0]} {
      dict set group_slew $group [list $slew $pin]
    }
  }
}

puts ""
puts [format "Clock slew, $mode mode at $corner: %d pins, worst %.1f ps at %s, limit %.1f ps" \
  [dict size $tree_pins] $worst_slew $worst_pin $slew_limit]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "  over  %-55s %7.1f ps" {*}$entry]
}
if {$over ne {}} {
  puts "  [llength $over] pins over the limit"
  set failed 1
}

# ============================================================================
# Record per region
# ============================================================================

# Every stage delay is the difference of two late arrivals, so it carries
# the derates as the constraints apply them. A stage that cannot be measured
# fails the report.
proc in_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.1f" $value]
}

proc stage {from to} {
  if {$from eq "" || $to eq ""} {
    return ""
  }
  return [expr {$to - $from}]
}

set arrivals {}
foreach pins [concat [dict values $roots] [dict values $gate_pins]] {
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      puts "no clock arrival at $pin for the record"
      set failed 1
    }
    dict set arrivals $pin $arrival
  }
}

puts ""
puts "Root muxes and clock gates, $mode mode at $corner (ps, late, derated)"
puts [format "  %-9s %-6s %-11s %-40s %8s %-40s %8s %8s" clock domain region input arrival output arrival delay]
foreach key [lsort [dict keys $roots]] {
  lassign [dict get $roots $key] input output
  set in_arrival  [dict get $arrivals $input]
  set out_arrival [dict get $arrivals $output]
  puts [format "  %-9s %-6s %-11s %-40s %8s %-40s %8s %8s" {*}$key root $input [in_ps $in_arrival] \
    $output [in_ps $out_arrival] [in_ps [stage $in_arrival $out_arrival]]]
}
foreach key [lsort [dict keys $gate_pins]] {
  lassign [dict get $gate_pins $key] input output
  set in_arrival  [dict get $arrivals $input]
  set out_arrival [dict get $arrivals $output]
  puts [format "  %-9s %-6s %-11s %-40s %8s %-40s %8s %8s" {*}$key $input [in_ps $in_arrival] \
    $output [in_ps $out_arrival] [in_ps [stage $in_arrival $out_arrival]]]
}

# Port, root mux, trunk, gate and tree lie on the path to the latest sink.
# The ungated branch has no gate, and a whole domain has no single one.
puts ""
puts "Clock record, $mode mode at $corner (ps, late, derated)"
puts "  inputs: layout $::env(CLOCK_DEF), parasitics $parasitics, constraints $::env(CLOCK_SDC)"
puts [format "  limits: insertion %s ps and skew %s ps (%s), slew %s ps" $insertion_limit $skew_limit \
  [expr {$judge_latency ? "judged here" : "not judged here"}] $slew_limit]
puts [format "  %-9s %-6s %-11s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" clock domain region sinks \
  earliest latest skew port root_mux trunk gate tree slew verdict]
set record_pins {}
dict for {key entry} $summary {
  lassign $key clock_name domain region
  lassign $entry count low high earliest_pin latest_pin verdict
  set port ""
  set mux ""
  set trunk ""
  set gate ""
  set tree ""
  if {[dict exists $roots [list $clock_name $domain]]} {
    lassign [dict get $roots [list $clock_name $domain]] input output
    set port [dict get $arrivals $input]
    set mux  [stage $port [dict get $arrivals $output]]
    if {$region eq "ungated"} {
      set tree [stage [dict get $arrivals $output] $high]
    } elseif {$region ne "all"} {
      if {[dict exists $gate_pins $key]} {
        lassign [dict get $gate_pins $key] gate_in gate_out
        set trunk [stage [dict get $arrivals $output] [dict get $arrivals $gate_in]]
        set gate  [stage [dict get $arrivals $gate_in] [dict get $arrivals $gate_out]]
        set tree  [stage [dict get $arrivals $gate_out] $high]
      } else {
        puts "no clock gate found for $key"
        set failed 1
      }
    }
  } elseif {$domain ne "none"} {
    puts "no root mux found for $key"
    set failed 1
  }
  set slew ""
  set slew_pin "-"
  if {[dict exists $group_slew $key]} {
    lassign [dict get $group_slew $key] slew slew_pin
  }
  puts [format "  %-9s %-6s %-11s %6d %8.1f %8.1f %8.1f %8s %8s %8s %8s %8s %8s  %s" $clock_name $domain $region \
    $count $low $high [expr {$high - $low}] [in_ps $port] [in_ps $mux] [in_ps $trunk] [in_ps $gate] \
    [in_ps $tree] [in_ps $slew] [expr {$verdict eq "" ? "-" : $verdict}]]
  lappend record_pins [list $clock_name $domain $region $earliest_pin $latest_pin $slew_pin]
}

puts ""
puts "Clock record pins, $mode mode at $corner (earliest sink, latest sink, worst slew)"
foreach entry $record_pins {
  puts [format "  %-9s %-6s %-11s %s %s %s" {*}$entry]
}

puts ""
if {$failed} {
  puts "CLOCK REPORT FAIL ($mode, $corner)"
  exit 1
}
puts "CLOCK REPORT PASS ($mode, $corner)"
