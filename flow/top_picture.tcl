# TOP-LAYER PICTURE
# The supply straps on M7 to M9 with their vias, without cells or signal wires.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_top_layers {} {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach layer {M7 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -width 1000 $::env(PICTURE_PNG)
}

gui::show draw_top_layers false
