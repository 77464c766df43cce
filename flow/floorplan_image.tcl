# ----------------------------------------------------------------------------
# floorplan_image.tcl  Picture of the floorplan with regions and M6 grid
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set resolution $::env(IMAGE_RESOLUTION)
set text_size  [expr {max(8, round(2.8 / $resolution))}]

# Region guides
set guides [odb::dbMarkerCategory_createOrReplace $block "Region guides"]
set labels {}
foreach region [$block getRegions] {
  set area 0
  set label_box {}
  foreach box [$region getBoundaries] {
    set marker [odb::dbMarker_create $guides]
    set shape [odb::Cuboid]
    $shape init [$box xMin] [$box yMin] 0 [$box xMax] [$box yMax] 0
    $marker addShape $shape
    set box_area [expr {double([$box getDX]) * [$box getDY]}]
    if {$box_area > $area} {
      set area $box_area
      set label_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend labels [$region getName] $label_box
}
if {$labels eq {}} {
  error "no region guide in $::env(IMAGE_DEF)"
}

# Placement blockages: hard ones (the corridor under a lifted macro row) and
# partial ones (pin channels and the strips at the macros' inner ends)
set hard 0
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    incr partial
  } else {
    incr hard
  }
}
puts "regions: [expr {[llength $labels] / 2}], placement blockages: $hard hard or soft, $partial partial"

proc draw_floorplan {} {
  global labels units text_size guides
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::select_marker_category $guides

  foreach {name box} $labels {
    lassign $box x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}] $name \
      "center" "white" $text_size
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[regexp {g_ram\\?\[(\d+)\\?\]} $name -> index]} {
      set name "size $index"
    } elseif {[regexp {g_fifo_ram\\?\[(\d+)\\?\]} $name -> index]} {
      set name "FIFO $index"
    } else {
      set name "queue"
    }
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + 0.85 * ([$box yMax] - [$box yMin])) / $units}] $name "center" "yellow" \
      [expr {$text_size * 2 / 3}]
  }

  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}

gui::show draw_floorplan false
