# ----------------------------------------------------------------------------
# image.tcl  Placement picture from a stage's DEF, units in colour
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The viewer's controls work only inside it, so the views run as its script.
proc draw_views {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true

  # Registers of each unit in a highlight colour of their own
  set highlight 0
  foreach unit {u_intake u_queue u_footprint u_size_table u_window u_issue u_return u_axi} {
    select -type Inst -name "$unit.*" -highlight $highlight
    incr highlight
  }
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)

  if {[info exists ::env(IMAGE_DENSITY_FILE)]} {
    gui::clear_highlights -1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_DENSITY_FILE)
  }
}

gui::show draw_views false
