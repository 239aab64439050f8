proc report_stage {stage} {
    set report_dir $::build_dir/reports
    file mkdir $report_dir

    # SLACK BY CORNER
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -corner $corner]
        set total [sta::total_negative_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        set hold_total [sta::total_negative_slack -min -corner $corner]
        puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
            $stage $corner $setup $total $hold $hold_total]
    }
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        > $report_dir/${stage}_hold.rpt

    # DESIGN RULES
    # The violations are counted from the report, because OpenSTA's own fanout count crashes once the parasitics
    # come from extraction or global routing.
    set drv_file $report_dir/${stage}_drv.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $drv_file
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set section ""
    set report [open $drv_file]
    foreach line [split [read $report] \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
        if {$section ne "" && [string match *VIOLATED* $line]} {
            dict incr counts $section
        }
    }
    close $report
    puts [format "%s: slew violations %d, capacitance violations %d, fanout violations %d" $stage \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]

    # CLOCK
    # report_clock_skew counts the clock gates' own pins as sinks, so the spread of register arrivals is printed too.
    report_clock_skew > $report_dir/${stage}_skew.rpt
    lassign [::clock_arrival::measure core_clk] clock pins means
    dict for {corner mean} $means {
        set times {}
        dict for {pin corners} $pins {
            lappend times [dict get $corners $corner]
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        puts [format "%s %s: register clock arrival mean %.3f ns, from %.3f to %.3f ns, spread %.3f ns" \
            $stage $corner [expr {$mean * 1e9}] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] \
            [expr {($latest - $earliest) * 1e9}]]
    }
    report_design_area
    puts "$stage: instances [llength [[ord::get_db_block] getInsts]]"
}
