# ----------------------------------------------------------------------------
# route_report.tcl  Global route by layer, net class and region
# ----------------------------------------------------------------------------

# The router's overflow figures exist only as messages, so the caller runs
# global_route under tee -variable ::route_output. The usage map is the
# last route's only if flow/route_usage.tcl was read before that route.
if {![info exists ::route_usage_fresh]} {
  error "route_report: flow/route_usage.tcl was not read before the global route"
}
if {!$::route_usage_fresh} {
  error "route_report: no global route has ended in this session"
}
set report_dir $::env(ROUTE_REPORT_DIR)
file mkdir $report_dir

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc value_of {dictionary args} {
  set default [lindex $args end]
  set keys    [lrange $args 0 end-1]
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return $default
}

# ============================================================================
# Regions
# ============================================================================

# From the REGIONS of a floorplan DEF, or from boxes in microns given as
# name x0 y0 x1 y1, a name once per box
set regions {}
if {[info exists ::env(ROUTE_REGIONS_DEF)] && $::env(ROUTE_REGIONS_DEF) ne ""} {
  set input [open $::env(ROUTE_REGIONS_DEF)]
  set text  [read $input]
  close $input
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> def_units]} {
    error "route_report: no UNITS in $::env(ROUTE_REGIONS_DEF)"
  }
  if {![regexp {\nREGIONS\s+\d+\s*;(.*?)\nEND REGIONS} $text -> section]} {
    error "route_report: no REGIONS in $::env(ROUTE_REGIONS_DEF)"
  }
  foreach statement [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+([^+]*)} $statement -> name points]} {
      continue
    }
    set corners [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points]
    foreach {- x0 y0 - x1 y1} $corners {
      lappend regions [list $name \
        [expr {double(min($x0, $x1)) / $def_units}] [expr {double(min($y0, $y1)) / $def_units}] \
        [expr {double(max($x0, $x1)) / $def_units}] [expr {double(max($y0, $y1)) / $def_units}]]
    }
  }
} elseif {[info exists ::env(ROUTE_REGIONS)] && $::env(ROUTE_REGIONS) ne ""} {
  if {[llength $::env(ROUTE_REGIONS)] % 5 != 0} {
    error "route_report: ROUTE_REGIONS takes a name and four coordinates per box"
  }
  foreach {name x0 y0 x1 y1} $::env(ROUTE_REGIONS) {
    lappend regions [list $name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  }
} else {
  error "route_report: neither ROUTE_REGIONS_DEF nor ROUTE_REGIONS is set"
}
if {$regions eq {}} {
  error "route_report: no region boxes found"
}

# A point on a shared edge goes to the region listed first.
proc region_at {x y} {
  foreach box $::regions {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return outside
}

set region_names {}
foreach box $regions {
  if {[lindex $box 0] ni $region_names} {
    lappend region_names [lindex $box 0]
  }
}
lappend region_names outside

# ============================================================================
# Net classes
# ============================================================================

# Spare ties first, then the wide rule. Every other clock net counts as a
# leaf net.
set classes {signal wide leaf spare}
set class_of {}
set class_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[string match spare_* $name]} {
    set class spare
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    set class wide
  } elseif {$type eq "CLOCK"} {
    set class leaf
  } else {
    set class signal
  }
  dict set class_of $name $class
  dict incr class_nets $class
}

# ============================================================================
# Routed length by layer and class
# ============================================================================

# Segments run from gcell centre to gcell centre. Vias are left out.
set segments $report_dir/route_report.segments
write_global_route_segments $segments
set input [open $segments]
set length {}
set class signal
while {[gets $input line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 1 && $fields ni {( )}} {
    set class signal
    if {[dict exists $class_of $fields]} {
      set class [dict get $class_of $fields]
    }
    continue
  }
  if {[llength $fields] != 6} {
    continue
  }
  lassign $fields x0 y0 layer0 x1 y1 layer1
  if {$layer0 ne $layer1} {
    continue
  }
  dict set length $layer0 $class [expr {[value_of $length $layer0 $class 0] + abs($x1 - $x0) + abs($y1 - $y0)}]
}
close $input
file delete $segments
if {$length eq {}} {
  error "route_report: the global route holds no wire"
}

