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
    global_route -start_incremental
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for antenna pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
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
