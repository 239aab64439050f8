# CELLS AND KEEP-OUTS
# Wires hide the floorplan at README size, so only cells, macros and placement keep-outs are drawn.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 2.5 $::env(PICTURE_FILE)
