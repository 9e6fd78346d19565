# PNG of a layout DEF: openroad -no_init -exit flow/layout_image.tcl with IMAGE_DEF and IMAGE_PNG set.

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 2.0 $::env(IMAGE_PNG)
