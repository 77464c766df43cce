# ----------------------------------------------------------------------------
# layout_image.tcl  Routed layout with regions, macros, gates and spares
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set resolution $::env(IMAGE_RESOLUTION)

# Units of each clock region, in the order of the highlight colours
set regions {
  intake     {u_intake u_queue u_footprint}
  size_table {u_size_table}
  window     {u_window u_issue}
  return     {u_return}
  axi        {u_axi}
}
set colours {green yellow cyan magenta red}

# Labels keep their size in the layout at any resolution: size 28 at 0.1 um
# per pixel, where the viewer's font takes 3.9 um to the em.
set text_size [expr {max(8, round(2.8 / $resolution))}]

# Width of a label in microns, from the font's advances: narrow, wide,
# capital and other characters
proc text_width {text size} {
  global resolution
  set em 0.0
  foreach char [split $text {}] {
    if {[string first $char "ijlrtf .:,"] >= 0} {
      set em [expr {$em + 0.34}]
    } elseif {[string first $char "mwMW"] >= 0} {
      set em [expr {$em + 0.95}]
    } elseif {[string is upper $char]} {
      set em [expr {$em + 0.72}]
    } else {
      set em [expr {$em + 0.61}]
    }
  }
  return [expr {$em * 1.39 * $size * $resolution}]
}

# ============================================================================
# Cells, macros, roots and gates, spare clusters
# ============================================================================

set unit_region {}
dict for {region prefixes} $regions {
  foreach prefix $prefixes {
    dict set unit_region $prefix $region
  }
}

# A spare is named spare_<region>_<cluster>_<kind>. Region names hold
# underscores, so the cluster is read after a known region name.
proc spare_cluster {name} {
  global regions
  foreach region [dict keys $regions] {
    if {[string match "spare_${region}_*" $name]} {
      set rest [string range $name [string length "spare_${region}_"] end]
      return "$region [lindex [split $rest _] 0]"
    }
  }
  return "other [regsub {_[^_]*$} [string range $name 6 end] {}]"
}

set region_cells {}
set macros {}
set gates {}
set leaf_gates {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[string match "spare_*" $name]} {
    dict lappend spares [spare_cluster $name] $inst
  } elseif {[regexp {^u_clocking\.(u_core_root|u_mc_root|u_[a-z_]+_gate)\.} $name]} {
    lappend gates $inst
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_gates $inst
  } elseif {[dict exists $unit_region $unit]} {
    dict lappend region_cells [dict get $unit_region $unit] $name
  }
}
if {$gates eq {}} {
  error "no root mux or clock gate in the layout"
}
foreach region [dict keys $regions] {
  if {![dict exists $region_cells $region]} {
    error "no cell of region $region in the layout"
  }
}

# Cells that an ECO took or added, as name:label pairs, ringed in the
# picture, and named in a close-up of them with IMAGE_ZOOM_MARGIN (um)
set eco_cells {}
if {[info exists ::env(IMAGE_ECO_CELLS)]} {
  foreach pair $::env(IMAGE_ECO_CELLS) {
    lassign [split $pair :] name label
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no ECO cell $name in the layout"
    }
    lappend eco_cells $inst $label
  }
  puts "ECO cells: [expr {[llength $eco_cells] / 2}]"
}
set zoom [expr {[info exists ::env(IMAGE_ZOOM_MARGIN)] && $eco_cells ne {}}]

puts "macros: [llength $macros]"
puts "leaf clock gates: [llength $leaf_gates]"
puts "spare cells: [llength [concat {*}[dict values $spares]]] in [dict size $spares] clusters"
foreach region [concat [dict keys $regions] other] {
  set count [llength [dict keys $spares "$region *"]]
  if {$count > 0} {
    puts "  $region: $count clusters"
  }
}

proc enclosure {insts} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Spare clusters and macros are drawn as marker boxes. A cluster gets two
# boxes a pixel apart, 1.5 um out from its cells, so that its outline stays
# visible when the picture is scaled down.
set markers [odb::dbMarkerCategory_createOrReplace $block "Layout picture"]
proc add_marker {x0 y0 x1 y1 {margin 0}} {
  global markers
  set marker [odb::dbMarker_create $markers]
  set box [odb::Cuboid]
  $box init [expr {$x0 - $margin}] [expr {$y0 - $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}] 0
  $marker addShape $box
}

dict for {cluster insts} $spares {
  foreach margin [list 1.5 [expr {1.5 + $resolution}]] {
    add_marker {*}[enclosure $insts] [expr {round($margin * $units)}]
  }
}
foreach inst $macros {
  add_marker {*}[enclosure $inst]
}

# Macro label: the wrapper's name without u_ and _ram, and its index below
proc macro_labels {name} {
  set parts [split [regsub {\.u_macro$} $name {}] .]
  set labels [list [regsub {_ram$} [regsub {^u_} [lindex $parts end] {}] {}]]
  if {[regexp {\[([0-9]+)\\?\]} $name -> index]} {
    lappend labels $index
  }
  return $labels
}

# ============================================================================
# Picture
# ============================================================================

