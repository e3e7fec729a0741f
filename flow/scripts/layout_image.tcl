# Picture of a flow database for the README and runs/.
# Environment: RXV_ODB, RXV_IMAGE.

read_db $::env(RXV_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Pin Markers" visible true
gui::save_image -resolution 0.25 $::env(RXV_IMAGE)
exit
