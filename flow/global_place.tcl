source $::env(PROJECT_DIR)/flow/open_design.tcl
open_stage 2_5_grid
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_ports -inputs -outputs

# CHANNEL KEEP-OUTS
# The channels are routing space for the SRAM buses. Logic that the placer spread into them joined cells in other
# channels across the array, on the only layer free there. Each channel keeps 25 um of rows along both pin edges
# for the read gates and tie cells, and rows across its whole width in the top 80 um, its mouth. The middle below
# the mouth is blocked.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set banks [concat [masters_of RM_IHPSG13_1P_512x64_c2_bm_bist] [masters_of RM_IHPSG13_1P_256x64_c2_bm_bist]]
set pin_strip 25.0
set mouth_depth 80.0
set blocked_area 0
for {set pair 0} {$pair < 4} {incr pair} {
    set left [[lindex $banks [expr {2 * $pair}]] getBBox]
    set right [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    set x0 [expr {[$left xMax] + round(($macro_halo + $pin_strip) * $dbu)}]
    set x1 [expr {[$right xMin] - round(($macro_halo + $pin_strip) * $dbu)}]
    set y0 [$left yMin]
    set y1 [expr {[$left yMax] - round($mouth_depth * $dbu)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    set blocked_area [expr {$blocked_area + double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "channel %d keep-out x %.2f .. %.2f, y %.2f .. %.2f" $pair [expr {$x0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. The global router blocks the layer above a macro's obstructions when that
# layer is the top of the routing range, which took Metal5 over the SRAMs away, 30% of its tracks. TopMetal1
# therefore joins the range with no capacity at all.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# READ CAPTURE
# The occupancy read's capture registers and the cells that drive their data inputs gather the read words of the
# four channels. Left to the placer, they stood at the centroid of their inputs: 42 of the 64 registers and 44 of
# their data drivers down the pin strips, so that 413 nets of the other channels' read gates crossed the array
# (run record Reduced outline). They are placed in the logic band above the middle of the array, between the
# mouths of channels 1 and 2, and held during global placement, so that each channel's read word runs up its
# own channel. Each register's data cone is followed back through single-load nets to the read gates, other
# registers and the capture enable.
proc capture_cone {inst depth} {
    set cone {}
    if {$depth == 0} {
        return $cone
    }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 2} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp)} [$master getName]] ||
            [string match {*u_read_gate/*} [$source getName]]} {
            continue
        }
        lappend cone $source
        lappend cone {*}[capture_cone $source [expr {$depth - 1}]]
    }
    return $cone
}
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set channel_1 [expr {([[[lindex $banks 2] getBBox] xMax] + [[[lindex $banks 3] getBBox] xMin]) / 2}]
set channel_2 [expr {([[[lindex $banks 4] getBBox] xMax] + [[[lindex $banks 5] getBBox] xMin]) / 2}]
set slice_row_width [expr {round(100.0 * $dbu)}]
set capture_left [expr {($channel_1 + $channel_2) / 2 - $slice_row_width / 2}]
set capture_left [expr {[$core xMin] + (($capture_left - [$core xMin]) / $site_step) * $site_step}]
set array_top [expr {[[[lindex $banks 0] getBBox] yMax] + round($macro_halo * $dbu)}]
set capture_row [expr {($array_top - [$core yMin] + $row_step - 1) / $row_step + 1}]
set capture_registers [lsort -dictionary -command compare_inst_names \
    [lmap inst [$block getInsts] {expr {[string match {u_occupancy.read_capture*} [$inst getName]] ? $inst : [continue]}}]]
set held_for_placement {}
set x $capture_left
foreach register $capture_registers {
    set slice [concat [list $register] [lsort -unique [capture_cone $register 3]]]
    set width 0
    foreach inst $slice {
        incr width [[$inst getMaster] getWidth]
    }
    if {$x + $width > $capture_left + $slice_row_width} {
        set x $capture_left
        incr capture_row
    }
    set y [expr {[$core yMin] + $capture_row * $row_step}]
    set orient NONE
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq "NONE"} {
        error "no row at y [expr {$y / double($dbu)}] um for the read capture"
    }
    foreach inst $slice {
        $inst setLocationOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held_for_placement $inst
        incr x [[$inst getMaster] getWidth]
    }
}
puts [format "read capture: %d registers and %d cells placed in %d rows at x %.2f um" [llength $capture_registers] \
    [expr {[llength $held_for_placement] - [llength $capture_registers]}] \
    [expr {$capture_row - ($array_top - [$core yMin] + $row_step - 1) / $row_step}] [expr {$capture_left / double($dbu)}]]

# GLOBAL PLACEMENT
# The target density stays 10 points above the utilization of the rows left open, and at least 60%, so that the
# matcher keeps room for its broadcast wiring.
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set row_area [expr {-$blocked_area}]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.95, max(0.60, $cell_area / $row_area + 0.10))}]
puts "row utilization [format %.1f [expr {100.0 * $cell_area / $row_area}]]%, target density [format %.2f $density]"

# Timing-driven placement stops in the resizer's rebuffering (RSZ-2008, wire step options empty) on some of the
# high-fanout nets that ABC's buffers used to drive. Nets above the kit's fanout limit of 8 are held out of that
# rebuffering, and repair_design buffers them once the cells have their places.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] > 9} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "nets held out of timing-driven buffering: [llength $held_nets]"
# The timing-driven passes repair the netlist only virtually. Kept, their buffers were 11,679 on the base's third
# routed database, 101,552 um2 of its 879,720, placed while the cells were still spread over 0.63 overflow against
# slacks that the held nets made hundreds of nanoseconds negative. repair_design below buffers the placed netlist.
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_for_placement {
    $inst setPlacementStatus PLACED
}

# ELECTRICAL AND TIMING REPAIR
# Without sizing, the placed netlist reads several nanoseconds short on chains of minimum buffers that
# repair_design builds on the phase and enable decodes. Setup repair here judges the RTL at its real depth.
estimate_parasitics -placement
repair_design
repair_timing -setup

# SRAM TIE CELLS
# The byte masks and test inputs of the SRAMs take about 1,650 tie cells, one a pin. The global placer
# leaves most of them in heaps at the foot of the channels, hundreds of microns from pins spread over the
# 784 um edge, and their wires filled the channels. Each goes beside its own pin before legalization.
set tie_moved 0
set tie_clearance [expr {round(($macro_halo + 1.0) * [[ord::get_db_block] getDefUnits])}]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        foreach load [[$term getNet] getITerms] {
            set macro [$load getInst]
            if {$macro eq $inst || ![[$macro getMaster] isBlock]} {
                continue
            }
            set pin [$load getBBox]
            set edge [$macro getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {abs([$pin xMin] - [$edge xMin]) < abs([$pin xMax] - [$edge xMax])} {
                set x [expr {[$edge xMin] - [$master getWidth] - $tie_clearance}]
            } else {
                set x [expr {[$edge xMax] + $tie_clearance}]
            }
            $inst setLocation $x $y
            incr tie_moved
            break
        }
    }
}
puts "tie cells moved beside their SRAM pins: $tie_moved"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
# Port buffers and repair buffers arrive without supply connections.
global_connect

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 3_place

# CONGESTION ESTIMATE
# The router's adjustments leave room on Metal2 and Metal3 for detailed routing. Only the report is kept.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/place_congestion.rpt -verbose