# ============================================================================
# Gcell usage
# ============================================================================

# The usage map of flow/route_usage.tcl counts blockage and the layer
# adjustment as used tracks. A layer that is full without a wire is taken as
# blocked and left out of its direction's sums, and a gcell without a wire
# in a direction is left out of that direction's counts.
set usage_map $report_dir/route_usage.csv
write_route_usage $usage_map

set input [open $usage_map]
gets $input header
set layers {}
set layer_over {}
set layer_excess {}
array set gcell {}
while {[gets $input line] >= 0} {
  lassign [split $line ,] column row x0 y0 x1 y1 layer direction capacity usage wires
  if {$layer ni $layers} {
    lappend layers $layer
    dict set direction_of $layer $direction
  }
  set key "$direction $column $row"
  if {![info exists gcell($key)]} {
    set gcell($key) [list 0 0 0 $x0 $y0 $x1 $y1]
  }
  if {$wires > 0 || $usage < $capacity} {
    lassign $gcell($key) used tracks crossing
    set gcell($key) [lreplace $gcell($key) 0 2 [expr {$used + $usage}] [expr {$tracks + $capacity}] \
                       [expr {$crossing + $wires}]]
  }
  if {$wires > 0 && $capacity > 0} {
    if {$usage > 0.9 * $capacity} {
      dict incr layer_over "$layer 90"
    }
    if {$usage > $capacity} {
      dict incr layer_over "$layer 100"
    }
  }
  if {$usage > $capacity} {
    dict incr layer_excess $layer [expr {int($usage - $capacity)}]
  }
}
close $input

