# ----------------------------------------------------------------------------
# congestion_image.tcl  Global-route usage map by direction, with overflow
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set units      [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set resolution $::env(IMAGE_RESOLUTION)

# Labels keep their size in the layout at any resolution: size 28 at 0.1 um
# per pixel, where the viewer's font takes 3.9 um to the em.
set text_size [expr {max(8, round(2.8 / $resolution))}]
set line_step [expr {1.6 * $text_size * $resolution}]

# ============================================================================
# Usage map
# ============================================================================

set usage_file $::env(IMAGE_USAGE)
if {![file exists $usage_file]} {
  error "no usage map at $usage_file"
}
set input [open $usage_file]
set lines [split [string trim [read $input]] "\n"]
close $input

set required {column row x0 y0 x1 y1 layer direction capacity usage wires}
set header [split [lindex $lines 0] ,]
foreach name $required {
  set index [lsearch -exact $header $name]
  if {$index < 0} {
    error "$usage_file: no column $name in the header"
  }
  set field($name) $index
}

# A layer of a gcell that is full without a wire is blocked (by a macro or a
# power strap). It is left out of the sums, which would otherwise read 100%
# for gcells that carry no route at all.
set directions {horizontal vertical}
set layers {horizontal {} vertical {}}
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  set values [split $line ,]
  if {[llength $values] != [llength $header]} {
    error "$usage_file:$line_number: [llength $values] fields, [llength $header] expected"
  }
  foreach name $required {
    set $name [lindex $values $field($name)]
  }
  foreach name {column row wires} {
    if {![string is integer -strict [set $name]] || [set $name] < 0} {
      error "$usage_file:$line_number: $name is not a count: '[set $name]'"
    }
  }
  foreach name {capacity usage} {
    if {![string is double -strict [set $name]] || [set $name] < 0} {
      error "$usage_file:$line_number: $name is not a track count: '[set $name]'"
    }
  }
  foreach name {x0 y0 x1 y1} {
    if {![string is double -strict [set $name]]} {
      error "$usage_file:$line_number: $name is not a number: '[set $name]'"
    }
  }
  if {$direction ni $directions} {
    error "$usage_file:$line_number: unknown direction '$direction'"
  }
  if {[info exists seen($layer,$column,$row)]} {
    error "$usage_file:$line_number: gcell $column $row of $layer given twice"
  }
  set seen($layer,$column,$row) 1
  if {$layer ni [dict get $layers $direction]} {
    dict lappend layers $direction $layer
  }

  # Gcell boxes by column and row
  if {![info exists edges_x($column)]} {
    set edges_x($column) [list $x0 $x1]
  } elseif {$edges_x($column) ne [list $x0 $x1]} {
    error "$usage_file:$line_number: column $column spans $x0 to $x1, elsewhere $edges_x($column)"
  }
  if {![info exists edges_y($row)]} {
    set edges_y($row) [list $y0 $y1]
  } elseif {$edges_y($row) ne [list $y0 $y1]} {
    error "$usage_file:$line_number: row $row spans $y0 to $y1, elsewhere $edges_y($row)"
  }

  if {$usage >= $capacity && $wires == 0} {
    continue
  }
  if {![info exists capacity_sum($direction,$column,$row)]} {
    set capacity_sum($direction,$column,$row) 0.0
    set usage_sum($direction,$column,$row)    0.0
  }
  set capacity_sum($direction,$column,$row) [expr {$capacity_sum($direction,$column,$row) + $capacity}]
  set usage_sum($direction,$column,$row)    [expr {$usage_sum($direction,$column,$row) + $usage}]
}

