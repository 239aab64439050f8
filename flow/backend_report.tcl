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
    puts [format "%s: slew violations %d, capacitance violations %d, fanout violations %d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt

    # CLOCK
    report_clock_skew > $report_dir/${stage}_skew.rpt
    report_design_area
    puts "$stage: instances [llength [[ord::get_db_block] getInsts]]"
}
