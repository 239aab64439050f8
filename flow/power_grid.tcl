source $::env(PROJECT_DIR)/flow/open_design.tcl
open_stage 2_4_scan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins and cross the SRAMs too. A pitch of 34.2 um puts a whole VDD strap
# inside every 38.8 um VDD! band of an SRAM, wherever the SRAM stands, and a VDD and a VSS strap over every channel.
# TopMetal2 belongs to the chip and stays empty.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 13.1 -pitch 34.2 -offset 6.84 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 straps cover the logic band only, so Metal5 stays free for signals over the SRAMs. Each strap lies on a
# Metal1 rail of its own net and joins it along its length, because the two layers run the same way. The pitch
# of 14 rows keeps every VDD strap over a VDD rail.
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set strap_width 2.0
set strap_pitch [expr {14 * $row_height}]
set core_bottom [expr {$die_bottom + $core_margin_y}]
set first_rail [expr {int(ceil(($macro_top + $macro_halo + $strap_pitch / 2.0 - $core_bottom) / $row_height))}]
if {$first_rail % 2 == 0} {
    incr first_rail
}
set strap_offset [expr {$first_rail * $row_height}]
set strap_count [expr {int(($die_height - $core_margin_y - $core_bottom - $strap_offset) / $strap_pitch)}]
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
    -pitch $strap_pitch -offset $strap_offset -number_of_straps $strap_count
# A strap and its rail overlap along their whole length, and a full via stack there left Metal2 to Metal4
# landing shapes across the band every 14 rows, where the global router then found no vertical track. Each
# overlap gets a short array instead.
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Turned into columns, the SRAMs' Metal4 supply stripes run east to west, so only the vertical TopMetal1 straps
# can cross them. Each crossing gets Via4, a Metal5 pad and TopVia1. The macro grid only adds these connections,
# because a macro grid with straps of its own cuts the core straps and leaves its straps unconnected.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE -halo 0
# One cut of each via a crossing: the full arrays left 87,000 um2 of Metal5 pads over the array, the only
# layer that signals can cross it on, and one cut leaves 8,800 um2.
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_5_grid
