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

# CHANNEL DATA
# Nets between channels cross the array over the SRAMs, where no vertical track exists. At placement 802 nets had
# pins below the mouths of two channels (run record Reduced outline). 413 of them came from the read gates: the
# capture registers and their data cones, which gather the four channels' read words, stood at the centroid of
# the read gates, 42 of the 64 registers down the pin strips, and repair buffered each read word along a diagonal
# over the SRAMs into the strips of the channels on the way. 79 came from the write-data registers, which drive
# the data inputs of both banks of a pair and stood in another channel's strips (50 of bank 6's 64 in channel 2,
# 400 um from their pins). Each channel's read word therefore gets a buffer at the top of its own mouth, and each
# write-data register goes to the height of its data pins on the inner edge of its own channel's strips. Both are
# held during global placement and legalized with the rest.
#
# These channel data rules, the read gates' return below, the held tie cells and the released keep-outs apply to
# the reduced outline only. Its pin strips are the base's less the south strip, and without the rules its global
# route kept 970 overflowed gcells (run record Reduced outline). The base's channels route without them, and its
# final stage read -0.946 and -0.833 ns without them (commits 16cc646 and b3903d2) against -1.515 and -2.084 ns
# with them (b98fdef and b6bdc0f), on matcher nets that the global router took on detours of 2 to 4.6 times their
# bounding box through the crowded logic band (run record Closure by class). The band's own cell density differs
# by less than a point between those runs, so how the rules reach the band is not isolated.
set channel_rules [expr {$::env(OUTLINE) eq "reduced"}]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set array_top [expr {[[[lindex $banks 0] getBBox] yMax] + round($macro_halo * $dbu)}]
set held_for_placement {}
set channel_boxes {}
for {set pair 0} {$pair < 4} {incr pair} {
    set left [[lindex $banks [expr {2 * $pair}]] getBBox]
    set right [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    lappend channel_boxes [list [$left xMax] [$right xMin]]
}
set strip_inner [expr {round(($macro_halo + $pin_strip) * $dbu)}]
set write_registers 0
set mouth_buffers 0
if {$channel_rules} {
    foreach inst [$block getInsts] {
        if {![regexp {^u_occupancy\.pair_data\\\[(\d+)\\\]} [$inst getName] -> bit]} {
            continue
        }
        set pair [expr {$bit / 64}]
        lassign [lindex $channel_boxes $pair] channel_left channel_right
        set q [$inst findITerm Q]
        set pin_y {}
        foreach load [[$q getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set box [$load getBBox]
                lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $pin_y]} {
            error "write-data register [$inst getName] drives no SRAM pin"
        }
        set y [expr {[$core yMin] + (([lindex $pin_y 0] - [$core yMin]) / $row_step) * $row_step}]
        set width [[$inst getMaster] getWidth]
        # Bank 6 has its pins on the left side of the last channel only; the others alternate sides by bit.
        if {$pair == 3 || $bit % 2 == 0} {
            set x [expr {$channel_left + $strip_inner - $width}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
        } else {
            set x [expr {$channel_right - $strip_inner}]
            set x [expr {[$core xMin] + (($x - [$core xMin] + $site_step - 1) / $site_step) * $site_step}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held_for_placement $inst
        incr write_registers
    }
    set mouth_buffer [[ord::get_db] findMaster sg13g2_buf_4]
    foreach net [$block getNets] {
        if {![regexp {^u_occupancy\.pair_read\\\[(\d+)\\\]$} [$net getName] -> bit]} {
            continue
        }
        set pair [expr {$bit / 64}]
        lassign [lindex $channel_boxes $pair] channel_left channel_right
        set driver [$net getFirstOutput]
        set loads [lmap term [$net getITerms] {expr {$term eq $driver ? [continue] : $term}}]
        set buffer [odb::dbInst_create $block $mouth_buffer "channel_read_buffer_$bit"]
        set out [odb::dbNet_create $block "channel_read_$bit"]
        foreach load $loads {
            $load disconnect
            $load connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        # Eight columns of eight buffers each, in the top rows of the channel's mouth.
        set index [expr {$bit % 64}]
        set x [expr {($channel_left + $channel_right) / 2 + (($index % 8) - 4) * round(9.6 * $dbu)}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
        set y [expr {[$core yMin] + (($array_top - [$core yMin]) / $row_step - 2 - $index / 8) * $row_step}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend held_for_placement $buffer
        incr mouth_buffers
    }
    if {$write_registers != 256 || $mouth_buffers != 256} {
        error "expected 256 write-data registers and 256 read words"
    }
}
puts "channel data ([expr {$channel_rules ? "on" : "off"}] in the $::env(OUTLINE) outline): $write_registers write-data registers at their pins, $mouth_buffers read-word buffers at the mouths"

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

# READ GATES BACK TO THEIR CHANNELS
# The placer spills cells of a full pin strip over the SRAM beside it, and its density force then pushes them off
# the far side: half of each pair's read-gate cells, with the odd bank's gate registers, stood in the next
# channel, 200 to 300 um from their SRAM pins (run record Reduced outline). Each read-gate cell and gate register
# that stands below the top of the array outside its own channel goes back into its channel's pin strip on the
# side it came from, at the same height, before repair buffers it.
if {$channel_rules} {
    set returned 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^u_occupancy\.g_pair_read\W*(\d)\W*\.g_\w+\.u_read_gate/} $name -> pair]} {
        } elseif {[regexp {^u_occupancy\.g_bank\W*(\d)\W*\.u_bank\.(gate_open|read_issued)} $name -> bank]} {
            set pair [expr {$bank / 2}]
        } else {
            continue
        }
        lassign [lindex $channel_boxes $pair] channel_left channel_right
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMin]
        if {$y >= $array_top || ($x >= $channel_left && $x <= $channel_right)} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set strip_middle [expr {round(($macro_halo + $pin_strip / 2) * $dbu)}]
        if {$x > $channel_right && $pair < 3} {
            set x [expr {$channel_right - $strip_middle - $width / 2}]
        } else {
            set x [expr {$channel_left + $strip_middle - $width / 2}]
        }
        $inst setLocation $x $y
        incr returned
    }
    puts "read-gate cells and gate registers returned to their own channels: $returned"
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
set tie_cells {}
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
            lappend tie_cells $inst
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

# TIE CELLS HELD
# The clock-tree stage's hold buffers at the SRAM data inputs, legalized among the tie cells, pushed 607 of them
# more than 10 um from their pins, and in the narrow pin strips that is mostly along the channel: 42 tie nets
# crossed channel 1's busiest row cut (design review, Channel rules, G2). Each tie cell is held where this stage
# legalized it, and later legalizations place new cells around it.
if {$channel_rules} {
    foreach inst $tie_cells {
        $inst setPlacementStatus FIRM
    }
    puts "tie cells held beside their SRAM pins: [llength $tie_cells]"
}

# KEEP-OUTS RELEASED
# The keep-outs keep the global placer's logic out of the channels. The later stages add hold, clock and repair
# buffers beside the SRAM pins, in pin strips that placement leaves about 70% full. In the reduced outline the
# global-route stage's legalization of 335 repair buffers then failed in the default window, and the wider one
# moved cells by up to 476 um, 29,293 um in all, after which the route had 953 overflowed gcells (run record
# Reduced outline, sixteenth attempt). Once this stage has legalized, the keep-outs turn soft: the legalizer
# ignores a soft blockage, so later cells find sites in their own channel, beside the strip.
if {$channel_rules} {
    set released 0
    foreach blockage [$block getBlockages] {
        if {[[$blockage getBBox] yMax] < $array_top} {
            $blockage setSoft
            incr released
        }
    }
    if {$released != 4} {
        error "expected 4 channel keep-outs to release, found $released"
    }
    puts "channel keep-outs made soft for later legalization: $released"
}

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
