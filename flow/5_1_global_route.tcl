source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/backend_report.tcl
source $flow_dir/legalize.tcl
set ::clock_tree_built 1
open_stage 4_2_cts
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set report_dir $build_dir/reports
file mkdir $build_dir/../backend

# ROUTING RESOURCES
# Signals stay on Metal2 to Metal5. Metal2 and Metal3 keep part of their tracks free for pin access. The kit's
# usual 0.65 and 0.5 left 2,623 overflow over the matcher after the clock tree. With 0.45, 0.3 and 0.1 the route
# cleared, but the logic band then stood near its reduced capacity and the router took the matcher's broadcast
# nets on detours of 2 to 4.6 times their bounding box around it (a 274 um net over 1,247 um; run record
# Closure by class): the reduced outline's first route read -4.674 ns before repair and the stage ended at
# -3.282 ns. The ECO rounds' figures, 0.25, 0.15 and 0.05, on the same clock-tree database gave -1.060 ns
# before repair and -0.559 ns at the stage's end, both routes clear (run record Reduced outline).
# The reduced outline keeps 0.35 on Metal2, for its detailed route (flow/route_reserve.tcl).
# TopMetal1 is in the range with no capacity, because the router blocks Metal5 over the SRAMs when Metal5 is the
# top of the range.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source $::env(PROJECT_DIR)/flow/route_reserve.tcl
set_route_reserve

# A route on TopMetal1 counts as overflow, so that no signal is ever left there.
proc route_overflow {log} {
    set top_demand ""
    foreach line [split $log \n] {
        if {[regexp {^TopMetal1\s+(\d+)\s+(\d+)\s} $line -> resource top_demand]} {
            continue
        }
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} {
            if {$top_demand eq ""} {
                error "no TopMetal1 row in the global router's congestion table"
            }
            return [expr {$overflow + $top_demand}]
        }
    }
    error "no congestion table in the global router's log"
}

# GLOBAL ROUTE
pin_access
utl::teeStringBegin
# The reduced outline kept 2 of overflow after 30 iterations, on nets that jogged over an SRAM, where no
# vertical track exists, and after the repair below it kept 2 after 100 (thirteenth attempt, run record Reduced
# outline), still falling. The iterations stop as soon as the overflow is gone, so a route that clears sooner is
# unchanged by the limit of 200.
global_route -congestion_iterations 200 -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_1_congestion.rpt
set overflow [route_overflow [utl::teeStringEnd]]
puts "global route overflow $overflow"

estimate_parasitics -global_routing
report_stage 5_1_grt_routed

# PICTURES
proc save_pictures {} {
    set ::image_prefix $::build_dir/../backend/5_1_grt
    gui::show "source $::flow_dir/backend_images.tcl" false
}

# An overflowed route goes no further. Its database is kept under another name for diagnosis.
if {$overflow > 0} {
    write_db $build_dir/5_1_grt_overflow.odb
    save_pictures
    error "global route left $overflow overflow; see $report_dir/5_1_congestion.rpt"
}

# REPAIR
# A tenth of margin on slew and capacitance, because the routed loads of long nets scatter about the estimate.
# The buffers go in before the incremental route starts, because legalizing them shifts many neighbours. The
# reduced outline's repair inserted 247 buffers, legalization then moved cells by 62,438 um in all, and the
# incremental route of every moved net ran 68 minutes without output. The whole design is routed again instead.
repair_design -slew_margin 10 -cap_margin 10

# SETUP AT SINGLE-SIZE GATES
# The worst paths of the first route's estimate run through gates that come in one size only, driving long wires:
# an sg13g2_a221oi_1 took 4.93 ns in the reduced outline and an sg13g2_nand3_1 3.78 ns in the base, and repair
# could not size them. The ECO round buffered them after routing. Here each gets its buffer before the full
# route below, so that the route, timing repair and detailed routing see it.
source $flow_dir/single_size.tcl
init_slew_buffers grt
if {[sta::worst_slack -max -corner slow] < 0} {
    set single_size [single_size_drivers]
    foreach output $single_size {
        buffer_driver $output
    }
    puts "single-size drivers buffered before the full route: [llength $single_size]"
}
legalize
utl::teeStringBegin
global_route -congestion_iterations 200 -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_1_congestion_repair_design.rpt
set overflow [route_overflow [utl::teeStringEnd]]
puts "global route overflow after repair_design $overflow"
if {$overflow > 0} {
    write_db $build_dir/5_1_grt_overflow.odb
    save_pictures
    error "global route after repair_design left $overflow overflow"
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 50 -max_passes 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_timing.rpt

# ANTENNAS
# A margin of 30% on the ratio leaves room for the detailed router's longer wires.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
save_pictures
