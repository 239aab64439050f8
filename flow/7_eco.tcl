source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/backend_report.tcl
set ::clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report_dir $build_dir/reports

# PARASITICS
# Sign-off's own extraction is used where a run on this same final database has left it, so that the round
# repairs what sign-off saw. Anything older than the database would belong to another layout.
set signoff_dir $::env(PROJECT_DIR)/build/signoff/codling_bhd-$outline_name/parasitics
set spef_files [dict create slow $signoff_dir/slow_1p08V_125C.spef fast $signoff_dir/fast_1p32V_m40C.spef]
set final_time [file mtime $build_dir/6_final.odb]
set fresh 1
dict for {corner spef} $spef_files {
    if {![file exists $spef] || [file mtime $spef] < $final_time} {
        set fresh 0
    }
}
if {$fresh} {
    dict for {corner spef} $spef_files {
        read_spef -corner $corner $spef
    }
    puts "parasitics from sign-off"
} else {
    # The extraction reaches timing only through a SPEF read for each corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build_dir/7_eco_start.spef
    dict for {corner spef} $spef_files {
        read_spef -corner $corner $build_dir/7_eco_start.spef
    }
    puts "parasitics from OpenRCX"
}
report_stage 7_eco_start

# STARTING STATE
# Each cell's connections count too, because pin swapping changes them without moving or resizing the cell.
proc connections {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend found [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $found
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [connections $inst]]
}

# REPAIR
remove_fillers
# TopMetal1 is in the range with no capacity, because the router blocks Metal5 over the SRAMs when Metal5 is the
# top of the range.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![dict exists $before [$inst getName]]} continue
    if {[lindex [dict get $before [$inst getName]] 0] ne [$inst getMaster]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location nets
        if {$master eq [$inst getMaster] && $location eq [$inst getLocation] && $nets eq [connections $inst]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
            lappend changed $net
        }
    }
}
puts "eco: [llength $changed] nets to reroute"
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

# DETAILED ROUTE
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
proc route {} {
    detailed_route -output_drc $::report_dir/7_eco_drc.rpt -verbose 1
}
route
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    route
    incr round
}
check_antennas -report_file $report_dir/7_eco_antennas.rpt
set_thread_count $::env(THREADS)

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_eco
save_stage 7_eco