# Every gcell of every layer, over the whole die
set columns [array size edges_x]
set rows    [array size edges_y]
for {set column 0} {$column < $columns} {incr column} {
  if {![info exists edges_x($column)]} {
    error "$usage_file: no gcell in column $column"
  }
}
for {set row 0} {$row < $rows} {incr row} {
  if {![info exists edges_y($row)]} {
    error "$usage_file: no gcell in row $row"
  }
}
foreach direction $directions {
  if {[dict get $layers $direction] eq {}} {
    error "$usage_file: no $direction layer"
  }
}
set layer_count [llength [concat {*}[dict values $layers]]]
if {[array size seen] != $columns * $rows * $layer_count} {
  error "$usage_file: [array size seen] gcell lines, $columns x $rows gcells on $layer_count layers expected"
}
set die_box [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
                  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set map_box [list [lindex $edges_x(0) 0] [lindex $edges_y(0) 0] \
                  [lindex $edges_x([expr {$columns - 1}]) 1] [lindex $edges_y([expr {$rows - 1}]) 1]]
foreach die_edge $die_box map_edge $map_box {
  if {abs($die_edge - $map_edge) > 0.001} {
    error "$usage_file: the map covers $map_box um, the die of $::env(IMAGE_DEF) $die_box um"
  }
}

# ============================================================================
# Bands and summary
# ============================================================================

# Upper limits in percent, colours and legend text of the bands
set bands {
  50       "#1d3f8f" "under 50%"
  70       "#2e9e44" "50 to 70%"
  85       "#e8c81a" "70 to 85%"
  100      "#f28c1b" "85 to 100%"
  Inf      "#e02020" "100% (full)"
}
set blocked_colour "#4a4a4a"

proc band_of {percent} {
  global bands
  set index 0
  foreach {limit colour text} $bands {
    if {$percent < $limit} {
      return $index
    }
    incr index
  }
}

foreach direction $directions {
  set count 0
  set highest -1
  set at_highest 0
  set over_80 0
  set over_90 0
  set full 0
  set over_100 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {![info exists capacity_sum($direction,$column,$row)]} {
        set band($direction,$column,$row) blocked
        continue
      }
      set percent [expr {100.0 * $usage_sum($direction,$column,$row) / $capacity_sum($direction,$column,$row)}]
      set band($direction,$column,$row) [band_of $percent]
      incr count
      if {$percent > $highest + 1e-9} {
        set highest $percent
        set at_highest 0
        set where [list [lindex $edges_x($column) 0] [lindex $edges_y($row) 0]]
      }
      if {abs($percent - $highest) <= 1e-9} {
        incr at_highest
      }
      if {$percent > 80} {incr over_80}
      if {$percent > 90} {incr over_90}
      if {$percent >= 100} {incr full}
      if {$percent > 100} {incr over_100}
    }
  }
  if {$count == 0} {
    error "$usage_file: every $direction gcell is blocked"
  }
  set blocked [expr {$columns * $rows - $count}]
  set summary($direction) [list $highest $over_90]
  puts [format "%s layers %s: %d gcells (%d blocked), highest %.1f%% (%d gcells, first at %s um),\
over 80%%: %d, over 90%%: %d, full: %d, over 100%%: %d" \
    $direction [join [dict get $layers $direction] " "] $count $blocked $highest $at_highest \
    [join $where " "] $over_80 $over_90 $full $over_100]
}

# ============================================================================
# Map shapes
# ============================================================================

# The map is drawn as special wires of a net of its own, one routing layer
# per band, so that the viewer's layer colours paint the bands. The vertical
# panel stands below the die.
set die_height [expr {([$die yMax] - [$die yMin]) / double($units)}]
set panel_gap  [expr {3 * $line_step}]
set panel_offset {horizontal 0.0}
dict set panel_offset vertical [expr {-($die_height + $panel_gap)}]

set paint_layers {M1 M2 M3 M4 M5}
set blocked_layer M6
set outline_layer M7

set map_net [odb::dbNet_create $block usage_map]
$map_net setSpecial
$map_net setSigType ANALOG
set map_wire [odb::dbSWire_create $map_net ROUTED]

proc add_box {layer_name x0 y0 x1 y1} {
  global map_wire tech units
  odb::dbSBox_create $map_wire [$tech findLayer $layer_name] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] NONE
}

proc add_outline {x0 y0 x1 y1 width} {
  global outline_layer
  add_box $outline_layer $x0 $y0 $x1 [expr {$y0 + $width}]
  add_box $outline_layer $x0 [expr {$y1 - $width}] $x1 $y1
  add_box $outline_layer $x0 $y0 [expr {$x0 + $width}] $y1
  add_box $outline_layer [expr {$x1 - $width}] $y0 $x1 $y1
}

# Gcells of one band next to each other in a row make one box.
foreach direction $directions {
  set offset [dict get $panel_offset $direction]
  for {set row 0} {$row < $rows} {incr row} {
    lassign $edges_y($row) y0 y1
    set start 0
    for {set column 1} {$column <= $columns} {incr column} {
      if {$column < $columns && $band($direction,$column,$row) eq $band($direction,$start,$row)} {
        continue
      }
      set value $band($direction,$start,$row)
      set layer_name [expr {$value eq "blocked" ? $blocked_layer : [lindex $paint_layers $value]}]
      add_box $layer_name [lindex $edges_x($start) 0] [expr {$y0 + $offset}] \
        [lindex $edges_x([expr {$column - 1}]) 1] [expr {$y1 + $offset}]
      set start $column
    }
  }
}

