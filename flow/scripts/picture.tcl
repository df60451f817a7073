foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(RESOLUTION) $::env(PNG)