# The viewer's controls work only inside it, so the view runs as its script.
proc draw_layout {} {
  global block units die resolution regions colours text_size
  global region_cells macros gates leaf_gates spares markers eco_cells zoom

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Routing in one dim grey, so that cells and marks show through it
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" color "#383838"
    }
  }
  foreach layer {M1 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  # Registers of each region in its colour, macros left out
  set group 0
  foreach region [dict keys $regions] {
    foreach name [dict get $region_cells $region] {
      gui::highlight_inst $name $group
    }
    incr group
  }
  gui::select_marker_category $markers

  # Macro names shrink to fit the macro's width
  foreach inst $macros {
    lassign [enclosure $inst] x0 y0 x1 y1
    set labels [macro_labels [$inst getName]]
    set fit [expr {0.9 * ($x1 - $x0) / $units / [text_width [lindex $labels 0] $text_size]}]
    set size [expr {min($text_size, int($fit * $text_size))}]
    set step [expr {0.6 * $size * $resolution}]
    set x [expr {($x0 + $x1) / 2.0 / $units}]
    set y [expr {($y0 + $y1) / 2.0 / $units + $step * ([llength $labels] - 1)}]
    foreach label $labels {
      gui::add_label $x $y $label "center" "white" $size
      set y [expr {$y - 2 * $step}]
    }
  }

  # Roots and gates: a ring round them, named on the side towards the middle
  lassign [enclosure $gates] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $units}]
  set y [expr {($y0 + $y1) / 2.0 / $units}]
  gui::add_label $x $y "\u25cb" "center" "orange" [expr {3 * $text_size}]
  if {$x < ([$die xMin] + [$die xMax]) / 2.0 / $units} {
    gui::add_label [expr {$x + 4}] $y "clock roots and gates" "left center" "orange" $text_size
  } else {
    gui::add_label [expr {$x - 4}] $y "clock roots and gates" "right center" "orange" $text_size
  }

  # Leaf gates as white dots at their cells
  foreach inst $leaf_gates {
    lassign [enclosure $inst] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}] "\u2022" \
      "center" "white" $text_size
  }

  # ECO cells in a lime ring. The close-up numbers them and lists their
  # functions under the cells.
  if {$zoom} {
    set ring_size [expr {round(0.7 / (1.39 * $resolution))}]
    set number_size [expr {round(0.3 / (1.39 * $resolution))}]
  } else {
    set ring_size [expr {3 * $text_size}]
  }
  set number 1
  set legend {}
  foreach {inst label} $eco_cells {
    lassign [enclosure $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $units}]
    set y [expr {($y0 + $y1) / 2.0 / $units}]
    gui::add_label $x $y "\u25cb" "center" "lime" $ring_size
    if {$zoom} {
      gui::add_label $x $y $number "center" "white" $number_size
      lappend legend "$number $label ([$inst getName] [[$inst getMaster] getName])"
    }
    incr number
  }
  if {$zoom} {
    lassign [enclosure [dict keys $eco_cells]] x0 y0 x1 y1
    set margin $::env(IMAGE_ZOOM_MARGIN)
    set left [expr {$x0 / double($units) - $margin}]
    set y [expr {$y0 / double($units) - $margin - 0.5}]
    foreach line $legend {
      gui::add_label $left $y $line "left center" "lime" $number_size
      set y [expr {$y - 0.55}]
    }
    save_image -area [list [expr {$left - 0.5}] [expr {$y - 0.5}] \
                           [expr {$x1 / double($units) + $margin}] [expr {$y1 / double($units) + $margin}]] \
      -resolution $resolution $::env(IMAGE_FILE)
    return
  }

  # Legend of two lines under the die
  set x [expr {[$die xMin] / double($units)}]
  set y [expr {[$die yMin] / double($units) - 4}]
  foreach {text colour} [list "Registers by clock region:" white {*}[concat {*}[lmap region [dict keys $regions] colour $colours {list $region $colour}]]] {
    gui::add_label $x $y $text "left center" $colour $text_size
    set x [expr {$x + [text_width "$text  " $text_size]}]
  }
  if {$spares eq {}} {
    set text "Outlined in white: macros (no spare cells in this layout)"
  } else {
    set text "Outlined in white: macros and [dict size $spares] spare-cell clusters"
  }
  if {$leaf_gates ne {}} {
    append text ", white dots: [llength $leaf_gates] leaf clock gates"
  }
  gui::add_label [expr {[$die xMin] / double($units)}] [expr {$y - 5}] $text "left center" "white" $text_size
  set bottom 12
  if {$eco_cells ne {}} {
    gui::add_label [expr {[$die xMin] / double($units)}] [expr {$y - 10}] \
      "Lime rings: the [expr {[llength $eco_cells] / 2}] cells that the ECO took" "left center" "lime" $text_size
    set bottom 17
  }

  set area [list [expr {[$die xMin] / double($units) - 2}] [expr {[$die yMin] / double($units) - $bottom}] \
                 [expr {[$die xMax] / double($units) + 2}] [expr {[$die yMax] / double($units) + 2}]]
  save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
}

gui::show draw_layout false
