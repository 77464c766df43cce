# ----------------------------------------------------------------------------
# layout_image.tcl  Picture of the routed layout from the final DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The viewer's controls work only inside it, so the view runs as its script.
proc draw_layout {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}

gui::show draw_layout false
