read_db $::env(PICTURE_ODB)

# DISPLAY
# Fill and the lower layers hide the placement at this size, so the picture
# shows cells, SRAMs and the wiring on M4 to M6.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {M1 M2 M3 V1 V2 V3} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set view [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $view -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
