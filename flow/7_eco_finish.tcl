source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/backend_report.tcl
set ::clock_tree_built 1
open_stage 7_eco_routed
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_thread_count $::env(THREADS)
set report_dir $build_dir/reports
set block [ord::get_db_block]

# ANTENNAS
# The global router's repair_antennas aborts on this database (signal 6 in removeWireUsage), in the round's own
# session and in this one alike. Diodes are therefore placed here, one beside each violating pin and on its net.
# The nets that get one lose their wires and are routed again from new guides, and every other cell is locked,
# so the global router never has to take an old wire out.
if {![grt::have_routes]} {
    error "7_eco_routed.odb holds no global route"
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source $::env(PROJECT_DIR)/flow/route_reserve.tcl
set_route_reserve
proc route {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    detailed_route -output_drc $::report_dir/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

proc violating_pins {report} {
    check_antennas -report_file $report
    set pins {}
    set pin ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    close $file
    return $pins
}

# GUIDES KEPT
# An incremental global route writes every net's guides again on gcells counted from y = 0. In the reduced outline
# the die starts at y = 64.26 um, so untouched nets' guides came back 6.66 um below their pins and the detailed
# router stopped on them (DRT-0218), as in the ECO round (flow/7_eco.tcl). Every net's guides are kept, untouched
# nets get their own back, and a net with a new diode whose guides left the grid gets guides over its pins' box.
proc grid_lines {pattern die_min die_max} {
    lassign $pattern origin count step
    return [list $origin $step $die_min $die_max]
}
proc on_grid {value lines} {
    lassign $lines origin step die_min die_max
    return [expr {$value == $die_min || $value == $die_max || ($value - $origin) % $step == 0}]
}
proc guides_off_grid {net} {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {![on_grid [$box xMin] $::grid_x] || ![on_grid [$box xMax] $::grid_x]
            || ![on_grid [$box yMin] $::grid_y] || ![on_grid [$box yMax] $::grid_y]} {
            return 1
        }
    }
    return 0
}
proc box_guides {net} {
    lassign $::grid_x origin_x step_x die_x0 die_x1
    lassign $::grid_y origin_y step_y die_y0 die_y1
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach pin [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
        [lmap bterm [$net getBTerms] {[lindex [$bterm getBPins] 0] getBBox}]] {
        set x0 [expr {min($x0, [$pin xMin])}]
        set y0 [expr {min($y0, [$pin yMin])}]
        set x1 [expr {max($x1, [$pin xMax])}]
        set y1 [expr {max($y1, [$pin yMax])}]
    }
    set x0 [expr {max($die_x0, $origin_x + (int($x0) - $origin_x) / $step_x * $step_x)}]
    set y0 [expr {max($die_y0, $origin_y + (int($y0) - $origin_y) / $step_y * $step_y)}]
    set x1 [expr {$origin_x + ((int($x1) - $origin_x) / $step_x + 1) * $step_x}]
    set y1 [expr {$origin_y + ((int($y1) - $origin_y) / $step_y + 1) * $step_y}]
    set x1 [expr {$die_x1 - $x1 < $step_x ? $die_x1 : $x1}]
    set y1 [expr {$die_y1 - $y1 < $step_y ? $die_y1 : $y1}]
    $net clearGuides
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}
proc keep_guides {block} {
    set kept [dict create]
    foreach net [$block getNets] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {[llength $guides]} {
            dict set kept [$net getName] $guides
        }
    }
    return $kept
}
proc restore_guides {block kept diode_nets} {
    set restored 0
    set boxed 0
    foreach net [$block getNets] {
        if {![guides_off_grid $net]} continue
        if {[lsearch -exact $diode_nets $net] >= 0} {
            box_guides $net
            incr boxed
            continue
        }
        if {![dict exists $kept [$net getName]]} {
            error "net [$net getName] has guides off the gcell grid and none kept"
        }
        $net clearGuides
        foreach guide [dict get $kept [$net getName]] {
            lassign $guide layer via_layer x0 y0 x1 y1 congested connected jumper
            set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $created setIsConnectedToTerm $connected
            $created setIsJumper $jumper
        }
        incr restored
    }
    puts "antenna guides: put back on $restored untouched nets, box guides on $boxed nets with a new diode"
}
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    error "7_eco_routed.odb holds no gcell grid"
}
set die [$block getDieArea]
set ::grid_x [grid_lines [$gcell_grid getGridPatternX 0] [$die xMin] [$die xMax]]
set ::grid_y [grid_lines [$gcell_grid getGridPatternY 0] [$die yMin] [$die yMax]]

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
# Numbering goes on from the diodes of earlier rounds.
set diodes 0
while {[$block findInst "eco_antenna_$diodes"] ne "NULL"} {
    incr diodes
}
for {set round 0} {$round < 3} {incr round} {
    set pins [violating_pins $report_dir/7_eco_antennas_$round.rpt]
    puts "antenna round $round: [llength $pins] violating pins"
    if {![llength $pins]} break
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set kept_guides [keep_guides $block]
    set diode_nets {}
    global_route -start_incremental
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for antenna pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        lappend diode_nets $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master "eco_antenna_$diodes"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $report_dir/7_eco_antennas_congestion.rpt
    restore_guides $block $kept_guides $diode_nets
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    route
}
check_antennas -report_file $report_dir/7_eco_antennas.rpt
set antennas [check_antennas]

# ROUTER VIOLATIONS
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
puts "eco route: $markers router violations, $antennas antenna violations"

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_eco
save_stage 7_eco
