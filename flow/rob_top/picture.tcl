read_db $::env(PICTURE_ODB)
gui::design_created
set die [[ord::get_db_block] getDieArea]
set view [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# DISPLAY
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Banks and the signal wiring, without fill and the M8 and M9 mesh
gui::set_display_controls "Layers/*" visible true
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
save_image -area $view -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
