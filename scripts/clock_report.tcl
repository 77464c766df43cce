# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion, skew and slew per region
# ----------------------------------------------------------------------------

# One corner and one mode per session, as sign-off times them. Optional
# inputs, each judged only where given: CLOCK_MEAN_REF (clock=ps ...) and
# CLOCK_MEAN_TOLERANCE_PS, the mean insertion of each domain against a
# reference; CLOCK_PORT_REGISTER_PS, registers on port paths against the
# mean of their domain. CLOCK_SPARE_CELLS names the spare cells (spare_*),
# and CLOCK_SINK_LIST a file for every sink with its region and leaf gate.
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
# root muxes (domain) and the regional clock gates (region), down to
# register and macro clock pins. Below a regional gate a leaf clock gate
# (an ICG that synthesis inferred, outside u_clocking) keeps the region and
# names the bank of its sinks. Every pin on the way is kept for the slew
# check, under the region of its net. Spare cells with an open output are
# left out; one that a metal fix has taken is followed like any cell.
set sinks {}
set tree_pins {}
set gates {}
set gate_pins {}
set roots {}
set leaf_gates {}
set regional {}
set structure {}
set spares_met {}

set spare_pattern "spare_*"
if {[info exists ::env(CLOCK_SPARE_CELLS)] && $::env(CLOCK_SPARE_CELLS) ne ""} {
  set spare_pattern $::env(CLOCK_SPARE_CELLS)
}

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

proc in_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.1f" $value]
}

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set stack [list [list [[$block findBTerm [get_name $source]] getNet] none port ""]]
    set seen {}
    while {$stack ne {}} {
      lassign [lindex $stack end] net domain region leaf
      set stack [lrange $stack 0 end-1]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name   [$inst getName]
        if {[string match $spare_pattern $name] && [output_iterm $inst] eq "NULL"} {
          dict set spares_met $name 1
          continue
        }
        dict set tree_pins [pin_name $iterm] [list $clock_name $domain $region]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {u_(core|mc)_root\.} $name -> root]} {
          set output [output_iterm $inst]
          if {$output ne "NULL"} {
            dict set roots [list $clock_name $root] [list [pin_name $iterm] [pin_name $output]]
          }
          lappend stack [list [output_net $inst] $root ungated ""]
        } elseif {[string match ICG* $master] && [regexp {^u_clocking\.u_([a-z_]+)_gate\.} $name -> gate]} {
          # A regional gate ends the trunk of its domain.
          if {$region ne "ungated" || $leaf ne ""} {
            dict lappend structure $clock_name "regional gate $name lies below [expr {$leaf ne "" ? "leaf gate $leaf" : "the $region gate"}]"
          }
          dict set regional [list $clock_name $domain $gate] $name 1
          dict set gates [pin_name $iterm] [list $clock_name $domain $gate]
          set output [output_iterm $inst]
          if {$output ne "NULL"} {
            dict set gate_pins [list $clock_name $domain $gate] [list [pin_name $iterm] [pin_name $output]]
          }
          lappend stack [list [output_net $inst] $domain $gate ""]
        } elseif {[string match ICG* $master]} {
          # A leaf gate sits below its region's gate and drives its bank.
          if {$domain eq "none" || $region eq "ungated"} {
            dict lappend structure $clock_name "leaf gate $name lies on the [expr {$domain eq "none" ? "port side of the root muxes" : "trunk or ungated branch of $domain"}], below no regional gate"
          } elseif {$leaf ne ""} {
            dict lappend structure $clock_name "leaf gate $name lies below leaf gate $leaf"
          }
          set output [output_iterm $inst]
          dict set leaf_gates $name [list $clock_name $domain $region $master [pin_name $iterm] \
            [expr {$output eq "NULL" ? "" : [pin_name $output]}]]
          lappend stack [list [output_net $inst] $domain $region $name]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend stack [list [output_net $inst] $domain $region $leaf]
        } else {
          dict set sinks [pin_name $iterm] [list $clock_name $domain $region $leaf]
        }
      }
    }
  }
}

