# ----------------------------------------------------------------------------
# path_classes.tcl  Worst setup path of each path class
# ----------------------------------------------------------------------------

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)

# A routed layout is timed with its extracted wires and clock trees, read
# ahead of the constraints, whose port budgets count from the trees' mean
# arrival. A layout with trees but no routes (PATHS_PROPAGATED) takes its
# trees with estimated wires, and a placed one has ideal clocks.
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)} {
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_sdc $::env(PATHS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ============================================================================
# Classes
# ============================================================================

# The first class whose rule matches takes the path. A rule tests the
# startpoint, the endpoint and the two clocks.
proc path_class {start end start_clock end_clock start_is_macro} {
  set ports "$start $end"
  if {[regexp {(^| )(req_|ret_|irq_error)} $ports]} {
    return request_return_ports
  }
  if {[regexp {(^| )axi_} $ports]} {
    return axi_ports
  }
  if {[regexp {(^| )(rst_|scan_)} $ports]} {
    return resets_scan_ports
  }
  if {$start_clock ne $end_clock} {
    return crossings
  }
  if {$start_is_macro} {
    return sram_read_data
  }
  if {[regexp {_gate\.u_cell/ENA$} $end]} {
    return gate_enables
  }
  if {[regexp {^clockgate\$_\d+/ENA$} $end]} {
    return leaf_gate_enables
  }
  if {$end_clock eq "clk_mc"} {
    return clk_mc_internal
  }
  if {[regexp {^u_window\.entry\[\d+\]\.row_hit} $end]} {
    return issue_to_row_hit
  }
  if {[regexp {^u_window\.(selected|pick_valid|passed_step|insert_hit|entry\[\d+\]\.passed)} $end]} {
    return compare_reduce
  }
  if {[regexp {^u_window\.(entry\[\d+\]\.(valid|mask|slot|tile|size)|age_row|insert_)} $end]} {
    return insert_fanout
  }
  if {[regexp {^u_window\.(entry\[\d+\]\.burst|open_)} $end]} {
    return issue_to_entries
  }
  return clk_core_other
}

set classes {
  issue_to_row_hit     "issue stage into row_hit"
  issue_to_entries     "issue stage into bursts and open rows"
  compare_reduce       "compare and reduce"
  insert_fanout        "insert fanout"
  sram_read_data       "SRAM read data"
  gate_enables         "gate enables"
  leaf_gate_enables    "leaf gate enables"
  request_return_ports "request and return ports"
  axi_ports            "AXI ports"
  clk_mc_internal      "clk_mc internal"
  crossings            "crossings"
  resets_scan_ports    "resets and scan ports"
  clk_core_other       "other clk_core paths"
}

# ============================================================================
# Paths
# ============================================================================

set worst {}
set port_inside {}
set port_farthest {}
foreach {class title} $classes {
  dict set count $class 0
  dict set failing $class 0
  dict set tns $class 0.0
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# Manhattan distance in um from a port's pin to the register at the other
# end of its path
proc port_distance {port pin} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set box   [[$block findBTerm $port] getBBox]
  set inst  [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "no instance for $pin"
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs(($x - ([$box xMin] + [$box xMax]) / 2.0)) + abs(($y - ([$box yMin] + [$box yMax]) / 2.0))}]
  return [expr {$distance / $dbu}]
}

# The worst path to each endpoint of a search, into the class that the
# search names, or else the class of its rule
proc collect {forced args} {
  global count failing tns worst port_inside port_farthest
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint {*}$args]
  set taken 0
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set end_clock   [clock_name [get_property $path_end endpoint_clock]]
    set from_port   [expr {[get_ports -quiet $start] ne ""}]
    set to_port     [expr {[get_ports -quiet $end] ne ""}]
    set from_macro  [regexp {\.u_macro/} $start]
    if {$forced ne ""} {
      set class $forced
    } elseif {$from_port || $to_port || $from_macro} {
      # Port and SRAM paths come from searches of their own.
      continue
    } else {
      set class [path_class $start $end $start_clock $end_clock $from_macro]
    }
    incr taken
    set slack [get_property $path_end slack]
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
      dict set tns $class [expr {[dict get $tns $class] + $slack}]
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }

    # Inside the block a port path runs from the input port to the register,
    # or from the register's output to the output port.
    if {$class in {request_return_ports axi_ports}} {
      set points [get_property $path_end points]
      set first  [expr {$from_port ? 0 : 1}]
      set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points $first] arrival]}]
      set key "$class [expr {$from_port ? "input" : "output"}]"
      set distance [expr {$from_port ? [port_distance $start $end] : [port_distance $end $start]}]
      if {![dict exists $port_inside $key] || $inside > [lindex [dict get $port_inside $key] 0]} {
        dict set port_inside $key [list $inside $start $end $slack $distance]
      }
      if {![dict exists $port_farthest $key] || $distance > [lindex [dict get $port_farthest $key] 0]} {
        dict set port_farthest $key [list $distance $start $end]
      }
    }
  }
  return $taken
}

