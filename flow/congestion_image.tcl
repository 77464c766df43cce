# ----------------------------------------------------------------------------
# congestion_image.tcl  Global-route overflow drawn over the placed units
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The viewer's controls work only inside it, so the view runs as its script.
proc draw_congestion {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Units in their highlight colours, as in the placement picture
  set highlight 0
  foreach unit {u_intake u_queue u_footprint u_size_table u_window u_issue u_return u_axi} {
    select -type Inst -name "$unit.*" -highlight $highlight
    incr highlight
  }

  # Each overflowing gcell edge of the router's report is one marker. The
  # router writes no report when nothing overflows.
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set markers [odb::dbMarkerCategory_createOrReplace [[ord::get_db] getChip] "Global route overflow"]
  set count 0
  if {![file exists $::env(IMAGE_MARKERS)]} {
    puts "no overflow report at $::env(IMAGE_MARKERS): no marker drawn"
  } else {
    set report [open $::env(IMAGE_MARKERS)]
    foreach line [split [read $report] "\n"] {
      if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set marker [odb::dbMarker_create $markers]
        set box [odb::Cuboid]
        $box init [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] 0 \
                  [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] 0
        $marker addShape $box
        incr count
      }
    }
    close $report
  }
  puts "overflow markers drawn: $count"
  gui::select_marker_category $markers
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}

gui::show draw_congestion false