# The trunk of each domain ends in one gate per region.
dict for {key names} $regional {
  if {[dict size $names] != 1} {
    dict lappend structure [lindex $key 0] "[lindex $key 2] region of [lindex $key 1] has [dict size $names] regional gates: [dict keys $names]"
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
set arrival_of {}
dict for {pin entry} $sinks {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    puts "no clock arrival at $pin ($entry)"
    set failed 1
    continue
  }
  lassign $entry clock_name domain region
  dict set arrival_of $pin $arrival
  dict lappend stats [list $clock_name $domain $region] [list $arrival $pin]
  dict lappend stats [list $clock_name $domain all] [list $arrival $pin]
}

set insertion_limit $::env(CLOCK_INSERTION_PS)
set skew_limit      $::env(CLOCK_SKEW_PS)
set judge_latency   $::env(CLOCK_JUDGE_LATENCY)

set means {}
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
  dict set means $key $mean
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
# Structure and regions
# ============================================================================

proc spread {values} {
  if {$values eq {}} {
    return [list 0 - - -]
  }
  set sorted [lsort -real $values]
  return [list [llength $values] [format %.1f [lindex $sorted 0]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [format %.1f [lindex $sorted end]]]
}

# The trunk of each domain ends in one gate per region, and every leaf gate
# lies below one of them.
puts ""
puts "Clock structure, $mode mode at $corner"
dict for {key names} $regional {
  puts [format "  %-9s %-6s %-11s regional gate %s" {*}$key [join [dict keys $names] ", "]]
}
puts "  leaf clock gates: [dict size $leaf_gates]; spare cells with open outputs on clock nets, left out: [dict size $spares_met]"
set faults [concat {*}[dict values $structure]]
foreach fault $faults {
  puts "  FAIL structure: $fault"
}
if {$faults ne {}} {
  set failed 1
}

# A sink's region is that of the unit its instance name starts with, as
# the floorplan places the units (flow/floorplan.tcl). Every sink below a
# regional gate, directly or through a leaf gate, must belong to that
# gate's region. Sinks of no unit (the FIFO macros at the top level) and
# the ungated branch, which clocks sinks of several units by design, are
# not judged.
set unit_regions {
  u_intake     intake
  u_queue      intake
  u_footprint  intake
  u_size_table size_table
  u_window     window
  u_issue      window
  u_return     return
  u_axi        axi
}
proc unit_region {pin} {
  if {[regexp {^(u_[a-z_]+)[./]} $pin -> unit] && [dict exists $::unit_regions $unit]} {
    return [dict get $::unit_regions $unit]
  }
  return ""
}

set judged 0
set unjudged 0
set misplaced {}
dict for {pin entry} $sinks {
  lassign $entry clock_name domain region leaf
  if {$region in {ungated port}} {
    continue
  }
  set home [unit_region $pin]
  if {$home eq ""} {
    incr unjudged
    continue
  }
  incr judged
  if {$home ne $region} {
    lappend misplaced [list $pin $clock_name $region [expr {$leaf eq "" ? "-" : $leaf}] $home]
  }
}
puts ""
puts "Sink regions, $mode mode at $corner (unit of the instance name against the gate the clock comes through)"
puts "  $judged sinks below regional gates judged, $unjudged of no unit not judged, [llength $misplaced] in the wrong region"
foreach entry [lrange [lsort -index 0 $misplaced] 0 19] {
  puts [format "  FAIL region: %s clocked by %s through the %s gate (leaf gate %s), unit in the %s region" {*}$entry]
}
if {$misplaced ne {}} {
  set failed 1
}

# Per region: the leaf gates, the sinks behind them and those on the
# regional tree without a leaf gate, which are balanced to the gated ones.
set behind {}
set bank {}
set bank_units {}
dict for {pin entry} $sinks {
  lassign $entry clock_name domain region leaf
  if {[dict exists $arrival_of $pin]} {
    dict lappend behind [list $clock_name $domain $region [expr {$leaf ne ""}]] [dict get $arrival_of $pin]
    if {$leaf ne ""} {
      dict lappend bank $leaf [dict get $arrival_of $pin]
      dict set bank_units $leaf [unit_region $pin] 1
    }
  }
}
set leaf_count {}
dict for {name entry} $leaf_gates {
  dict incr leaf_count [lrange $entry 0 2]
}

puts ""
puts "Leaf clock gates by region, $mode mode at $corner (ps, late, derated)"
puts [format "  %-9s %-6s %-11s %5s %6s %8s %8s %8s %6s %8s %8s %8s %8s" clock domain region gates \
  gated min mean max direct min mean max "gap"]
foreach key [lsort [dict keys $stats]] {
  lassign $key clock_name domain region
  if {$region eq "all"} {
    continue
  }
  set gated  [spread [expr {[dict exists $behind [list {*}$key 1]] ? [dict get $behind [list {*}$key 1]] : {}}]]
  set direct [spread [expr {[dict exists $behind [list {*}$key 0]] ? [dict get $behind [list {*}$key 0]] : {}}]]
  set gap "-"
  if {[lindex $gated 0] > 0 && [lindex $direct 0] > 0} {
    set gap [format %.1f [expr {[lindex $direct 2] - [lindex $gated 2]}]]
  }
  puts [format "  %-9s %-6s %-11s %5d %6s %8s %8s %8s %6s %8s %8s %8s %8s" {*}$key \
    [expr {[dict exists $leaf_count $key] ? [dict get $leaf_count $key] : 0}] {*}$gated {*}$direct $gap]
}

if {$leaf_gates ne {}} {
  puts ""
  puts "Leaf clock gates, $mode mode at $corner (ps, late, derated)"
  puts [format "  %-9s %-6s %-11s %-22s %-24s %5s %8s %8s %8s %8s %8s  %s" clock domain region gate cell sinks \
    clk gclk min mean max units]
  foreach name [lsort -dictionary [dict keys $leaf_gates]] {
    lassign [dict get $leaf_gates $name] clock_name domain region master clk_pin gclk_pin
    set clk_at  [late_arrival $clk_pin]
    set gclk_at [expr {$gclk_pin eq "" ? "" : [late_arrival $gclk_pin]}]
    set bank_spread [spread [expr {[dict exists $bank $name] ? [dict get $bank $name] : {}}]]
    set units [expr {[dict exists $bank_units $name] ? [lsort [dict keys [dict get $bank_units $name]]] : "-"}]
    if {[lindex $bank_spread 0] == 0} {
      puts "  FAIL structure: leaf gate $name clocks no sink"
      set failed 1
    }
    puts [format "  %-9s %-6s %-11s %-22s %-24s %5d %8s %8s %8s %8s %8s  %s" $clock_name $domain $region $name \
      $master [lindex $bank_spread 0] [in_ps $clk_at] [in_ps $gclk_at] {*}[lrange $bank_spread 1 3] \
      [join [lmap unit $units {expr {$unit eq "" ? "none" : $unit}}] ,]]
  }
}

# The mean insertion of each domain against a reference, where one is given
# (CLOCK_MEAN_REF: clock=ps ..., within CLOCK_MEAN_TOLERANCE_PS).
set mean_refs {}
if {[info exists ::env(CLOCK_MEAN_REF)]} {
  foreach item $::env(CLOCK_MEAN_REF) {
    lassign [split $item =] ref_clock ref_value
    dict set mean_refs $ref_clock $ref_value
  }
}
if {$mean_refs ne {}} {
  set tolerance $::env(CLOCK_MEAN_TOLERANCE_PS)
  puts ""
  puts "Mean insertion against the reference, $mode mode at $corner (ps, late, derated)"
  puts [format "  %-9s %-6s %8s %10s %8s %9s  %s" clock domain mean reference change tolerance verdict]
  dict for {ref_clock ref_value} $mean_refs {
    set found 0
    foreach key [lsort [dict keys $means]] {
      lassign $key clock_name domain region
      if {$clock_name ne $ref_clock || $region ne "all"} {
        continue
      }
      set found 1
      set change [expr {[dict get $means $key] - $ref_value}]
      set verdict pass
      if {abs($change) > $tolerance} {
        set verdict "FAIL mean"
        set failed 1
      }
      puts [format "  %-9s %-6s %8.1f %10.1f %+8.1f %9s  %s" $clock_name $domain [dict get $means $key] $ref_value \
        $change $tolerance $verdict]
    }
    if {!$found} {
      puts "  FAIL mean: no sink of $ref_clock for its reference"
      set failed 1
    }
  }
}

# Registers on port paths lie within CLOCK_PORT_REGISTER_PS of the mean
# arrival of their domain, where a limit is given. They are found as
# sign-off finds them: the registers that capture from an input port other
# than a clock source, outside a path delay, and those in the fan-in of an
# output port with an output delay. Sign-off holds them at every corner to
# 5% of the period or 30 ps, whichever is larger, against the mean midway
# between early and late arrival of the registers; this report takes the
# late arrival of every sink, as above.
if {[info exists ::env(CLOCK_PORT_REGISTER_PS)] && $::env(CLOCK_PORT_REGISTER_PS) ne ""} {
  set port_limit $::env(CLOCK_PORT_REGISTER_PS)
  # The timer's notes on the paths come before the section.
  puts ""
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  set port_pins {}
  if {$inputs ne {}} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        dict set port_pins [get_full_name [[$end target_clk_path] pin]] input
      }
    }
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  if {$outputs ne {}} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      set name [get_full_name $pin]
      dict set port_pins $name [expr {[dict exists $port_pins $name] ? "both" : "output"}]
    }
  }
  # The timer names pins without the escapes of the layout's names.
  set plain {}
  foreach pin [dict keys $sinks] {
    dict set plain [string map {\\ ""} $pin] $pin
  }
  set worst {}
  set unmatched 0
  set gated_ports {}
  dict for {name side} $port_pins {
    set name [string map {\\ ""} $name]
    if {![dict exists $plain $name] || ![dict exists $arrival_of [dict get $plain $name]]} {
      incr unmatched
      continue
    }
    set pin [dict get $plain $name]
    lassign [dict get $sinks $pin] clock_name domain region leaf
    if {$leaf ne ""} {
      dict set gated_ports $pin $leaf
    }
    set key [list $clock_name $domain all]
    set off [expr {[dict get $arrival_of $pin] - [dict get $means $key]}]
    dict lappend worst $key [list [expr {abs($off)}] $off $pin $side]
  }
  puts "Port registers, $mode mode at $corner (ps from the mean of the domain, late, derated)"
  puts [format "  %-9s %-6s %6s %8s %8s %8s %6s  %-8s %s" clock domain count mean worst limit over verdict pin]
  foreach key [lsort [dict keys $worst]] {
    set ranked [lsort -real -decreasing -index 0 [dict get $worst $key]]
    lassign [lindex $ranked 0] size off pin side
    set over 0
    foreach entry $ranked {
      if {[lindex $entry 0] > $port_limit} {
        incr over
      }
    }
    set verdict pass
    if {$over} {
      set verdict "FAIL port"
      set failed 1
    }
    puts [format "  %-9s %-6s %6d %8.1f %+8.1f %8s %6d  %-8s %s (%s)" [lindex $key 0] [lindex $key 1] \
      [llength $ranked] [dict get $means $key] $off $port_limit $over $verdict $pin $side]
  }
  puts "  [dict size $port_pins] registers on port paths, [expr {[dict size $port_pins] - $unmatched}] of them clock sinks here"

  # Port registers stay on their region's tree, behind no leaf gate.
  puts "  [dict size $gated_ports] of them behind a leaf gate"
  dict for {pin leaf} $gated_ports {
    puts "  FAIL port register $pin behind leaf gate $leaf"
    set failed 1
  }
}

# Every sink with its region, leaf gate and arrival, for a closer look
if {[info exists ::env(CLOCK_SINK_LIST)] && $::env(CLOCK_SINK_LIST) ne ""} {
  set handle [open $::env(CLOCK_SINK_LIST) w]
  puts $handle "pin\tclock\tdomain\tregion\tleaf_gate\tunit_region\tarrival_ps"
  foreach pin [lsort -dictionary [dict keys $sinks]] {
    lassign [dict get $sinks $pin] clock_name domain region leaf
    set home [unit_region $pin]
    puts $handle [join [list $pin $clock_name $domain $region [expr {$leaf eq "" ? "-" : $leaf}] \
      [expr {$home eq "" ? "-" : $home}] [in_ps [expr {[dict exists $arrival_of $pin] ? [dict get $arrival_of $pin] : ""}]]] "\t"]
  }
  close $handle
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