proc ports_of {direction patterns} {
  return [get_ports $patterns -filter "direction == $direction"]
}

set macros [get_cells {*.u_macro}]
set searches [list \
  request_return_ports [list -from [ports_of input {req_* ret_*}]] \
  request_return_ports [list -to   [ports_of output {req_* ret_* irq_error}]] \
  axi_ports            [list -from [ports_of input axi_*]] \
  axi_ports            [list -to   [ports_of output axi_*]] \
  resets_scan_ports    [list -from [ports_of input {rst_* scan_*}]] \
  resets_scan_ports    [list -to   [ports_of output scan_*]] \
  sram_read_data       [list -from $macros] \
  {}                   {}]
set total 0
foreach {class search} $searches {
  incr total [collect $class {*}$search]
}
if {$total == 0} {
  error "no timing path found"
}

# ============================================================================
# Summary
# ============================================================================

puts "Path classes (setup, the worst path to each endpoint of each search, $total paths)"
puts [format "  %-40s %9s %9s %8s %11s  %s" class endpoints failing "worst ps" "TNS ps" "worst path"]
foreach {class title} $classes {
  if {![dict exists $worst $class]} {
    puts [format "  %-40s %9d %9s %8s %11s  %s" $title 0 - - - "no path"]
    continue
  }
  lassign [dict get $worst $class] slack start end
  puts [format "  %-40s %9d %9d %8.1f %11.1f  %s -> %s" $title [dict get $count $class] \
    [dict get $failing $class] $slack [dict get $tns $class] $start $end]
}

puts ""
puts "Port paths inside the block (port to register, register output to port)"
puts [format "  %-36s %9s %8s %11s  %s" "class and direction" "inside ps" "slack ps" "distance um" path]
foreach key [lsort [dict keys $port_inside]] {
  lassign [dict get $port_inside $key] inside start end slack distance
  puts [format "  %-36s %9.1f %8.1f %11.1f  %s -> %s" $key $inside $slack $distance $start $end]
}

puts ""
puts "Port registers farthest from their pins"
puts [format "  %-36s %11s  %s" "class and direction" "distance um" path]
foreach key [lsort [dict keys $port_farthest]] {
  lassign [dict get $port_farthest $key] distance start end
  puts [format "  %-36s %11.1f  %s -> %s" $key $distance $start $end]
}

# ============================================================================
# Worst path of each class
# ============================================================================

foreach {class title} $classes {
  if {![dict exists $worst $class]} {
    continue
  }
  lassign [dict get $worst $class] slack start end
  puts ""
  puts "Worst path: $title"
  if {[get_ports -quiet $start] ne ""} {
    set from [get_ports $start]
  } else {
    set from [get_pins $start]
  }
  if {[get_ports -quiet $end] ne ""} {
    set to [get_ports $end]
  } else {
    set to [get_pins $end]
  }
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# ============================================================================
# Worst path from given registers
# ============================================================================

# PATHS_FROM names clock pins of registers, such as those of the issue
# stage's credit count, whose worst path is reported whatever its class.
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
  set from [get_pins $::env(PATHS_FROM)]
  if {[llength $from] == 0} {
    error "PATHS_FROM matches no pin: $::env(PATHS_FROM)"
  }
  puts ""
  puts "Worst path from $::env(PATHS_FROM) ([llength $from] pins)"
  report_checks -path_delay max -from $from -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# ============================================================================
# Worst slack of named groups
# ============================================================================

# PATHS_GROUPS holds triples of a label, the clock pins of the start
# registers and the data pins of the end registers, such as the records'
# read on the return beat path. A pattern that matches nothing fails.
if {[info exists ::env(PATHS_GROUPS)] && $::env(PATHS_GROUPS) ne ""} {
  puts ""
  puts "Path groups (setup, worst path of each)"
  puts [format "  %-28s %9s  %s" group "worst ps" "worst path"]
  foreach {label from_pattern to_pattern} $::env(PATHS_GROUPS) {
    set from [get_pins $from_pattern]
    set to   [get_pins $to_pattern]
    if {[llength $from] == 0 || [llength $to] == 0} {
      error "path group $label: no pin matches $from_pattern or $to_pattern"
    }
    set path [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {[llength $path] == 0} {
      error "path group $label: no timed path"
    }
    set path [lindex $path 0]
    puts [format "  %-28s %9.1f  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