# Die and macros outlined in both panels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                         [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  }
}
set line_width $resolution
foreach direction $directions {
  set offset [dict get $panel_offset $direction]
  foreach box [concat [list $die_box] $macros] {
    lassign $box x0 y0 x1 y1
    add_outline $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}] $line_width
  }
}

# Legend swatches under the vertical panel, labels placed with the picture
lassign $die_box die_x0 die_y0 die_x1 die_y1
set legend_y [expr {$die_y0 + [dict get $panel_offset vertical] - 1.2 * $line_step}]
set swatch [expr {0.7 * $line_step}]
set legend {}
set x $die_x0
foreach {limit colour text} $bands layer_name $paint_layers {
  lappend legend $x $layer_name $text
  set x [expr {$x + $swatch + 1.0 + 0.62 * $text_size * $resolution * 1.39 * [string length $text] + 4.0}]
}
lappend legend $x $blocked_layer "blocked"
foreach {x layer_name text} $legend {
  add_box $layer_name $x [expr {$legend_y - $swatch / 2}] [expr {$x + $swatch}] [expr {$legend_y + $swatch / 2}]
}

# ============================================================================
# Overflow markers
# ============================================================================

# Each overflowing gcell of the router's report is one marker, in the panel
# of its direction. The router writes no report when nothing overflows.
set markers [odb::dbMarkerCategory_createOrReplace [[ord::get_db] getChip] "Global route overflow"]
set marker_count 0
if {![file exists $::env(IMAGE_MARKERS)]} {
  puts "no overflow report at $::env(IMAGE_MARKERS): no marker drawn"
} else {
  set report [open $::env(IMAGE_MARKERS)]
  set direction ""
  set entries 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr entries
      set direction ""
      regexp -nocase {(horizontal|vertical)} $line -> direction
      set direction [string tolower $direction]
    } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      if {$direction eq ""} {
        error "$::env(IMAGE_MARKERS): overflow at $x0 $y0 without a direction"
      }
      set offset [dict get $panel_offset $direction]
      set marker [odb::dbMarker_create $markers]
      set box [odb::Cuboid]
      $box init [expr {round($x0 * $units)}] [expr {round(($y0 + $offset) * $units)}] 0 \
                [expr {round($x1 * $units)}] [expr {round(($y1 + $offset) * $units)}] 0
      $marker addShape $box
      incr marker_count
    }
  }
  close $report
  if {$marker_count != $entries} {
    error "$::env(IMAGE_MARKERS): $entries overflow entries, $marker_count with a box"
  }
}
puts "overflow markers drawn: $marker_count"

# ============================================================================
# Picture
# ============================================================================

# The viewer's controls work only inside it, so the view runs as its script.
proc draw_usage {} {
  global bands paint_layers blocked_layer blocked_colour outline_layer
  global directions layers summary panel_offset die_box legend legend_y
  global line_step text_size swatch markers resolution

  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Analog" visible true
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  foreach {limit colour text} $bands layer_name $paint_layers {
    gui::set_display_controls "Layers/$layer_name" color $colour
  }
  gui::set_display_controls "Layers/$blocked_layer" color $blocked_colour
  gui::set_display_controls "Layers/$outline_layer" color "#ffffff"

  # Panel titles with their highest usage
  lassign $die_box x0 y0 x1 y1
  foreach direction $directions {
    lassign $summary($direction) highest over_90
    set title [format "%s layers (%s): highest %.1f%%, %d gcells over 90%%" \
      [string totitle $direction] [join [dict get $layers $direction] ", "] $highest $over_90]
    gui::add_label $x0 [expr {$y1 + [dict get $panel_offset $direction] + 0.8 * $line_step}] \
      $title "left center" "white" $text_size
  }

  foreach {x layer_name text} $legend {
    gui::add_label [expr {$x + $swatch + 1.0}] $legend_y $text "left center" "white" $text_size
  }
  set y [expr {$legend_y - $line_step}]
  foreach text {
    "Usage over capacity per gcell and direction. Usage counts blocked tracks and"
    "the layer adjustment, and a layer that is full without a wire counts as blocked."
  } {
    gui::add_label $x0 $y $text "left center" "white" $text_size
    set y [expr {$y - $line_step}]
  }

  gui::select_marker_category $markers
  set area [list [expr {$x0 - 2}] [expr {$legend_y - 2.6 * $line_step}] \
                 [expr {$x1 + 2}] [expr {$y1 + 1.6 * $line_step}]]
  save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
}

gui::show draw_usage false
