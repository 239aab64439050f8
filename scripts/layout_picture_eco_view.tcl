# CELLS AND KEEP-OUTS
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# RELEASE 1.1 CELLS
# Spare cells in the first highlight colour, the two patch gates in the second.
select -type Inst -name "spare_*" -highlight 0
select -type Inst -name "eco_*" -highlight 1
gui::clear_selections
save_image -resolution 2.5 $::env(PICTURE_FILE)
