source $::env(PROJECT_DIR)/flow/open_design.tcl
set ::clock_tree_built 1
open_stage 5_2_route

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_1_fill
