# CHECK AFTER AN ECO ROUND
# The final stage's report counts slew and capacitance violations from OpenSTA's violator list, which leaves out a
# pin whose slack is negative by less than the tool's tolerance (flow/limit_pins.tcl). This session reads the
# final database and its extraction at both corners, as the final stage left them, and counts the worst pin of
# each check and corner when its slack is negative. The ECO rounds end only when this count is 0 as well.
source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/limit_pins.tcl
set ::clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set spef $build_dir/6_final_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/6_final.odb]} {
        error "no extraction of 6_final.odb for the $corner corner"
    }
    read_spef -corner $corner $spef
}
set found [worst_limit_pins]
foreach item $found {
    lassign $item check corner pin report
    puts "7_eco_check: max $check at the $corner corner violated at $pin"
    puts $report
}
puts "7_eco_check: worst limit pins violated [llength $found]"
