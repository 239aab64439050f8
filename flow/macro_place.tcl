source $::env(PROJECT_DIR)/flow/open_design.tcl
open_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FIND MACROS
set banks [masters_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set mask [masters_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $banks] != 7 || [llength $mask] != 1} {
    error "expected 7 occupancy banks and 1 mask memory, found [llength $banks] and [llength $mask]"
}
set pairs [list \
    [list [lindex $banks 0] [lindex $banks 1] $bank_channel] \
    [list [lindex $banks 2] [lindex $banks 3] $bank_channel] \
    [list [lindex $banks 4] [lindex $banks 5] $bank_channel] \
    [list [lindex $banks 6] [lindex $mask 0] $mask_channel]]

# ARRAY WIDTH
# Pairs stand back to back with a gap of two halos, and the array spans the core so that no narrow strip of rows
# is left at either end. What the core has beyond the nominal channels is shared out among the four channels.
proc rotated_width {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}]
}
set pair_gap [expr {2 * $macro_halo}]
set array_width [expr {3 * $pair_gap}]
foreach pair $pairs {
    lassign $pair left right channel
    set array_width [expr {$array_width + [rotated_width $left] + $channel + [rotated_width $right]}]
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channel_extra [expr {($core_right - $core_left - $array_width) / 4.0}]
if {$channel_extra < 0} {
    error "the SRAM array is [format %.2f [expr {-4 * $channel_extra}]] um wider than the core"
}
set x $core_left

# PLACE PAIRS
# Pins are on the LEF's bottom edge. R90 turns them east and MXR90 west, so each pair faces its channel with
# the same bit order running north.
proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
set channels {}
foreach pair $pairs {
    lassign $pair left right channel
    place_at $left $x $core_bottom R90
    set x [expr {$x + [rotated_width $left]}]
    set channel_left $x
    set x [expr {floor(($x + $channel + $channel_extra) / $site_width) * $site_width}]
    lappend channels [list $channel_left $x]
    place_at $right $x $core_bottom MXR90
    set x [expr {ceil(($x + [rotated_width $right] + $pair_gap) / $site_width) * $site_width}]
}

# KEEP-OUTS
# Rows are cut a halo away from every macro, which also closes the gaps between pairs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
foreach inst [concat $banks $mask] {
    set box [$inst getBBox]
    puts [format "%-40s %-6s x %8.2f .. %8.2f  y %8.2f .. %8.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach channel $channels {
    lassign $channel from to
    puts [format "channel x %8.2f .. %8.2f  width %6.2f" $from $to [expr {$to - $from}]]
}

save_stage 2_2_macros