# Direction totals and the fullest gcells
set direction_over {}
set region_over {}
set ranked {horizontal {} vertical {}}
foreach key [array names gcell] {
  lassign $key direction column row
  lassign $gcell($key) used tracks crossing x0 y0 x1 y1
  if {$crossing == 0 || $tracks == 0} {
    continue
  }
  set ratio  [expr {double($used) / $tracks}]
  set region [region_at [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  dict incr direction_over "$direction wired"
  foreach limit {90 100} {
    if {$ratio > $limit / 100.0} {
      dict incr direction_over "$direction $limit"
      dict incr region_over "$region $direction $limit"
    }
  }
  dict lappend ranked $direction [list $ratio $crossing $column $row $used $tracks $x0 $y0 $x1 $y1 $region]
}

# ============================================================================
# Report
# ============================================================================

puts ""
puts "Global route by layer and net class"
puts "Length in um along gcell centres; gcells with a wire on the layer over 90% and 100% of capacity."
puts [format "%-6s %-10s %10s %10s %10s %10s %10s %8s %8s %8s" \
  Layer Direction signal wide leaf spare total ">90%" ">100%" excess]
set class_total {}
foreach layer $layers {
  set row_total 0
  set cells {}
  foreach class $classes {
    set microns [expr {[value_of $length $layer $class 0] / double($units)}]
    lappend cells [format %.1f $microns]
    set row_total [expr {$row_total + $microns}]
    dict set class_total $class [expr {[value_of $class_total $class 0] + $microns}]
  }
  puts [format "%-6s %-10s %10s %10s %10s %10s %10.1f %8d %8d %8d" $layer [dict get $direction_of $layer] \
    {*}$cells $row_total [value_of $layer_over "$layer 90" 0] [value_of $layer_over "$layer 100" 0] \
    [value_of $layer_excess $layer 0]]
}
set cells {}
set sum 0
foreach class $classes {
  lappend cells [format %.1f [dict get $class_total $class]]
  set sum [expr {$sum + [dict get $class_total $class]}]
}
puts [format "%-6s %-10s %10s %10s %10s %10s %10.1f" Total "" {*}$cells $sum]
set cells {}
foreach class $classes {
  lappend cells [value_of $class_nets $class 0]
}
puts [format "%-6s %-10s %10s %10s %10s %10s" Nets "" {*}$cells]

puts ""
puts "Gcells by direction, usage summed over the unblocked layers of the direction"
puts [format "%-10s %-12s %8s %8s %8s" Direction Layers wired ">90%" ">100%"]
foreach direction {horizontal vertical} {
  set names {}
  foreach layer $layers {
    if {[dict get $direction_of $layer] eq $direction} {
      lappend names $layer
    }
  }
  puts [format "%-10s %-12s %8d %8d %8d" $direction [join $names ,] \
    [value_of $direction_over "$direction wired" 0] [value_of $direction_over "$direction 90" 0] \
    [value_of $direction_over "$direction 100" 0]]
}

puts ""
puts "Gcells over 90% and 100% by region"
puts [format "%-12s %8s %8s %8s %8s" Region "H >90%" "H >100%" "V >90%" "V >100%"]
foreach region $region_names {
  puts [format "%-12s %8d %8d %8d %8d" $region \
    [value_of $region_over "$region horizontal 90" 0] [value_of $region_over "$region horizontal 100" 0] \
    [value_of $region_over "$region vertical 90" 0] [value_of $region_over "$region vertical 100" 0]]
}

# Ties go to the gcell with more wires, then to the lower left.
foreach direction {horizontal vertical} {
  puts ""
  puts "Fullest gcells, $direction"
  puts [format "%4s %6s %4s %-31s %6s %6s %7s %5s  %s" Rank Column Row "Box (um)" Used Tracks Usage Wires Region]
  set list [lsort -integer -index 3 [dict get $ranked $direction]]
  set list [lsort -integer -index 2 $list]
  set list [lsort -integer -decreasing -index 1 $list]
  set list [lsort -real -decreasing -index 0 $list]
  set rank 0
  foreach entry [lrange $list 0 9] {
    lassign $entry ratio crossing column row used tracks x0 y0 x1 y1 region
    puts [format "%4d %6d %4d %-31s %6g %6g %6.1f%% %5d  %s" [incr rank] $column $row \
      "($x0, $y0) ($x1, $y1)" $used $tracks [expr {100.0 * $ratio}] $crossing $region]
  }
}

# ============================================================================
# Router's figures
# ============================================================================

puts ""
puts "Router's overflow"
if {![info exists ::route_output] || $::route_output eq ""} {
  puts "  not captured: run global_route under tee -variable ::route_output"
} else {
  set round 0
  foreach line [split $::route_output \n] {
    if {[regexp {Overflow of the first routes: (\d+) tracks on (\d+) gcell edges} $line -> tracks edges]} {
      puts [format "  %-14s %8d tracks on %6d gcell edges" "first routes" $tracks $edges]
    } elseif {[regexp {Overflow: (\d+) tracks on (\d+) gcell edges} $line -> tracks edges]} {
      puts [format "  %-14s %8d tracks on %6d gcell edges" "round $round" $tracks $edges]
      incr round
    } elseif {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
      puts [format "  %-14s %8d tracks on %6d gcell edges" final $tracks $edges]
    } elseif {[regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
                 -> layer resource demand percent over_h over_v over]} {
      puts [format "  %-6s resource %8d  demand %7d  %6.2f%%  overflow %d" $layer $resource $demand $percent $over]
    } elseif {[regexp {Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)%} $line \
                 -> x0 y0 x1 y1 percent]} {
      puts "  tightest area ($x0, $y0) ($x1, $y1) um at $percent%, region\
        [region_at [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]"
    } elseif {[regexp {Total wirelength: (\d+) um} $line -> microns]} {
      puts "  wire length $microns um"
    }
  }
}
set markers [$block findMarkerCategory "Global route"]
set marked 0
if {$markers ne "NULL"} {
  set marked [llength [$markers getAllMarkers]]
}
puts "  congestion markers $marked"
