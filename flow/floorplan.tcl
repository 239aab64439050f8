source $::env(PROJECT_DIR)/flow/open_design.tcl
open_stage 1_synth

# NETLIST CLEANUP
# ABC leaves about one buffer for every logic cell on this kit. They all go here, and repair_design buffers what
# placement needs. Ties are spread first, because one tie can drive several of those buffers.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# DIE AND CORE
set core_bottom [expr {$die_bottom + $core_margin_y}]
set die_outline [list \
    0 $die_bottom \
    $die_width $die_bottom \
    $die_width $notch_y \
    $notch_x $notch_y \
    $notch_x $die_height \
    0 $die_height]
set core_outline [list \
    $core_margin_x $core_bottom \
    [expr {$die_width - $core_margin_x}] $core_bottom \
    [expr {$die_width - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
    [expr {$notch_x - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
    [expr {$notch_x - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
    $core_margin_x [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

# ROUTING TRACKS
# The platform's tracks miss the cells' pin grid. Metal1 to Metal5 follow the site width and the 0.42 um pitch.
# Track offsets count from the die's lower left corner. They are taken back to the base origin, so that the
# reduced outline keeps the base track grid.
proc track_offset {offset pitch} {
    set dbu [[ord::get_db_block] getDefUnits]
    set shifted [expr {(round($offset * $dbu) - round($::die_bottom * $dbu)) % round($pitch * $dbu)}]
    return [expr {$shifted / double($dbu)}]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset [track_offset 0.0 0.42] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset [track_offset 1.46 2.28] -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset [track_offset 2.0 4.0] -y_pitch 4.0

# REPORT
set block [ord::get_db_block]
puts "die area [format %.0f [expr {[[$block getDieArea] area] / 1e6}]] um2, rows [llength [$block getRows]]"
report_design_area

save_stage 2_1_floorplan
