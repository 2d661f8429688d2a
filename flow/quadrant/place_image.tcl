# Quadrant layout picture after global placement

read_db $::env(QUADRANT_IMAGE_ODB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::save_image -resolution 0.25 $::env(QUADRANT_IMAGE)
