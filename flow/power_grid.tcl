source $::env(PROJECT_DIR)/flow/open_design.tcl
open_stage 2_4_scan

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
# Every Metal1 rail joins each TopMetal1 strap it crosses through a via stack. Metal5 straps over the rails
# were tried and left out. Where parallel layers overlap, the via arrays either wall off Metal2 to Metal4 along
# the strap or, cut down to one array in the middle, left 960 um of rail to feed the west end (77 mV of drop).
# A full-width stack is 4.0 um wide at every rail crossing (every 7.56 um along each strap) and blocked about 23%
# of the Metal2 and Metal4 tracks; two columns of cuts (a stack 0.70 um wide) keep every crossing and leave those
# tracks to signals. Two cuts raised the static drop from 0.03% (VDD) and 0.10% (VSS) to 0.14% and 0.17% in the
# base sign-off at ee748ca, within the 3% limit.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2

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
