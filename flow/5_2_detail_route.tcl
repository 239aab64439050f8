source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/backend_report.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_thread_count 8
set report_dir $build_dir/reports
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# DETAILED ROUTE
# Nothing is routed above Metal5, which stays free with TopMetal1 for the grid. The global route's range ran to
# TopMetal1 at no capacity, so the range is set back here.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
proc route {} {
    detailed_route -output_drc $::report_dir/5_2_route_drc.rpt -output_maze $::build_dir/../backend/5_2_maze.log \
        -drc_report_iter_step 5 -verbose 1
}
route

# ANTENNAS
# Each round of diodes needs another pass of the router, so at most three rounds are tried.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    route
    incr round
}
check_antennas -report_file $report_dir/5_2_antennas.rpt
set antennas [check_antennas]

# ROUTER VIOLATIONS
set markers 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
# Violations do not stop the flow here. Sign-off counts them again on the final database and fails on any.
puts "detailed route: $markers router violations, $antennas antenna violations"

estimate_parasitics -global_routing
report_stage 5_2_route
save_stage 5_2_route
