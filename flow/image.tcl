read_db $::env(INPUT)
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(IMAGE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(OUTPUT)
exit
