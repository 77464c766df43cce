# ----------------------------------------------------------------------------
# route_usage.tcl  Gcell usage and capacity of the last global route
# ----------------------------------------------------------------------------

# The router keeps its usage map in the gcell grid of the database, and a
# layout read from disk brings the map of the run that wrote it. A stage
# therefore sources this file before its global route, and the map is
# written only after a global route of the same session has ended. The
# routes of an incremental session are final only at its end.
set ::route_usage_fresh 0
trace add execution global_route leave {apply {{command code result operation} {
  if {$code == 0} {
    set ::route_usage_fresh [expr {"-start_incremental" ni $command}]
  }
}}}

# One line per gcell and routing layer, with the gcell box in microns:
#   capacity  tracks of the layer through the gcell
#   usage     tracks taken, by global routes and by what blocks them
#             (obstructions, the power grid, the layer adjustment)
#   wires     global-route segments over the gcell's edge on the layer
# A gcell is full at 100% usage. The grid does not hold the blockage apart,
# so a layer with usage at capacity and no wire is blocked, not crowded.
proc write_route_usage {file} {
  file delete $file
  if {!$::route_usage_fresh} {
    error "write_route_usage: no global route has ended in this session since flow/route_usage.tcl was read"
  }
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$block getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    error "write_route_usage: the layout has no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  if {[llength $grid_x] == 0 || [llength $grid_y] == 0} {
    error "write_route_usage: the gcell grid is empty"
  }

  # Routing layers of the stage
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top    [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $bottom && $level <= $top} {
      lappend layers $layer
    }
  }
  if {[llength $layers] != $top - $bottom + 1} {
    error "write_route_usage: routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) not found"
  }

  # Wires per gcell edge
  # A segment from one gcell centre to another crosses the edges between
  # them, and each edge is counted at its lower or left gcell.
  set segments $file.segments
  write_global_route_segments $segments
  set input [open $segments]
  set wires [dict create]
  set planar 0
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} {
      continue
    }
    lassign $fields x0 y0 layer0 x1 y1 layer1
    if {$layer0 ne $layer1 || ($x0 == $x1 && $y0 == $y1)} {
      continue
    }
    set column0 [$grid getXIdx [expr {min($x0, $x1)}]]
    set column1 [$grid getXIdx [expr {max($x0, $x1)}]]
    set row0    [$grid getYIdx [expr {min($y0, $y1)}]]
    set row1    [$grid getYIdx [expr {max($y0, $y1)}]]
    for {set column $column0} {$column <= $column1} {incr column} {
      for {set row $row0} {$row <= $row1} {incr row} {
        if {$column < $column1 || $row < $row1} {
          dict incr wires "$layer0 $column $row"
        }
      }
    }
    incr planar
  }
  close $input
  file delete $segments
  if {$planar == 0} {
    error "write_route_usage: the global route holds no wire"
  }

  # Gcell edges in microns; the last gcell ends at the die
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set edges_x {}
  foreach x [concat $grid_x [$die xMax]] {
    lappend edges_x [format %.3f [expr {double($x) / $units}]]
  }
  set edges_y {}
  foreach y [concat $grid_y [$die yMax]] {
    lappend edges_y [format %.3f [expr {double($y) / $units}]]
  }

  # Map
  # It goes to a temporary file first, so that an error leaves no part of
  # it under the final name.
  set temporary $file.tmp
  set out [open $temporary w]
  puts $out "column,row,x0,y0,x1,y1,layer,direction,capacity,usage,wires"
  set totals {}
  foreach layer $layers {
    set name      [$layer getName]
    set direction [string tolower [$layer getDirection]]
    set capacity_sum 0
    set usage_sum    0
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      set x0 [lindex $edges_x $column]
      set x1 [lindex $edges_x $column+1]
      for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set capacity [format %g [$grid getCapacity $layer $column $row]]
        set usage    [format %g [$grid getUsage $layer $column $row]]
        set count    0
        if {[dict exists $wires "$name $column $row"]} {
          set count [dict get $wires "$name $column $row"]
        }
        set capacity_sum [expr {$capacity_sum + $capacity}]
        set usage_sum    [expr {$usage_sum + $usage}]
        puts $out "$column,$row,$x0,[lindex $edges_y $row],$x1,[lindex $edges_y $row+1],$name,$direction,$capacity,$usage,$count"
      }
    }
    if {$capacity_sum == 0 || $usage_sum == 0} {
      close $out
      file delete $temporary
      error "write_route_usage: layer $name has capacity $capacity_sum and usage $usage_sum in the gcell grid"
    }
    lappend totals "$name [format %.1f [expr {100.0 * $usage_sum / $capacity_sum}]]%"
  }
  close $out
  file rename -force $temporary $file

  puts "Route usage: [llength $grid_x] x [llength $grid_y] gcells, $planar wires, tracks taken: [join $totals {, }]"
}
